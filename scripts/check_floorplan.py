#!/usr/bin/env python3
"""Holds a placed level to its floorplan and scan targets. Runs under 'openroad -python'.

With --self-test it first breaks the database in memory (a turned macro, a pin
on the wrong edge and layer, a cut chain, a cell on a macro, a core cut by a
fifth, and a lane bank_ pin off the arm edge or two banks of one lane side by
side) and passes only if every one of those faults is reported.
"""

import argparse
import json
import pathlib
import re
import sys
import tomllib

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
MAX_CHAIN = 1500
SLVT_CAP = 0.32
UTILIZATION_SPREAD = 0.04
# Repair buffers and taps add to the cells as placement goes on, and more
# than this means the outline no longer fits the logic.
PLACED_GROWTH = 0.10
CLOCK_OFFSET = 1.0
# The lane's ret_, disp_ and cfg_ pins lie within this distance (x plus y) of
# its corner at the junction.
CORNER_REACH = 40.0
BANK_PATTERN = r"buffer\D{0,2}(?P<buffer>[01]).*lane\D{0,2}(?P<lane>[0-3])"
LEVELS = ["kf_lane", "opaleye_kf"]


class Design:
    def __init__(self, odb_path, plan):
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, str(odb_path))
        self.block = self.database.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.plan = plan

    def um(self, value):
        return value / self.dbu

    def box(self, box):
        return [self.um(box.xMin()), self.um(box.yMin()), self.um(box.xMax()), self.um(box.yMax())]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def check_utilization(design, failures, figures):
    """Standard cells and macros over the core, less the outlines of hardened
    partitions, whose cells count in their own level. The starting figure
    takes the cells of the synthesized netlist with their scan flops, and the
    placed one every cell that the database holds now."""
    core = design.box(design.block.getCoreArea())
    area = (core[2] - core[0]) * (core[3] - core[1])
    partitions = set(design.plan.get("partitions", []))
    macros = 0.0
    cells = 0.0
    slvt = 0
    count = 0
    for inst in design.block.getInsts():
        master = inst.getMaster()
        size = design.um(master.getWidth()) * design.um(master.getHeight())
        if master.getName() in partitions:
            area -= size
        elif master.isBlock():
            macros += size
        else:
            cells += size
            if master.getType() != "CORE_WELLTAP":
                count += 1
                slvt += master.getName().endswith("_SL")
    starting = (design.plan["cell_area"] + design.plan["scan_growth"] + macros) / area
    placed = (cells + macros) / area
    figures["utilization_starting_pct"] = round(100 * starting, 1)
    figures["utilization_placed_pct"] = round(100 * placed, 1)
    figures["slvt_pct"] = round(100 * slvt / max(count, 1), 1)
    target = design.plan["utilization_target"]
    if abs(starting - target) > UTILIZATION_SPREAD:
        failures.append(f"utilization: starting {100 * starting:.1f}% is not within "
                        f"{100 * UTILIZATION_SPREAD:.0f} points of {100 * target:.0f}%")
    if placed > target + PLACED_GROWTH:
        failures.append(f"utilization: placed {100 * placed:.1f}% is over {100 * target:.0f}% "
                        f"by more than {100 * PLACED_GROWTH:.0f} points")
    if slvt > SLVT_CAP * count:
        failures.append(f"vt: {100 * slvt / count:.1f}% SLVT instances, over {100 * SLVT_CAP:.0f}%")


