#!/usr/bin/env python3
"""Clock gating, Vt mix, utilization and plain channels of the whole design. Runs under 'openroad -python'."""

import argparse
import os
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402
import floorplan  # noqa: E402

GATED_SHARE = 0.92
LANE_COPIES = 4
FLOP = re.compile(r"^(ASYNC_)?(S?DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
# Clock buffers and inverters that a tree may put between a gate and a flop
CLOCK_BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
TIE_HIGH = re.compile(r"^TIEHI")
# Taps, fill and decap do no logic, so they count in neither the Vt mix nor
# the logic of a channel.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Level:
    def __init__(self, name, odb_path):
        self.name = name
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, str(odb_path))
        self.block = self.database.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

    def box(self, box):
        return (box.xMin() / self.dbu, box.yMin() / self.dbu, box.xMax() / self.dbu, box.yMax() / self.dbu)

    def area(self, master):
        return master.getWidth() * master.getHeight() / self.dbu ** 2


def physical(master):
    return PHYSICAL.match(master.getName()) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER")


# clock gating

def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_source(net, cache):
    """What drives a clock net through buffers and inverters: ('gate', name),
    ('port', name) or ('other', name)."""
    path = []
    found = None
    while net is not None:
        key = net.getName()
        if key in cache:
            found = cache[key]
            break
        path.append(key)
        driver = net_driver(net)
        if driver is None:
            found = ("other", f"undriven net {key}")
            break
        if isinstance(driver, odb.dbBTerm):
            found = ("port", driver.getName())
            break
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            enable = inst.findITerm("ENA").getNet()
            tie = net_driver(enable) if enable is not None else None
            if isinstance(tie, odb.dbITerm) and TIE_HIGH.match(tie.getInst().getMaster().getName()):
                found = ("other", f"{inst.getName()} with its enable tied high")
            else:
                found = ("gate", inst.getName())
            break
        if CLOCK_BUFFER.match(master):
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
            if net is None:
                found = ("other", inst.getName())
            continue
        found = ("other", inst.getName())
        break
    if found is None:
        found = ("other", "open clock net")
    for key in path:
        cache[key] = found
    return found


def flop_sources(level):
    """Each flop's clock source, and the gates that feed a lane or another
    gate, which are root gates."""
    cache = {}
    sources = []
    roots = set()
    for inst in level.block.getInsts():
        master = inst.getMaster()
        if master.getName() == "kf_lane":
            net = inst.findITerm("clk").getNet()
            if net is not None:
                kind, name = clock_source(net, cache)
                if kind == "gate":
                    roots.add(name)
            continue
        if CLOCK_GATE.match(master.getName()):
            net = inst.findITerm("CLK").getNet()
            if net is not None:
                kind, name = clock_source(net, cache)
                if kind == "gate":
                    roots.add(name)
            continue
        if not FLOP.match(master.getName()):
            continue
        clock = inst.findITerm("CLK")
        if clock is None or clock.getNet() is None:
            sources.append((inst.getName(), ("other", "no clock")))
            continue
        sources.append((inst.getName(), clock_source(clock.getNet(), cache)))
    return sources, roots, cache


