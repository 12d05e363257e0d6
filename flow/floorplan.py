#!/usr/bin/env python3
"""Outline, macro places and pin places of one level, from its synthesized netlist.

Runs under 'openroad -python'.
"""

import argparse
import json
import math
import pathlib
import re
import sys

import odb

# grid
# Straps on M5 and M6 repeat every 5.4 um, which is also ten row pairs and
# 100 sites. Lane outlines are whole strap pitches, so their straps fall alike
# in every flip. The top's core side is whole row pairs, which puts every lane
# origin on the top's rows and sites. The lane's supply pins are its M6
# straps, and the top's M7 straps meet them wherever they cross, so a finer
# side costs the grid nothing and keeps the top's utilization within a point.
GRID = 5.4
ROW_PAIR = 0.54
SITE = 0.054
MARGIN = 1.08
MACRO_HALO = 1.08

# targets
# Utilization counts standard cells and macros together. In the lane that is
# over the core; at the top, over the core less the four lane outlines, so
# that the lanes' own cells count only in the lane.
UTILIZATION = {"kf_lane": 0.54, "opaleye_kf": 0.55}
# Both levels are sized at their target utilization, which gives the outlines
# that the limits hold as goals (die_area_um2).
SIZING = {"kf_lane": 0.54, "opaleye_kf": 0.55}
MAX_CHANNEL = 12.0

# Lane shape
# The top's core side is 2 lane heights plus the arm and also 2 lane widths
# plus the spine, so the spine is wider than the arm by 2 (height - width).
# The arm must hold a stub bank (21.6 um) with its halos, about 24.3 um with
# a row pair, and top cells of about 5,600 um2 with 5,700 um2 of SRAM at 55%
# leave about 60 um for spine and arm together: a spine of about 35 um, that
# is a lane one strap pitch (5.4 um) taller than wide.
LANE_SKEW = 5.4

# top arms: a buffer channel on the pin side of each stub bank
BANK_CHANNEL = 6.0
ARM_ROOM = ROW_PAIR
# Spine: the candidate-store column and a strip of logic beside it
SPINE_STRIP = 12.0
# Lane origins at the top are whole sites and whole M5 track pitches in x
# (0.054 and 0.048 um), so that the lanes' south-edge pins meet the top's M5
# tracks in every orientation.
LANE_X_STEP = 0.432
# Pins on one layer keep one free track between neighbours.
PIN_SPACING_TRACKS = 2
# Lane pin groups: the corner group starts this far inside the core corner,
# groups are parted by GROUP_GAP, and the bank_ pins spread over the length of
# one arm's row of four stub banks with their channels, measured from the
# lane's spine edge.
CORNER_INSET = 0.5
GROUP_GAP = 2.0
STUB_BANK_WIDTH = 16.72
LANE_BANK_ROW = 4 * (STUB_BANK_WIDTH + BANK_CHANNEL)

# pins
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}

LANE_PIN_ORDER = ["bank_", "mbist_", "cfg_", "rst_n", "test_mode", "scan_en", "scan_in",
                  "clk", "disp_", "scan_out", "ret_"]
SOUTH_PIN_ORDER = ["scan_in", "test_mode", "scan_en", "mbist_", "core_rst_n", "axi_aw", "axi_w",
                   "axi_b", "clk", "ctrl_rst_n", "axi_ar", "axi_r", "ctrl_phase", "scan_out"]


def up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 6)


def down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 6)


def snap(value, step):
    return round(round(value / step) * step, 6)


def load(results):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(pathlib.Path(results) / "1_synth.odb"))
    return database, database.getChip().getBlock()


