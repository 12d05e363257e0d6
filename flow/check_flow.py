#!/usr/bin/env python3
"""Fails a level's run through global placement on unconstrained endpoints,
constraints that match nothing, illegal macros or unconnected supplies."""

import argparse
import pathlib
import re
import sys

LOGS = ["1_2_yosys.log", "1_synth.log", "2_1_floorplan.log", "2_2_floorplan_macro.log",
        "2_3_floorplan_tapcell.log", "2_4_floorplan_pdn.log", "3_1_place_gp_skip_io.log",
        "3_2_place_iop.log", "3_3_place_gp.log"]

# Messages of the tools that name a breach
BREACHES = [
    (r"\[ERROR [A-Z]+-\d+\]", "tool error"),
    (r"\[WARNING STA-\d+\].*\bnot found\b", "constraint matches nothing"),
    (r"\[WARNING STA-\d+\].*(no|empty) (pins|ports|cells|nets|objects)", "constraint matches nothing"),
    (r"\[WARNING (MPL|PPL)-\d+\].*(overlap|outside|illegal|not placed|invalid)", "illegal macro or pin"),
    (r"\[WARNING PDN-\d+\].*(unconnected|not connected|no connection)", "unconnected supply"),
]


# The kit's fast and slow libraries differ in a few arcs (STA-1111), and both
# corners read the same macro library (STA-1140); neither concerns the design.
KIT_NOISE = re.compile(r"\[WARNING STA-(1111|1140)\]")


def sections(path):
    """{name: (count, detail lines)} of a report written by the flow's check hooks."""
    found = {}
    name = None
    for line in path.read_text().splitlines():
        match = re.match(r"section (\S+) (\d+)$", line)
        if match:
            name = match[1]
            found[name] = (int(match[2]), [])
        elif name and line.startswith("  "):
            found[name][1].append(line.strip())
        else:
            sys.exit(f"check_flow: unparsed line in {path}: {line}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    logs = build / "logs" / "asap7" / args.level / "base"
    reports = build / "reports" / "asap7" / args.level / "base"
    failures = []

    for name in LOGS:
        path = logs / name
        if not path.is_file():
            failures.append(f"{name}: missing")
            continue
        for line in path.read_text(errors="replace").splitlines():
            if KIT_NOISE.search(line):
                continue
            for pattern, kind in BREACHES:
                if re.search(pattern, line):
                    failures.append(f"{name}: {kind}: {line.strip()}")

    wanted = {"pdn_checks.rpt": ["power_grid_VDD", "power_grid_VSS"],
              "flow_checks.rpt": ["check_setup", "supply_pins"]}
    for name, keys in wanted.items():
        path = reports / name
        if not path.is_file():
            failures.append(f"{name}: missing")
            continue
        found = sections(path)
        for key in keys:
            if key not in found:
                failures.append(f"{name}: no section {key}")
            elif found[key][0]:
                detail = "; ".join(found[key][1][:6])
                failures.append(f"{name}: {key} reports {found[key][0]}: {detail}")

    for line in failures:
        print(f"FAIL {line}")
    print(f"check_flow {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