def check_gating(top, lane, failures, figures):
    top_sources, top_roots, top_cache = flop_sources(top)
    lane_sources, _, _ = flop_sources(lane)

    # Lane flops on the lane's clock port take the gate that drives the port
    # of their own copy at the top.
    copies = [inst for inst in top.block.getInsts() if inst.getMaster().getName() == lane.name]
    if len(copies) != LANE_COPIES:
        failures.append(f"gating: {len(copies)} copies of {lane.name} at the top, expected {LANE_COPIES}")
    port_gate = {}
    for inst in copies:
        net = inst.findITerm("clk").getNet()
        port_gate[inst.getName()] = clock_source(net, top_cache) if net is not None else ("other", "open")

    # Root gates are the top's gates in front of lanes or of other gates. A
    # gate inside the lane that feeds another one still covers a single unit.
    top_gated = sum(kind == "gate" for _, (kind, _) in top_sources)
    top_fine = sum(kind == "gate" and name not in top_roots for _, (kind, name) in top_sources)
    lane_fine = sum(kind == "gate" for _, (kind, _) in lane_sources)
    lane_on_port = sum(source == ("port", "clk") for _, source in lane_sources)
    total = len(top_sources) + len(copies) * len(lane_sources)
    gated = top_gated + len(copies) * lane_fine
    fine = top_fine + len(copies) * lane_fine
    for inst in copies:
        kind, name = port_gate[inst.getName()]
        if kind == "gate":
            gated += lane_on_port
        else:
            failures.append(f"gating: {inst.getName()}/clk is driven by {name}, not a clock gate")

    figures["flops"] = total
    figures["flops_top"] = len(top_sources)
    figures["flops_lane"] = len(lane_sources)
    figures["gated_pct"] = round(100 * gated / max(total, 1), 2)
    figures["fine_gated_pct"] = round(100 * fine / max(total, 1), 2)
    figures["fine_gated_top_pct"] = round(100 * top_fine / max(len(top_sources), 1), 2)
    figures["fine_gated_lane_pct"] = round(100 * lane_fine / max(len(lane_sources), 1), 2)
    figures["root_gates"] = " ".join(sorted(top_roots)) or "none"
    if not total:
        failures.append("gating: no flip-flops found")
        return
    if gated < GATED_SHARE * total:
        failures.append(f"gating: {100 * gated / total:.2f}% of {total} flops behind a clock gate, "
                        f"under {100 * GATED_SHARE:.0f}%")
    # Root gates stop whole lanes and stores, so the share behind fine gates
    # alone is held to the same figure.
    if fine < GATED_SHARE * total:
        failures.append(f"gating: {100 * fine / total:.2f}% of {total} flops behind a fine clock gate, "
                        f"under {100 * GATED_SHARE:.0f}%")


# Vt mix

def vt_counts(level):
    counts = {"R": 0, "L": 0, "SL": 0}
    for inst in level.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or physical(master):
            continue
        match = VT.search(master.getName())
        if match is None:
            raise SystemExit(f"physical_checks: no Vt flavour in {master.getName()} ({level.name})")
        counts[match[1]] += 1
    return counts


def check_vt(top, lane, failures, figures):
    top_counts = vt_counts(top)
    lane_counts = vt_counts(lane)
    total = sum(top_counts.values()) + LANE_COPIES * sum(lane_counts.values())
    slvt = top_counts["SL"] + LANE_COPIES * lane_counts["SL"]
    figures["instances_counted"] = total
    figures["slvt_pct"] = round(100 * slvt / max(total, 1), 2)
    figures["lvt_pct"] = round(100 * (top_counts["L"] + LANE_COPIES * lane_counts["L"]) / max(total, 1), 2)
    figures["slvt_top_pct"] = round(100 * top_counts["SL"] / max(sum(top_counts.values()), 1), 2)
    figures["slvt_lane_pct"] = round(100 * lane_counts["SL"] / max(sum(lane_counts.values()), 1), 2)
    if not total:
        failures.append("vt: no standard cells found")
    elif slvt > check_floorplan.SLVT_CAP * total:
        failures.append(f"vt: {100 * slvt / total:.2f}% SLVT of {total} instances, "
                        f"over {100 * check_floorplan.SLVT_CAP:.0f}%")


# utilization

def check_utilization(level, synthesized, failures, figures):
    """The specification's measure: standard cells and macros over the core, at
    the top less the lane outlines, whose cells count in the lane."""
    core = level.box(level.block.getCoreArea())
    area = (core[2] - core[0]) * (core[3] - core[1])
    macros = 0.0
    cells = 0.0
    for inst in level.block.getInsts():
        master = inst.getMaster()
        if master.getName() == "kf_lane":
            area -= level.area(master)
        elif master.isBlock():
            macros += level.area(master)
        elif not PHYSICAL.match(master.getName()) or master.getType() == "CORE_WELLTAP":
            cells += level.area(master)

    database = odb.dbDatabase.create()
    odb.read_db(database, str(synthesized))
    sizes = floorplan.measure(database, database.getChip().getBlock())
    starting = (sizes["cell_area"] + sizes["scan_growth"] + macros) / area
    final = (cells + macros) / area
    target = floorplan.UTILIZATION[level.name]
    figures[f"utilization_{level.name}_starting_pct"] = round(100 * starting, 1)
    figures[f"utilization_{level.name}_final_pct"] = round(100 * final, 1)
    if abs(starting - target) > check_floorplan.UTILIZATION_SPREAD:
        failures.append(f"utilization: {level.name} starts at {100 * starting:.1f}%, not within "
                        f"{100 * check_floorplan.UTILIZATION_SPREAD:.0f} points of {100 * target:.0f}%")
    if final > target + check_floorplan.PLACED_GROWTH:
        failures.append(f"utilization: {level.name} ends at {100 * final:.1f}%, over {100 * target:.0f}% "
                        f"by more than {100 * check_floorplan.PLACED_GROWTH:.0f} points")