def measure(database, block):
    """Cell area after the scan swap, and the macros, in um and um2."""
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    scan_growth = 0.0
    flops = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        width = master.getWidth() / dbu
        height = master.getHeight() / dbu
        if master.isBlock():
            macros.append({"name": inst.getName(), "master": master.getName(),
                           "width": width, "height": height})
            continue
        cells += width * height
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
        if match:
            flops += 1
            twin = database.findMaster(f"SDFHx{match[1]}_ASAP7_75t_{match[2]}")
            if twin is None:
                sys.exit(f"floorplan: no scan twin for {master.getName()}")
            scan_growth += (twin.getWidth() - master.getWidth()) * master.getHeight() / dbu ** 2
    return {"cell_area": cells, "scan_growth": scan_growth, "flops": flops, "macros": macros}


def edge_pins(names, edge, start, end, layers, die):
    """Spread pins evenly over [start, end] of one edge, on tracks, layers in turn."""
    places = {}
    if not names:
        return places
    step = (end - start) / len(names)
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        offset, pitch = TRACK[layer]
        along = offset + snap(start + (index + 0.5) * step - offset, pitch)
        if edge in ("west", "east"):
            x = 0.0 if edge == "west" else die[0]
            places[name] = {"layer": layer, "x": x, "y": along, "edge": edge}
        else:
            y = 0.0 if edge == "south" else die[1]
            places[name] = {"layer": layer, "x": along, "y": y, "edge": edge}
    return places


def fit_pins(names, where, length, layers):
    """Stops when the pins, taken in turn over the layers, do not fit one edge."""
    for index, layer in enumerate(layers):
        count = len(names[index::len(layers)])
        need = count * PIN_SPACING_TRACKS * TRACK[layer][1]
        if need > length:
            sys.exit(f"floorplan: {count} pins on {layer} need {need:.2f} um, the {where} "
                     f"has {length:.2f} um")


def ordered(names, order):
    def rank(name):
        for index, prefix in enumerate(order):
            if name == prefix or name.startswith(prefix):
                return index
        sys.exit(f"floorplan: port {name} has no place in the pin order")
    return sorted(names, key=lambda name: (rank(name), bus_key(name)))


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match[1], int(match[2])) if match else (name, -1)