def check_macros(design, failures, figures):
    planned = {macro["name"]: macro for macro in design.plan["macros"]}
    die = design.box(design.block.getDieArea())
    core = design.box(design.block.getCoreArea())
    boxes = {}
    for inst in design.block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        box = design.box(inst.getBBox())
        boxes[name] = box
        if name not in planned:
            failures.append(f"macro {name}: not in the floorplan")
            continue
        macro = planned[name]
        if inst.getOrient() != macro["orient"]:
            failures.append(f"macro {name}: orientation {inst.getOrient()}, planned {macro['orient']}")
        if abs(box[0] - macro["x"]) > 0.1 or abs(box[1] - macro["y"]) > 0.1:
            failures.append(f"macro {name}: at ({box[0]:.2f}, {box[1]:.2f}), planned "
                            f"({macro['x']:.2f}, {macro['y']:.2f})")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"macro {name}: status {inst.getPlacementStatus()}, not fixed")
        x, y = inst.getLocation()
        if x % 1 or y % 1 or box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 \
                or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            failures.append(f"macro {name}: outside the core or off the grid")
    missing = set(planned) - set(boxes)
    for name in sorted(missing):
        failures.append(f"macro {name}: planned but not in the design")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                failures.append(f"macro {first}: overlaps {second}")
    figures["macros"] = len(boxes)
    return boxes, die


def check_keepouts(design, boxes, failures, figures, legal):
    halo = design.plan["halo"]
    rows = [design.box(row.getBBox()) for row in design.block.getRows()]
    for name, box in boxes.items():
        keepout = grow(box, halo - 0.01)
        for row in rows:
            if overlap(row, keepout):
                failures.append(f"keep-out {name}: a row reaches into its {halo} um halo")
                break
    inside = 0
    for inst in design.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = design.box(inst.getBBox())
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        for name, box in boxes.items():
            if box[0] < centre[0] < box[2] and box[1] < centre[1] < box[3]:
                inside += 1
                if legal and inside <= 5:
                    failures.append(f"keep-out {name}: cell {inst.getName()} placed on it")
    figures["cells_on_macros"] = inside

    # A channel between two macros that holds no rows must not be wider than
    # the limit.
    limit = design.plan["max_channel"]
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[1] < b[3] and b[1] < a[3]:
                low, high = (a, b) if a[0] < b[0] else (b, a)
                channel = [low[2], max(a[1], b[1]), high[0], min(a[3], b[3])]
                width = high[0] - low[2]
            elif a[0] < b[2] and b[0] < a[2]:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                channel = [max(a[0], b[0]), low[3], min(a[2], b[2]), high[1]]
                width = high[1] - low[3]
            else:
                continue
            between = [m for m in names if m not in (first, second) and overlap(boxes[m], channel)]
            if width <= limit or between:
                continue
            if not any(overlap(row, channel) for row in rows):
                failures.append(f"channel {first}-{second}: {width:.1f} um with no logic, "
                                f"over {limit} um")