# plain channels

def largest_gap(intervals, low, high):
    """The widest part of [low, high] that no interval covers."""
    widest = 0.0
    edge = low
    for start, end in sorted(intervals):
        if start > edge:
            widest = max(widest, min(start, high) - edge)
        edge = max(edge, end)
        if edge >= high:
            break
    return max(widest, high - edge)


def channels(level):
    """Every channel between two neighbouring macros, split where a third macro
    stands in it. Each gives its kind, width and widest band with no logic."""
    objects = {}
    for inst in level.block.getInsts():
        if inst.getMaster().isBlock():
            kind = "lane" if inst.getMaster().getName() == "kf_lane" else "SRAM"
            objects[inst.getName()] = (kind, level.box(inst.getBBox()))
    cells = [level.box(inst.getBBox()) for inst in level.block.getInsts()
             if not inst.getMaster().isBlock() and not physical(inst.getMaster()) and inst.isPlaced()]

    found = []
    names = sorted(objects)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = objects[first][1], objects[second][1]
            # axis 0: side by side in x, channel runs in y; axis 1: stacked in y
            for axis in (0, 1):
                across, along = (0, 1) if axis == 0 else (1, 0)
                low, high = (a, b) if a[across] < b[across] else (b, a)
                start, end = low[across + 2], high[across]
                span = (max(a[along], b[along]), min(a[along + 2], b[along + 2]))
                if end <= start or span[1] <= span[0]:
                    continue
                pieces = [span]
                for other in names:
                    if other in (first, second):
                        continue
                    box = objects[other][1]
                    if box[across + 2] <= start or box[across] >= end:
                        continue
                    cut = []
                    for piece in pieces:
                        if box[along] > piece[0]:
                            cut.append((piece[0], min(piece[1], box[along])))
                        if box[along + 2] < piece[1]:
                            cut.append((max(piece[0], box[along + 2]), piece[1]))
                    pieces = [piece for piece in cut if piece[1] - piece[0] > 0.54]
                for piece in pieces:
                    inside = [(cell[across], cell[across + 2]) for cell in cells
                              if cell[across + 2] > start and cell[across] < end
                              and cell[along + 2] > piece[0] and cell[along] < piece[1]]
                    kinds = "-".join(sorted((objects[first][0], objects[second][0])))
                    found.append({"pair": f"{first} / {second}", "kind": kinds, "width": end - start,
                                  "plain": largest_gap(inside, start, end), "along": piece})
    return found


def check_channels(level, failures, figures):
    found = channels(level)
    for kind in ("SRAM-SRAM", "SRAM-lane", "lane-lane"):
        of_kind = [channel for channel in found if channel["kind"] == kind]
        if of_kind:
            widest = max(of_kind, key=lambda channel: channel["plain"])
            figures[f"plain_channel_{level.name}_{kind}_um"] = (
                f"{widest['plain']:.2f} ({widest['pair']}, {len(of_kind)} channels)")
    for channel in found:
        if channel["plain"] > floorplan.MAX_CHANNEL:
            failures.append(f"channel {channel['pair']}: a band {channel['plain']:.2f} um wide with no "
                            f"logic in a {channel['width']:.2f} um channel ({channel['along'][0]:.1f} to "
                            f"{channel['along'][1]:.1f} um), over {floorplan.MAX_CHANNEL:.0f} um")


def run_checks(top, lane, top_synth, lane_synth):
    failures = []
    figures = {}
    check_gating(top, lane, failures, figures)
    check_vt(top, lane, failures, figures)
    check_utilization(lane, lane_synth, failures, figures)
    check_utilization(top, top_synth, failures, figures)
    check_channels(lane, failures, figures)
    check_channels(top, failures, figures)
    return failures, figures


# planted faults