def lane_plan(block, sizes):
    macro_area = sum(m["width"] * m["height"] for m in sizes["macros"])
    cells = sizes["cell_area"] + sizes["scan_growth"]
    need = (cells + macro_area) / UTILIZATION["kf_lane"]

    # outline
    # Sides are whole strap pitches with the height LANE_SKEW over the width,
    # and the pair whose core comes nearest the needed area is taken.
    column = sorted(sizes["macros"], key=lambda m: (-m["height"], m["name"]))
    column_height = sum(m["height"] for m in column) + MACRO_HALO * 2 * (len(column) - 1)
    width = (math.sqrt(LANE_SKEW ** 2 + 4 * need) - LANE_SKEW) / 2 + 2 * MARGIN
    choices = [down(width, GRID), up(width, GRID)]
    die_width = min(choices, key=lambda w: abs((w - 2 * MARGIN) * (w + LANE_SKEW - 2 * MARGIN) - need))
    die_height = max(die_width + LANE_SKEW, up(column_height + 2 * MACRO_HALO + 2 * MARGIN, GRID))
    core_width = die_width - 2 * MARGIN
    core_height = die_height - 2 * MARGIN

    # Macros are stacked flush with the outer (west) edge, mirrored so that their
    # pins face the core, with the merged stub lists nearest the arm side.
    macros = []
    y = MARGIN + down((core_height - column_height) / 2, ROW_PAIR)
    for macro in column:
        macros.append({"name": macro["name"], "master": macro["master"], "x": MARGIN, "y": y,
                       "orient": "MY", "width": macro["width"], "height": macro["height"],
                       "pins": "east"})
        y += up(macro["height"] + 2 * MACRO_HALO, ROW_PAIR)

    # Pins by interface (the plan's closure section). In the R0 lane the south
    # edge faces the arm and the east edge the spine, and the south-east corner
    # is the one nearest the junction in every orientation at the top.
    # - ret_ on the south edge and disp_ and cfg_ on the east edge, packed
    #   from that corner, so that they do not run along the spine;
    # - bank_ on the south edge, spread over the length of the arm's bank row
    #   west of the ret_ group, so that each lane reaches both of its banks;
    # - the MBIST, reset, test and scan pins on the east edge above the
    #   corner group, toward the top logic in the spine;
    # - the clock at the middle of the east edge.
    ports = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")]
    die = (die_width, die_height)
    groups = {"bank": [], "ret": [], "corner_east": [], "east": []}
    for name in ports:
        if name == "clk":
            continue
        if name.startswith("bank_"):
            groups["bank"].append(name)
        elif name.startswith("ret_"):
            groups["ret"].append(name)
        elif name.startswith(("disp_", "cfg_")):
            groups["corner_east"].append(name)
        else:
            groups["east"].append(name)
    groups = {key: ordered(names, LANE_PIN_ORDER) for key, names in groups.items()}
    pitch = {layer: PIN_SPACING_TRACKS * TRACK[layer][1] for layer in TRACK}
    corner_x = die_width - MARGIN - CORNER_INSET
    corner_y = MARGIN + CORNER_INSET
    ret_start = corner_x - len(groups["ret"]) * pitch["M5"]
    disp_end = corner_y + len(groups["corner_east"]) * pitch["M4"]
    east_end = disp_end + GROUP_GAP + len(groups["east"]) * pitch["M4"]
    bank_end = ret_start - GROUP_GAP
    bank_start = bank_end - LANE_BANK_ROW
    middle = snap(die_height / 2 - TRACK["M4"][0], TRACK["M4"][1]) + TRACK["M4"][0]
    if bank_end - bank_start < len(groups["bank"]) * pitch["M5"] or east_end > middle - 1.0:
        sys.exit("floorplan: the lane's pin groups do not fit their edges")
    pins = edge_pins(groups["ret"], "south", ret_start, corner_x, ["M5"], die)
    pins.update(edge_pins(groups["bank"], "south", bank_start, bank_end, ["M5"], die))
    pins.update(edge_pins(groups["corner_east"], "east", corner_y, disp_end, ["M4"], die))
    pins.update(edge_pins(groups["east"], "east", disp_end + GROUP_GAP, east_end, ["M4"], die))
    pins["clk"] = {"layer": "M4", "x": die_width, "y": middle, "edge": "east"}

    return {
        "level": "kf_lane",
        "die": [0, 0, die_width, die_height],
        "core": [MARGIN, MARGIN, die_width - MARGIN, die_height - MARGIN],
        "cell_area": sizes["cell_area"],
        "scan_growth": sizes["scan_growth"],
        "flops": sizes["flops"],
        "utilization_target": UTILIZATION["kf_lane"],
        "utilization_planned": (cells + macro_area) / (core_width * core_height),
        "partitions": [],
        "macros": macros,
        "pins": pins,
        "pin_edges": {"east": ["M4"], "south": ["M5"]},
        "signal_layers": ["M1", "M2", "M3", "M4", "M5"],
        "halo": MACRO_HALO,
        "max_channel": MAX_CHANNEL,
    }


def lane_origin(start, flipped, height, upward):
    """The first lane origin from start, up or down, on a row pair of the top
    whose M4 tracks meet the lane's M4 pins, flipped in y or not."""
    offset, pitch = TRACK["M4"]
    want = (2 * offset - height) % pitch if flipped else 0.0
    y = MARGIN + (up if upward else down)(start - MARGIN, ROW_PAIR)
    for _ in range(round(pitch / 0.012) * 2):
        miss = abs(y % pitch - want)
        if min(miss, pitch - miss) < 1e-6:
            return round(y, 6)
        y += ROW_PAIR if upward else -ROW_PAIR
    sys.exit("floorplan: no lane origin meets both rows and tracks")


