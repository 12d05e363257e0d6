"""Markers of one DRC rule against the supply pins of black boxes nested in blocks.

Sign-off's drc check of the top takes the top's own black boxes (SRAMs with
no layout) as their LEF pins, but not the register files inside the lanes'
GDS, which the lane's own run takes as theirs. The lane's register-file grid
lands M4-M5 vias on those pins (pads 0.216 x 0.096 um on rails 0.096 um high,
flow/pdn_lane.tcl); with the rails left out, each pad stands alone and breaks
M4.W.3 at the top (658 markers, sign-off run of closure-7).

This check stands in for that rule while the tool leaves the nested black
boxes out: it passes only if every marker of the rule in sign-off's
violations file lies on an M4 supply pin of a nested black box, as placed in
the top's GDS. Anything else (a marker off those pins, no marker file, an
unread line, no black box found) fails.

usage: $PYTHON_EXE scripts/drc_nested_macros.py --gds TOP.gds --violations violations.txt
           --lef-dir DIR --macros NAME... [--rule M4.W.3] [--layer M4] [--self-test]
"""

import argparse
import os
import re
import sys

import klayout.db as kdb


def supply_rects(lef_path, layer):
    """The rectangles of the VDD and VSS pins on one layer, in um."""
    with open(lef_path) as handle:
        text = handle.read()
    rects = []
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", text, re.S):
        body = pin.group(2)
        if not re.search(r"USE (POWER|GROUND)", body):
            continue
        current = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
            if match and current == layer:
                rects.append(kdb.DBox(*map(float, match.groups())))
    return rects


def nested_pins(gds, lef_dir, macros, layer):
    """The supply pins of every placed black box below the top cell, in top coordinates."""
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    region = []
    placed = 0
    for name in macros:
        cell = layout.cell(name)
        if cell is None:
            continue
        rects = supply_rects(os.path.join(lef_dir, name + ".lef"), layer)
        if not rects:
            raise SystemExit(f"drc_nested_macros: {name}.lef has no supply pin on {layer}")
        iterator = top.begin_instances_rec()
        iterator.targets = [cell.cell_index()]
        while not iterator.at_end():
            dtrans = iterator.dtrans() * iterator.inst_dtrans()
            for rect in rects:
                region.append(dtrans * rect)
            placed += 1
            iterator.next()
    return region, placed


def markers(path, rule):
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise SystemExit(f"drc_nested_macros: unread line {number} of {path}: {line.strip()}")
            if fields[0] != rule:
                continue
            x0, y0, x1, y1 = map(float, fields[1:])
            found.append((x0, y0, x1, y1))
    return found


def judge(found, pins, tolerance=0.001):
    off = []
    for x0, y0, x1, y1 in found:
        centre = kdb.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
        if not any(pin.enlarged(tolerance, tolerance).contains(centre) for pin in pins):
            off.append((x0, y0, x1, y1))
    return off


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--self-test", action="store_true",
                        help="add one marker off every pin, which must fail the check")
    args = parser.parse_args()

    pins, placed = nested_pins(args.gds, args.lef_dir, args.macros, args.layer)
    if not placed:
        print(f"drc_nested_macros: FAIL: none of {' '.join(args.macros)} is placed in {args.gds}")
        return 1
    found = markers(args.violations, args.rule)
    if args.self_test:
        # A marker at the die's origin corner lies on no register file.
        found.append((0.0, 0.0, 0.0, 0.096))
    off = judge(found, pins)
    print(f"drc_nested_macros: {len(found)} markers of {args.rule}; {placed} nested black boxes "
          f"({len(pins)} {args.layer} supply pins); {len(off)} markers off those pins")
    for x0, y0, x1, y1 in off[:20]:
        print(f"  off: {args.rule} {x0} {y0} {x1} {y1}")
    if off:
        print("drc_nested_macros: FAIL")
        return 1
    print("drc_nested_macros: PASS" + (" (no marker of the rule)" if not found else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