def check_pins(design, failures, figures):
    die = design.box(design.block.getDieArea())
    planned = design.plan["pins"]
    edges = design.plan["pin_edges"]
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [pin_box for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
        if not boxes:
            failures.append(f"pin {name}: not placed")
            continue
        shape = boxes[0]
        layer = shape.getTechLayer().getName()
        x0, y0, x1, y1 = design.box(shape)
        side = {"west": x0 <= die[0] + 1e-3, "east": x1 >= die[2] - 1e-3,
                "south": y0 <= die[1] + 1e-3, "north": y1 >= die[3] - 1e-3}
        edge = next((key for key, value in side.items() if value), "inside")
        want = planned.get(name, {}).get("edge")
        if want is None:
            failures.append(f"pin {name}: not in the floorplan")
        elif edge != want:
            failures.append(f"pin {name}: on the {edge} edge, planned {want}")
        elif layer not in edges.get(edge, []):
            failures.append(f"pin {name}: on {layer}, the {edge} edge takes {edges.get(edge)}")
        if name == "clk":
            if edge in ("west", "east"):
                centre, middle = (y0 + y1) / 2, (die[1] + die[3]) / 2
            else:
                centre, middle = (x0 + x1) / 2, (die[0] + die[2]) / 2
            if abs(centre - middle) > CLOCK_OFFSET:
                failures.append(f"pin clk: {centre - middle:+.2f} um from the middle of its edge")
    figures["pins"] = len(planned)


def lane_interfaces(names, edge_of, near_corner):
    """Faults of the lane's pins by interface: bank_ on the arm edge, and ret_,
    disp_ and cfg_ at the corner nearest the junction."""
    faults = []
    for name in names:
        if name.startswith("bank_") and edge_of(name) != "arm":
            faults.append(f"pin {name}: a bank_ pin off the edge that faces the arm")
        if name.startswith(("ret_", "disp_", "cfg_")) and not near_corner(name):
            faults.append(f"pin {name}: more than {CORNER_REACH} um from the corner at the junction")
    return faults


def check_interfaces(design, level, failures, figures):
    """Lane pins by interface, and at the top the stub banks interleaved by
    lane along each arm."""
    if level == "kf_lane":
        die = design.box(design.block.getDieArea())
        places = {}
        for bterm in design.block.getBTerms():
            boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
            if boxes:
                x0, y0, x1, y1 = design.box(boxes[0])
                places[bterm.getName()] = ((x0 + x1) / 2, (y0 + y1) / 2)

        def edge_of(name):
            return "arm" if places[name][1] <= die[1] + 0.5 else "other"

        def near_corner(name):
            x, y = places[name]
            return die[2] - x + y - die[1] <= CORNER_REACH

        failures.extend(lane_interfaces(sorted(places), edge_of, near_corner))
        return

    middle = (design.block.getDieArea().yMin() + design.block.getDieArea().yMax()) / 2
    centre_x = (design.block.getDieArea().xMin() + design.block.getDieArea().xMax()) / 2
    for inst in design.block.getInsts():
        if inst.getMaster().getName() != "kf_lane":
            continue
        box = inst.getBBox()
        arm_y = box.yMin() if abs(box.yMin() - middle) < abs(box.yMax() - middle) else box.yMax()
        corner_x = box.xMin() if abs(box.xMin() - centre_x) < abs(box.xMax() - centre_x) else box.xMax()
        places = {}
        for iterm in inst.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                places[iterm.getMTerm().getName()] = (x, y)

        def edge_of(name):
            return "arm" if abs(places[name][1] - arm_y) <= design.dbu else "other"

        def near_corner(name):
            x, y = places[name]
            return design.um(abs(x - corner_x) + abs(y - arm_y)) <= CORNER_REACH

        failures.extend(f"{inst.getName()}: {line}"
                        for line in lane_interfaces(sorted(places), edge_of, near_corner))

    arms = {}
    for inst in design.block.getInsts():
        match = re.search(BANK_PATTERN, inst.getName())
        if inst.getMaster().getName() != "fakeram7_128x64" or not match:
            continue
        box = inst.getBBox()
        arm = "west" if box.xMax() < centre_x else "east"
        arms.setdefault(arm, []).append((box.xMin(), int(match["lane"])))
    for arm, banks in sorted(arms.items()):
        lanes = [lane for _, lane in sorted(banks)]
        if len(lanes) != 4 or any(a == b for a, b in zip(lanes, lanes[1:])):
            failures.append(f"banks: the {arm} arm row is not interleaved by lane ({lanes})")
    figures["bank_rows"] = " ".join(f"{arm}:{''.join(str(lane) for _, lane in sorted(banks))}"
                                    for arm, banks in sorted(arms.items()))


def check_layers(design, level, failures, figures):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())["routing"]
    config = (ROOT / "flow" / level / "config.mk").read_text()
    match = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    if not match:
        failures.append(f"layers: no MAX_ROUTING_LAYER in flow/{level}/config.mk")
        return
    top = match[1]
    if LAYERS.index(top) > LAYERS.index(limits["top_layer"]):
        failures.append(f"layers: the flow routes to {top}, the limit is {limits['top_layer']}")
    if design.plan["signal_layers"][-1] != limits["top_layer"]:
        failures.append(f"layers: the floorplan plans signals to {design.plan['signal_layers'][-1]}")
    for edge, layers in design.plan["pin_edges"].items():
        for layer in layers:
            if LAYERS.index(layer) > LAYERS.index(limits["top_layer"]):
                failures.append(f"layers: {edge} pins on {layer}, over {limits['top_layer']}")
    highest = "M1"
    for net in design.block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(highest):
                    highest = layer
        if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
            failures.append(f"layers: signal net {net.getName()} is already routed")
            break
    figures["top_supply_layer"] = highest
    if LAYERS.index(highest) > LAYERS.index(limits["top_supply_layer"]):
        failures.append(f"layers: supply straps on {highest}, over {limits['top_supply_layer']}")