def lane_size(lef):
    text = pathlib.Path(lef).read_text()
    match = re.search(r"MACRO\s+kf_lane\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"floorplan: no kf_lane size in {lef}")
    return float(match[1]), float(match[2])


def lane_pins_from_corner(lef, prefix):
    """How far the lane's south-edge pins of one interface reach from its
    south-east corner, in um, from the lane abstract."""
    text = pathlib.Path(lef).read_text()
    width, _ = lane_size(lef)
    reach = 0.0
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if not name.startswith(prefix):
            continue
        for x0, y0, x1, y1 in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body):
            if float(y0) < 1e-3:
                reach = max(reach, width - float(x0))
    if reach == 0.0:
        sys.exit(f"floorplan: no {prefix} pins on the south edge of the lane abstract {lef}")
    return reach


def top_plan(block, sizes, lane_lef, bank_pattern):
    lane_width, lane_height = lane_size(lane_lef)
    lanes = sorted((m for m in sizes["macros"] if m["master"] == "kf_lane"), key=lambda m: m["name"])
    banks = [m for m in sizes["macros"] if m["master"] == "fakeram7_128x64"]
    stores = sorted((m for m in sizes["macros"] if m["master"] == "fakeram_256x128"),
                    key=lambda m: m["name"])
    if [m["name"] for m in lanes] != [f"u_lane{k}" for k in range(4)]:
        sys.exit(f"floorplan: expected lanes u_lane0..u_lane3, found {[m['name'] for m in lanes]}")
    if len(banks) != 8 or len(stores) != 2:
        sys.exit(f"floorplan: expected 8 stub banks and 2 candidate stores, "
                 f"found {len(banks)} and {len(stores)}")
    bank_width, bank_height = banks[0]["width"], banks[0]["height"]
    if abs(bank_width - STUB_BANK_WIDTH) > 1e-6:
        sys.exit(f"floorplan: the lane's bank pins are spread for stub banks {STUB_BANK_WIDTH} um "
                 f"wide, the banks are {bank_width} um")
    store_width, store_height = stores[0]["width"], stores[0]["height"]

    # outline
    # The core is a square of side C with a lane in each corner, so the top
    # logic has C^2 - 4 w h, and C = 2 w + spine = 2 h + arm. The area gives
    # C = sqrt(4 w h + (cells + SRAMs) / 51%), the spine C - 2 w and the arm
    # C - 2 h. The arm must still hold a bank row and its pins, and the spine
    # the candidate-store column; where either binds, the die grows and the
    # top runs below its utilization until the lane shape is mended.
    sram_area = sum(m["width"] * m["height"] for m in banks + stores)
    cells = sizes["cell_area"] + sizes["scan_growth"]
    need = (cells + sram_area) / SIZING["opaleye_kf"]
    by_area = math.sqrt(4 * lane_width * lane_height + need)
    arm_min = bank_height + 2 * MACRO_HALO + ARM_ROOM
    spine_min = store_width + 2 * MACRO_HALO + SPINE_STRIP
    side = max(by_area, 2 * lane_height + arm_min, 2 * lane_width + spine_min)
    side = snap(side, ROW_PAIR) if side == by_area else up(side, ROW_PAIR)

    # Lanes sit on the top's rows and sites, and their M4 and M5 pins on its
    # tracks, or the macro placer shifts them off the plan. The arm and the
    # spine take up the rest.
    while True:
        die = round(side + 2 * MARGIN, 6)
        low = lane_origin(MARGIN, True, lane_height, True)
        high = lane_origin(die - MARGIN - lane_height, False, lane_height, False)
        if high - low - lane_height >= arm_min - 1e-6:
            break
        side = round(side + ROW_PAIR, 6)
    if side > by_area + ROW_PAIR:
        height = (by_area - arm_min) / 2
        print(f"floorplan: WARNING the arm needs {arm_min:.2f} um and the spine {spine_min:.2f} um, "
              f"so the core is {side:.2f} um where the area asks {by_area:.2f} um; a lane of "
              f"the same area at most {height - lane_width * lane_height / height:.1f} um taller "
              f"than wide would hold {100 * SIZING['opaleye_kf']:.0f}%")
    west = up(MARGIN, LANE_X_STEP)
    east = down(die - MARGIN - lane_width, LANE_X_STEP)
    spine = (round(west + lane_width, 6), east)
    arm = (round(low + lane_height, 6), high)
    middle = die / 2

    # lanes
    macros = [
        {"name": "u_lane0", "x": west, "y": high, "orient": "R0", "pins": "east"},
        {"name": "u_lane1", "x": east, "y": high, "orient": "MY", "pins": "west"},
        {"name": "u_lane2", "x": west, "y": low, "orient": "MX", "pins": "east"},
        {"name": "u_lane3", "x": east, "y": low, "orient": "R180", "pins": "west"},
    ]
    for macro in macros:
        macro.update({"master": "kf_lane", "width": lane_width, "height": lane_height})

    # Candidate stores
    # One column on the east side of the spine's upper half, facing the spine
    # logic, from the top edge down. It reaches into the junction, so the
    # lower half of the spine next to the junction has its full width for the
    # candidate path (the finder above all), with no SRAM beside it.
    store_x = down(spine[1] - MACRO_HALO - store_width, SITE)
    y = MARGIN + down(die - 2 * MARGIN - MACRO_HALO - store_height, ROW_PAIR)
    for store in stores:
        macros.append({"name": store["name"], "master": store["master"], "x": store_x, "y": y,
                       "orient": "R0", "width": store_width, "height": store_height,
                       "pins": "west"})
        y = MARGIN + down(y - MARGIN - 2 * MACRO_HALO - store_height, ROW_PAIR)
    if y + store_height + 2 * MACRO_HALO < arm[0]:
        sys.exit("floorplan: the candidate-store column reaches below the junction")

    # Stub banks
    # One row a arm, interleaved by lane (buffer 0 of the upper lane, buffer 0
    # of the lower one, then buffer 1 of each), so that both lanes on an arm
    # reach their own banks within one bank pitch. The lanes spread their bank_
    # pins over the same span. Each bank faces the spine with a channel for
    # its buffers on that side, and the row ends short of the lane's ret_ pins
    # at the corner.
    by_name = {}
    for bank in banks:
        match = re.search(bank_pattern, bank["name"])
        if not match:
            sys.exit(f"floorplan: stub bank {bank['name']} does not match {bank_pattern}")
        by_name[(int(match["buffer"]), int(match["lane"]))] = bank
    bank_y = snap((arm[0] + arm[1] - bank_height) / 2 - MARGIN, ROW_PAIR) + MARGIN
    row_end = lane_pins_from_corner(lane_lef, "ret_") + GROUP_GAP
    for lanes_of_arm, side_sign in (((0, 2), -1), ((1, 3), 1)):
        order = [(buffer, lane) for buffer in (0, 1) for lane in lanes_of_arm]
        for index, key in enumerate(order):
            if key not in by_name:
                sys.exit(f"floorplan: no stub bank for buffer {key[0]} of lane {key[1]}")
            bank = by_name[key]
            if side_sign < 0:
                x = down(spine[0] - row_end - (index + 1) * (bank_width + BANK_CHANNEL), SITE)
                orient, pins = "MY", "east"
            else:
                x = up(spine[1] + row_end + BANK_CHANNEL + index * (bank_width + BANK_CHANNEL), SITE)
                orient, pins = "R0", "west"
            macros.append({"name": bank["name"], "master": bank["master"], "x": x, "y": bank_y,
                           "orient": orient, "width": bank_width, "height": bank_height,
                           "pins": pins, "lane": key[1], "buffer": key[0]})

    # pins
    ports = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")]
    outline = (die, die)
    band = (arm[0] + 1.0, arm[1] - 1.0)
    west_names = sorted((p for p in ports if p.startswith(("stub_", "cand_"))), key=bus_key)
    east_names = sorted((p for p in ports if p.startswith("track_")), key=bus_key)
    south_names = ordered([p for p in ports if p not in west_names + east_names and p != "clk"],
                          SOUTH_PIN_ORDER)
    half = len(south_names) // 2
    centre = snap(middle - TRACK["M5"][0], TRACK["M5"][1]) + TRACK["M5"][0]
    fit_pins(west_names, "west arm", band[1] - band[0], ["M4", "M6"])
    fit_pins(east_names, "east arm", band[1] - band[0], ["M4", "M6"])
    fit_pins(south_names[:half], "south spine", centre - 0.5 - spine[0] - 1.0, ["M5", "M7"])
    fit_pins(south_names[half:], "south spine", spine[1] - 1.0 - centre - 0.5, ["M5", "M7"])
    pins = edge_pins(west_names, "west", *band, ["M4", "M6"], outline)
    pins.update(edge_pins(east_names, "east", *band, ["M4", "M6"], outline))
    pins.update(edge_pins(south_names[:half], "south", spine[0] + 1.0, centre - 0.5,
                          ["M5", "M7"], outline))
    pins.update(edge_pins(south_names[half:], "south", centre + 0.5, spine[1] - 1.0,
                          ["M5", "M7"], outline))
    pins["clk"] = {"layer": "M5", "x": centre, "y": 0.0, "edge": "south"}

    free = side ** 2 - 4 * lane_width * lane_height
    print(f"floorplan opaleye_kf: spine {spine[1] - spine[0]:.2f} um (store column "
          f"{spine_min:.2f}), arm {arm[1] - arm[0]:.2f} um (bank row {arm_min:.2f}), "
          f"{len(west_names)} west pins")
    return {
        "level": "opaleye_kf",
        "die": [0, 0, die, die],
        "core": [MARGIN, MARGIN, die - MARGIN, die - MARGIN],
        "cell_area": sizes["cell_area"],
        "scan_growth": sizes["scan_growth"],
        "flops": sizes["flops"],
        "utilization_target": UTILIZATION["opaleye_kf"],
        "utilization_planned": (cells + sram_area) / free,
        "partitions": ["kf_lane"],
        "spine": list(spine),
        "arm": list(arm),
        "macros": macros,
        "pins": pins,
        "pin_edges": {"west": ["M4", "M6"], "east": ["M4", "M6"], "south": ["M5", "M7"]},
        "signal_layers": ["M1", "M2", "M3", "M4", "M5", "M6", "M7"],
        "halo": MACRO_HALO,
        "max_channel": MAX_CHANNEL,
    }


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{{{key}}} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, float):
        return f"{value:.4f}"
    if isinstance(value, str):
        return "{" + value + "}"
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION))
    parser.add_argument("--results", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lane-lef")
    parser.add_argument("--bank-pattern",
                        default=r"buffer\D{0,2}(?P<buffer>[01]).*lane\D{0,2}(?P<lane>[0-3])")
    args = parser.parse_args()

    database, block = load(args.results)
    sizes = measure(database, block)
    if args.level == "kf_lane":
        plan = lane_plan(block, sizes)
    else:
        if not args.lane_lef:
            sys.exit("floorplan: the top needs --lane-lef")
        plan = top_plan(block, sizes, args.lane_lef, args.bank_pattern)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = "generated by flow/floorplan.py from the synthesized netlist"
    die = " ".join(f"{v:.3f}" for v in plan["die"])
    core = " ".join(f"{v:.3f}" for v in plan["core"])
    (out / "floorplan.mk").write_text(
        f"# {header}\nexport DIE_AREA = {die}\nexport CORE_AREA = {core}\n"
        f"export FLOORPLAN_DATA = {(out / 'floorplan.tcl').resolve()}\n")
    (out / "floorplan.tcl").write_text(
        f"# {header}\nset floorplan {tcl_value(plan)}\n")
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    width = plan["die"][2]
    height = plan["die"][3]
    print(f"floorplan {plan['level']}: die {width:.2f} x {height:.2f} um, cells "
          f"{plan['cell_area']:.0f} um2 + scan {plan['scan_growth']:.0f} um2, "
          f"{plan['flops']} flops, planned utilization {100 * plan['utilization_planned']:.1f}%")


if __name__ == "__main__":
    main()
