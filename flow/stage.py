#!/usr/bin/env python3
"""Stamps a flow stage with a hash of the content of what it reads."""

import argparse
import hashlib
import pathlib
import sys
import time


def digest(inputs, outputs):
    hasher = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        hasher.update(name.encode() + b"\0" + path.read_bytes())
    for name in sorted(outputs):
        hasher.update(b"output\0" + name.encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--started", type=float)
    args = parser.parse_args()

    stamp = pathlib.Path(args.stamp)
    started = stamp.with_name(stamp.name + ".started")
    wanted = digest(args.inputs, args.outputs)
    missing = [name for name in args.outputs if not pathlib.Path(name).is_file()]

    if args.action == "check":
        if not missing and stamp.is_file() and stamp.read_text().strip() == wanted:
            print(f"{args.name}: up to date")
            return 0
        stamp.unlink(missing_ok=True)
        started.parent.mkdir(parents=True, exist_ok=True)
        started.write_text(wanted + "\n")
        print(f"{args.name}: running")
        return 1

    # The stamp takes the inputs as they were when the stage started, so an
    # edit made while it ran leaves it stale.
    if missing:
        sys.exit(f"{args.name}: the stage wrote no {' '.join(missing)}")
    if not started.is_file():
        sys.exit(f"{args.name}: no record of the inputs the stage started with")
    if started.read_text().strip() != wanted:
        started.unlink()
        sys.exit(f"{args.name}: its inputs changed while it ran, so it is left stale; run it again")
    started.unlink()
    minutes = (time.time() - args.started) / 60 if args.started else 0.0
    line = f"{time.strftime('%Y-%m-%d %H:%M:%S')} {args.name} done in {minutes:.1f} min"
    print(line)
    with open(args.log, "a") as log:
        log.write(line + "\n")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
