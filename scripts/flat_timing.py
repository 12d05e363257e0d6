#!/usr/bin/env python3
"""Flat timing of opaleye_kf with its four lanes, in every mode at the slow and fast corner."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
MODES = ["func", "shift", "mbist"]
CORNERS = ["SS", "FF"]
FIGURES = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
           "into_lanes_setup_ps", "into_lanes_hold_ps",
           "out_of_lanes_setup_ps", "out_of_lanes_hold_ps"]
SLACKS = [name for name in FIGURES if "tns" not in name]
# A session took about four minutes on the placed databases. An hour leaves
# room for the routed ones and still ends a hung session.
TIMEOUT = 3600


def session(args, mode, corner, out, root=ROOT):
    """One sta session; returns the figures and a list of failures."""
    log = out / f"flat_{mode}_{corner}.log"
    environment = dict(os.environ, MODE=mode, CORNER=corner, OPALEYE_ROOT=str(root),
                       TOP_NETLIST=str(args.top_netlist), LANE_NETLIST=str(args.lane_netlist),
                       TOP_SPEF=str(args.top_spef), LANE_SPEF=str(args.lane_spef),
                       PARASITICS=args.parasitics, IDEAL_CLOCKS="1" if args.ideal_clocks else "0")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    failures = []
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPT)], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return {}, [f"{mode} {corner}: sta ran past {TIMEOUT} s ({log})"]
    except OSError as error:
        return {}, [f"{mode} {corner}: sta could not start: {error}"]

    text = log.read_text(errors="replace")
    figures = {name: float(value) for name, value in
               re.findall(r"^FLAT figure (\S+) (-?[\d.]+)$", text, re.M)}
    for line in re.findall(r"^FLAT ERROR .*$", text, re.M):
        failures.append(f"{mode} {corner}: {line[len('FLAT ERROR '):]}")
    for line in re.findall(r"^Error.*$", text, re.M)[:5]:
        failures.append(f"{mode} {corner}: sta: {line}")
    if code != 0:
        failures.append(f"{mode} {corner}: sta exited with {code} ({log})")
    if "FLAT done" not in text:
        failures.append(f"{mode} {corner}: the session did not finish ({log})")
    for name in FIGURES:
        if name not in figures:
            failures.append(f"{mode} {corner}: no figure {name}")
    for name in SLACKS:
        if figures.get(name, 0.0) < 0.0:
            failures.append(f"{mode} {corner}: {name} {figures[name]:.1f} ps is negative")
    return figures, failures


def run_all(args, out, pairs, root=ROOT):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(session, args, mode, corner, out, root): (mode, corner)
                   for mode, corner in pairs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    return results


def table(results, pairs, args):
    lines = [f"Flat timing of opaleye_kf, parasitics {args.parasitics}, clocks "
             f"{'ideal' if args.ideal_clocks else 'propagated'}, slack in ps",
             f"top netlist {args.top_netlist}", f"lane netlist {args.lane_netlist}"]
    if args.parasitics == "spef":
        lines += [f"top SPEF {args.top_spef}", f"lane SPEF {args.lane_spef} (each lane copy)"]
    lines.append("")
    heading = ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
               "into lanes setup", "into lanes hold", "out of lanes setup", "out of lanes hold"]
    rows = [heading]
    for mode, corner in pairs:
        figures, _ = results[(mode, corner)]
        rows.append([mode, corner] + [f"{figures[name]:.1f}" if name in figures else "missing"
                                      for name in FIGURES])
    widths = [max(len(row[column]) for row in rows) for column in range(len(heading))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines) + "\n"


def self_test(args, out):
    """Each bad input must fail: a tightened core clock, a missing SPEF and a
    missing netlist."""
    missed = []

    # tightened core clock
    tight = out / "tight"
    (tight / "constraints").mkdir(parents=True, exist_ok=True)
    for name in ["opaleye_kf.sdc", "kf_lane.vars.tcl"]:
        shutil.copy(ROOT / "constraints" / name, tight / "constraints" / name)
    settings = (ROOT / "constraints" / "opaleye_kf.vars.tcl").read_text()
    settings, count = re.subn(r"^set core_period_ps \d+", "set core_period_ps 500", settings, flags=re.M)
    if count != 1:
        print("flat_timing self-test: FAIL, no core period in constraints/opaleye_kf.vars.tcl")
        return 1
    (tight / "constraints" / "opaleye_kf.vars.tcl").write_text(settings)
    _, failures = session(args, "func", "SS", tight, root=tight)
    print(f"  (tightened clock) {failures[:3]}")
    if not any("setup_wns_ps" in line and "negative" in line for line in failures):
        missed.append("a core clock of 500 ps passed setup")

    # missing SPEF
    broken = argparse.Namespace(**vars(args))
    broken.parasitics = "spef"
    broken.top_spef = out / "missing" / "6_final.spef"
    (out / "no_spef").mkdir(exist_ok=True)
    _, failures = session(broken, "func", "SS", out / "no_spef")
    print(f"  (missing SPEF) {failures[:3]}")
    if not any("TOP_SPEF" in line for line in failures):
        missed.append("a missing top SPEF was not reported")

    # missing netlist
    broken = argparse.Namespace(**vars(args))
    broken.lane_netlist = out / "missing" / "6_final.v"
    (out / "no_netlist").mkdir(exist_ok=True)
    _, failures = session(broken, "func", "SS", out / "no_netlist")
    print(f"  (missing netlist) {failures[:3]}")
    if not any("LANE_NETLIST" in line for line in failures):
        missed.append("a missing lane netlist was not reported")

    if missed:
        print(f"flat_timing self-test: FAIL, {'; '.join(missed)}")
        return 1
    print("flat_timing self-test: PASS, a tightened clock, a missing SPEF and a missing netlist all fail")
    return 0


def main():
    top = ROOT / "build" / "opaleye_kf" / "results" / "asap7" / "opaleye_kf" / "base"
    lane = ROOT / "build" / "kf_lane" / "results" / "asap7" / "kf_lane" / "base"
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=pathlib.Path, default=top / "6_final.v")
    parser.add_argument("--lane-netlist", type=pathlib.Path, default=lane / "6_final.v")
    parser.add_argument("--top-spef", type=pathlib.Path, default=top / "6_final.spef")
    parser.add_argument("--lane-spef", type=pathlib.Path, default=lane / "6_final.spef")
    # Placed databases have neither parasitics nor a clock tree.
    parser.add_argument("--parasitics", choices=["spef", "none"], default="spef")
    parser.add_argument("--ideal-clocks", action="store_true")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "phys" / "flat_timing")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if shutil.which("sta") is None:
        print("flat_timing: FAIL, no sta on the path")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)

    if args.self_test:
        return self_test(args, args.out)

    pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
    results = run_all(args, args.out, pairs)
    report = table(results, pairs, args)
    failures = [line for pair in pairs for line in results[pair][1]]
    if args.parasitics == "none":
        report += "\nNo parasitics were read: wires are ideal, so this is no sign-off figure.\n"
    report += "".join(f"FAIL {line}\n" for line in failures)
    report += f"flat_timing: {'FAIL' if failures else 'PASS'}\n"
    (args.out / "flat_timing.txt").write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