def ungate(top, lane):
    """Take the largest fine gates of the lane out until an eighth of its flops
    run free, and bypass the root gates of every lane copy."""
    cache = {}
    groups = {}
    flops = [inst for inst in lane.block.getInsts() if FLOP.match(inst.getMaster().getName())]
    for inst in flops:
        kind, name = clock_source(inst.findITerm("CLK").getNet(), cache)
        if kind == "gate":
            groups.setdefault(name, []).append(inst)
    moved = 0
    for name in sorted(groups, key=lambda key: -len(groups[key])):
        root = lane.block.findInst(name).findITerm("CLK").getNet()
        for inst in groups[name]:
            inst.findITerm("CLK").connect(root)
        moved += len(groups[name])
        if moved > len(flops) / 8:
            break

    cache = {}
    for inst in top.block.getInsts():
        if inst.getMaster().getName() == lane.name:
            kind, name = clock_source(inst.findITerm("clk").getNet(), cache)
            if kind == "gate":
                inst.findITerm("clk").connect(top.block.findInst(name).findITerm("CLK").getNet())
    return r"gating: .* under"


def swap_to_slvt(top, lane):
    """Half of the lane's cells to their SLVT twins."""
    # The lane maps no SLVT cell, so its database may lack their library.
    if lane.database.findMaster("INVx1_ASAP7_75t_SL") is None:
        lef = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
        odb.read_lef(lane.database, str(lef / "asap7sc7p5t_28_SL_1x_220121a.lef"))
    for index, inst in enumerate(lane.block.getInsts()):
        master = inst.getMaster()
        if index % 2 or master.isBlock() or physical(master):
            continue
        twin = lane.database.findMaster(VT.sub("_ASAP7_75t_SL", master.getName()))
        if twin is not None and twin != master:
            inst.swapMaster(twin)
    return r"vt: "


def move_lane(top, lane):
    """Shift u_lane1 east by 15 um, which opens a channel with no logic beside
    the candidate store."""
    inst = top.block.findInst("u_lane1")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + 15 * top.dbu, y)
    return r"channel .*u_lane1"


def shrink_core(top, lane):
    """Cut the lane's core by a fifth."""
    core = lane.block.getCoreArea()
    lane.block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(),
                                    core.yMin() + (core.yMax() - core.yMin()) * 4 // 5))
    return r"utilization: kf_lane starts"


def main():
    top_results = ROOT / "build" / "opaleye_kf" / "results" / "asap7" / "opaleye_kf" / "base"
    lane_results = ROOT / "build" / "kf_lane" / "results" / "asap7" / "kf_lane" / "base"
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-odb", type=pathlib.Path, default=top_results / "6_final.odb")
    parser.add_argument("--lane-odb", type=pathlib.Path, default=lane_results / "6_final.odb")
    parser.add_argument("--top-synth", type=pathlib.Path, default=top_results / "1_synth.odb")
    parser.add_argument("--lane-synth", type=pathlib.Path, default=lane_results / "1_synth.odb")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    missing = [str(path) for path in (args.top_odb, args.lane_odb, args.top_synth, args.lane_synth)
               if not path.is_file()]
    if missing:
        print(f"physical_checks: FAIL, no {', '.join(missing)}")
        return 1
    synthesized = (args.top_synth, args.lane_synth)

    if args.self_test:
        missed = []
        for fault in (ungate, swap_to_slvt, move_lane, shrink_core):
            top = Level("opaleye_kf", args.top_odb)
            lane = Level("kf_lane", args.lane_odb)
            expected = fault(top, lane)
            failures, _ = run_checks(top, lane, *synthesized)
            for line in failures:
                print(f"  ({fault.__name__}) {line}")
            if not any(re.match(expected, line) for line in failures):
                missed.append(f"{fault.__name__} ({expected})")
        if missed:
            print(f"physical_checks self-test: FAIL, not reported: {', '.join(missed)}")
            return 1
        print("physical_checks self-test: PASS, every planted fault reported")
        return 0

    top = Level("opaleye_kf", args.top_odb)
    lane = Level("kf_lane", args.lane_odb)
    failures, figures = run_checks(top, lane, *synthesized)
    print(f"physical_checks on {args.top_odb} and {args.lane_odb}")
    print("Flops and Vt count standard cells without taps, fill or decap, and each lane's cells four times.")
    for key, value in figures.items():
        print(f"FIGURE {key} {value}")
    for line in failures:
        print(f"FAIL {line}")
    print(f"physical_checks: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