def next_element(net, chain):
    """The scan element that a chain net feeds: a flop's SI, a lane's scan_in, a
    lockup latch or the chain's own scan_out port, through any repair buffers."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getName() == f"scan_out[{chain}]":
            found.append(("port", bterm))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SI":
            found.append(("flop", iterm))
        elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
            found.append(("lane", iterm))
        elif master.startswith("DLL") and pin == "D":
            found.append(("lockup", iterm))
        elif re.match(r"(BUF|HB)", master):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                found.extend(next_element(output.getNet(), chain))
    return found


def check_chains(design, level, failures, figures):
    flops = {inst.getName(): inst for inst in design.block.getInsts()
             if re.match(r"(SDF|DFF)", inst.getMaster().getName())}
    plain = [name for name, inst in flops.items() if not inst.getMaster().getName().startswith("SDFH")]
    for name in plain[:5]:
        failures.append(f"scan: {name} is not a scan flop")
    if len(plain) > 5:
        failures.append(f"scan: {len(plain)} flops are not scan flops in all")

    on_chain = set()
    lengths = []
    chains = sum(1 for bterm in design.block.getBTerms() if bterm.getName().startswith("scan_in["))
    figures["scan_chains"] = chains
    if not chains:
        failures.append("scan: no scan_in ports")
    for chain in range(chains):
        bterm = design.block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm is not None else None
        length = 0
        last = None
        lanes = 0
        lockups = 0
        broken = False
        while True:
            if net is None:
                failures.append(f"scan: chain {chain} breaks after {length} flops at {last}")
                broken = True
                break
            found = next_element(net, chain)
            if len(found) != 1:
                failures.append(f"scan: chain {chain} breaks after {length} flops at {last}, "
                                f"where {len(found)} scan elements follow")
                broken = True
                break
            kind, term = found[0]
            if kind == "port":
                break
            inst = term.getInst()
            if kind == "lane":
                lanes += 1
                bit = re.search(r"\[(\d+)\]", term.getMTerm().getName())[1]
                net = inst.findITerm(f"scan_out[{bit}]").getNet()
            elif kind == "lockup":
                lockups += 1
                net = inst.findITerm("Q").getNet()
            else:
                if inst.getName() in on_chain:
                    failures.append(f"scan: chain {chain} loops at {inst.getName()}")
                    broken = True
                    break
                on_chain.add(inst.getName())
                length += 1
                last = inst.getName()
                net = inst.findITerm("QN").getNet()
        if broken:
            continue
        if lanes != lockups:
            failures.append(f"scan: chain {chain} leaves {lanes} lanes through {lockups} lockup latches")
        if last and re.search(r"stage1\b", last) and not lanes:
            failures.append(f"scan: chain {chain} ends on synchronizer stage {last}")
        if length > MAX_CHAIN:
            failures.append(f"scan: chain {chain} has {length} flops, over {MAX_CHAIN}")
        if not lanes:
            lengths.append(length)

    unchained = len(flops) - len(plain) - len(on_chain)
    if unchained:
        failures.append(f"scan: {unchained} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)):
        failures.append(f"scan: chains from {min(lengths)} to {max(lengths)} flops, not balanced")
    figures["scan_flops"] = len(on_chain)
    figures["longest_chain"] = max(lengths, default=0)


def run_checks(design, level, legal):
    failures = []
    figures = {}
    check_utilization(design, failures, figures)
    boxes, _ = check_macros(design, failures, figures)
    check_keepouts(design, boxes, failures, figures, legal)
    check_pins(design, failures, figures)
    check_interfaces(design, level, failures, figures)
    check_layers(design, level, failures, figures)
    check_chains(design, level, failures, figures)
    return failures, figures


def break_design(design):
    """Inject one fault of each kind; returns the words each report must contain."""
    block = design.block
    expected = []
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R90" if macro.getOrient() != "R90" else "R0")
    macro.setPlacementStatus("FIRM")
    expected.append(f"macro {macro.getName()}: orientation")
    bterm = next(b for b in block.getBTerms() if b.getName() == "clk")
    pin = bterm.getBPins()[0]
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    layer = design.database.getTech().findLayer("M3")
    odb.dbBox.create(pin, layer, 0, 0, 20, 20)
    pin.setPlacementStatus("PLACED")
    expected.append("pin clk: on the")
    if block.findBTerm("bank_ren") is not None:
        bterm = block.findBTerm("bank_ren")
        odb.dbBPin.destroy(bterm.getBPins()[0])
        pin = odb.dbBPin.create(bterm)
        die = block.getDieArea()
        odb.dbBox.create(pin, design.database.getTech().findLayer("M5"), die.xMax() // 2,
                         die.yMax() - 240, die.xMax() // 2 + 24, die.yMax())
        pin.setPlacementStatus("PLACED")
        expected.append("pin bank_ren: a bank_ pin off the edge")
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_128x64"
                    and re.search(BANK_PATTERN, inst.getName())),
                   key=lambda inst: inst.getBBox().xMin())
    # The two westmost banks trade places, which puts two banks of one lane
    # side by side.
    if len(banks) == 8:
        first, second = banks[0], banks[1]
        for inst in (first, second):
            inst.setPlacementStatus("PLACED")
        a, b = first.getLocation(), second.getLocation()
        first.setLocation(*b)
        second.setLocation(*a)
        expected.append("banks: the west arm row is not interleaved")
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    flop.findITerm("SI").disconnect()
    expected.append("scan: chain")
    cell = next(inst for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.isPlaced()
                and inst.getMaster().getType() != "CORE_WELLTAP" and inst.getPlacementStatus() == "PLACED")
    box = macro.getBBox()
    cell.setLocation((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    expected.append("keep-out")
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(),
                               core.yMin() + (core.yMax() - core.yMin()) * 4 // 5))
    expected.append("utilization: starting")
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--build", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--self-test", action="store_true")
    # Global placement still lets cells overlap the macros, which legalization
    # then removes, so cells on macros count only in a legal placement.
    parser.add_argument("--global-placement", action="store_true")
    args = parser.parse_args()

    plan_path = pathlib.Path(args.build) / "floorplan.json"
    if not plan_path.is_file() or not pathlib.Path(args.odb).is_file():
        print(f"check_floorplan: FAIL, no {plan_path} or {args.odb}")
        return 1
    plan = json.loads(plan_path.read_text())

    if args.self_test:
        design = Design(args.odb, plan)
        expected = break_design(design)
        failures, _ = run_checks(design, args.level, True)
        missed = [words for words in expected if not any(words in line for line in failures)]
        for line in failures:
            print(f"  (injected) {line}")
        if missed:
            print(f"check_floorplan self-test: FAIL, not reported: {missed}")
            return 1
        print(f"check_floorplan self-test: PASS, all {len(expected)} injected faults reported")

    design = Design(args.odb, plan)
    failures, figures = run_checks(design, args.level, not args.global_placement)
    for key, value in figures.items():
        print(f"FIGURE {key} {value}")
    for line in failures:
        print(f"FAIL {line}")
    print(f"check_floorplan {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
