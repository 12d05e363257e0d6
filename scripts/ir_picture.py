#!/usr/bin/env python3
"""Static drop map and worst instances of one level, from the sign-off ir check's outputs."""

import argparse
import csv
import json
import pathlib
import re
import struct
import sys
import time
import zlib

import klayout.db
import numpy

NETS = ["VDD", "VSS"]
SRAM_MASTERS = ("fakeram", "fakeregfile")
BLOCK_MASTERS = SRAM_MASTERS + ("kf_lane",)
PHYSICAL_MASTERS = ("DECAP", "FILLER", "TAPCELL")
PHYSICAL_NAMES = ("FILLER_", "TAP_", "PHY_")
# Bins are one row pair, so that every bin holds VDD and VSS rails.
BIN_UM = 1.08
PANEL_PX = 330

# viridis, sampled at five points
ANCHORS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
LEVELS = 64
GREYS = 16
WHITE = LEVELS + GREYS - 1
BLACK = LEVELS
EMPTY = LEVELS + GREYS
MARGIN = 10
GAP = 24
TEXT_PX = 9
BAR_WIDTH = 14


class Failure(Exception):
    pass


def palette():
    colours = []
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(ANCHORS) - 1)
        low = min(int(position), len(ANCHORS) - 2)
        weight = position - low
        colours.append(tuple(round(a + (b - a) * weight) for a, b in zip(ANCHORS[low], ANCHORS[low + 1])))
    for grey in range(GREYS):
        value = round(255 * grey / (GREYS - 1))
        colours.append((value, value, value))
    colours.append((225, 225, 225))
    return colours


def write_png(path, pixels, colours):
    height, width = pixels.shape
    raw = b"".join(b"\0" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    plte = b"".join(bytes(colour) for colour in colours)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", plte)
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(data)


def text_mask(text):
    """Coverage of each pixel by the text, rows from the top, from KLayout's stroke font."""
    generator = klayout.db.TextGenerator.default_generator()
    region = generator.text(text, 0.001)
    box = region.bbox()
    step = max(1, generator.height() * 7 // 8 // TEXT_PX)
    columns = box.width() // step + 2
    rows = box.height() // step + 2
    pixel = klayout.db.Vector(step, step)
    areas = region.rasterize(klayout.db.Point(0, -step), pixel, pixel, columns, rows)
    return numpy.array(areas, dtype=float)[::-1] / (step * step)


def draw_text(pixels, text, left, top):
    mask = text_mask(text)
    rows, columns = mask.shape
    rows = min(rows, pixels.shape[0] - top)
    columns = min(columns, pixels.shape[1] - left)
    area = mask[:rows, :columns]
    target = pixels[top:top + rows, left:left + columns]
    ink = area > 0.05
    target[ink] = WHITE - numpy.round(area[ink].clip(0, 1) * (GREYS - 1)).astype(int)


def supply_volts(log):
    match = re.search(r"Supply voltage\s*:\s*(\S+) V", log.read_text())
    if not match:
        raise Failure("%s gives no supply voltage" % log)
    return float(match.group(1))


def read_drops(folder, net, supply):
    """Each instance's worst supply pin: (name, x, y, drop in V)."""
    path = folder / "ir" / ("%s.voltage.csv" % net)
    if not path.is_file():
        raise Failure("%s is missing: run the sign-off ir check on this level first" % path)
    worst = {}
    with open(path, newline="") as source:
        for row in csv.DictReader(source):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            name = row["Instance"].replace("\\", "")
            if name not in worst or drop > worst[name][3]:
                worst[name] = (name, float(row["X location"]), float(row["Y location"]), drop)
    if not worst:
        raise Failure("%s holds no pins" % path)
    return list(worst.values())


def die_from_def(path):
    """The die size from the DEF that the sign-off run wrote, for a run without placement figures."""
    units = None
    if path.is_file():
        with open(path) as source:
            for line in source:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and units:
                    x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                    return (x1 - x0, y1 - y0)
                if line.startswith("COMPONENTS"):
                    break
    raise Failure("no die size in the report or in %s; give --die" % path)


def read_masters(folder):
    path = folder / "power" / "instances.tsv"
    masters = {}
    if path.is_file():
        with open(path) as source:
            next(source)
            for line in source:
                fields = line.split("\t", 2)
                masters[fields[0].replace("\\", "")] = fields[1]
    return masters


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure("%s is missing" % path)
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise Failure("%s has no result of the ir check" % path)
    limit = None
    for item in check["items"]:
        if item.get("status") == "error":
            raise Failure("the ir check of %s stopped: %s" % (path, item.get("text")))
        match = re.search(r"at most ([0-9.]+)", item.get("text", ""))
        if match:
            limit = float(match.group(1))
    notes = " ".join(report.get("checks", {}).get("power", {}).get("notes", []))
    return report, limit, "estimate" in notes, time.gmtime(path.stat().st_mtime)


def bins(points, width_um, height_um, um_per_bin, zoom):
    """Worst drop in each bin, a bin without pins taking its worst neighbour's, and each
    bin drawn as zoom x zoom pixels."""
    columns = int(numpy.ceil(width_um / um_per_bin))
    rows = int(numpy.ceil(height_um / um_per_bin))
    grid = numpy.full((rows, columns), -1.0)
    xs = numpy.clip((numpy.array([p[1] for p in points]) / um_per_bin).astype(int), 0, columns - 1)
    ys = numpy.clip((numpy.array([p[2] for p in points]) / um_per_bin).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (rows - 1 - ys, xs), numpy.array([p[3] for p in points]))
    padded = numpy.pad(grid, 1, constant_values=-1.0)
    neighbours = numpy.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    grid = numpy.where(grid < 0, neighbours, grid)
    return numpy.kron(grid, numpy.ones((zoom, zoom)))


def physical_only(name, master):
    if master:
        return master.startswith(PHYSICAL_MASTERS)
    return name.startswith(PHYSICAL_NAMES)


def picture(level, drops, masters, extent, supply, scale_volts, limit, estimate, path):
    width_um, height_um = extent
    um_per_bin = max(BIN_UM, max(width_um, height_um) / PANEL_PX)
    zoom = max(1, int(PANEL_PX * um_per_bin / max(width_um, height_um)))
    um_per_pixel = um_per_bin / zoom
    panels = {net: bins(drops[net], width_um, height_um, um_per_bin, zoom) for net in NETS}
    rows, columns = panels["VDD"].shape
    top = MARGIN + 2 * (TEXT_PX + 6)
    width = MARGIN + len(NETS) * (columns + GAP) + BAR_WIDTH + 90
    height = top + rows + MARGIN + TEXT_PX + 8
    pixels = numpy.full((height, width), WHITE, dtype=int)

    title = "%s static drop at the workload power" % level.upper()
    if estimate:
        title += " (ESTIMATE)"
    draw_text(pixels, title, MARGIN, MARGIN)
    for index, net in enumerate(NETS):
        left = MARGIN + index * (columns + GAP)
        grid = panels[net]
        worst = max(point[3] for point in drops[net])
        draw_text(pixels, "%s  worst %.2f mV" % (net, 1e3 * worst), left, MARGIN + TEXT_PX + 6)
        shade = numpy.where(grid < 0, EMPTY,
                            numpy.clip(grid / scale_volts * (LEVELS - 1), 0, LEVELS - 1).round().astype(int))
        pixels[top:top + rows, left:left + columns] = shade

        # Blocks and memories stand in the analysis as one supply pin each.
        for name, x, y, drop in drops[net]:
            if not masters.get(name, "").startswith(BLOCK_MASTERS):
                continue
            column = min(int(x / um_per_pixel), columns - 1)
            row = rows - 1 - min(int(y / um_per_pixel), rows - 1)
            low_row, low_column = max(row - 3, 0), max(column - 3, 0)
            pixels[top + low_row:top + row + 4, left + low_column:left + column + 4] = BLACK
            level_index = int(round(min(drop / scale_volts, 1.0) * (LEVELS - 1)))
            pixels[top + low_row + 1:top + row + 3, left + low_column + 1:left + column + 3] = level_index

        pixels[top - 1, left - 1:left + columns + 1] = BLACK
        pixels[top + rows, left - 1:left + columns + 1] = BLACK
        pixels[top - 1:top + rows + 1, left - 1] = BLACK
        pixels[top - 1:top + rows + 1, left + columns] = BLACK

    bar_left = MARGIN + len(NETS) * (columns + GAP)
    for row in range(rows):
        pixels[top + row, bar_left:bar_left + BAR_WIDTH] = round((1 - row / (rows - 1)) * (LEVELS - 1))
    draw_text(pixels, "%.2f mV" % (1e3 * scale_volts), bar_left + BAR_WIDTH + 4, top)
    draw_text(pixels, "0", bar_left + BAR_WIDTH + 4, top + rows - TEXT_PX)
    if limit is not None:
        limit_volts = limit / 100 * supply
        if limit_volts <= scale_volts:
            row = top + int(round((1 - limit_volts / scale_volts) * (rows - 1)))
            pixels[row, bar_left - 3:bar_left + BAR_WIDTH + 3] = BLACK
            draw_text(pixels, "LIMIT %.1f%%" % limit, bar_left + BAR_WIDTH + 4, row - TEXT_PX // 2)
    draw_text(pixels, "BINS OF %.2f UM, GREY WHERE NO SUPPLY PIN, SQUARES ARE MACROS" % um_per_bin,
              MARGIN, top + rows + 6)
    write_png(path, pixels, palette())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="folder of the sign-off run")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um; by default from the run's placement figures")
    arguments = parser.parse_args()

    try:
        report, limit, estimate, when = read_report(arguments.signoff)
        figures = report.get("figures", {})
        extent = arguments.die
        if extent is None and "die_width_um" in figures:
            extent = (figures["die_width_um"], figures["die_height_um"])
        if extent is None:
            extent = die_from_def(arguments.signoff / "layout" / "final.def")
        masters = read_masters(arguments.signoff)
        if any(master.startswith(SRAM_MASTERS) for master in masters.values()):
            estimate = True
        supply = supply_volts(arguments.signoff / "ir" / "VDD.log")
        drops = {net: read_drops(arguments.signoff, net, supply) for net in NETS}
    except (Failure, OSError, ValueError, KeyError) as failure:
        print("ir_picture: FAIL, %s" % failure)
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    scale = max(max(point[3] for point in drops[net]) for net in NETS)
    png = arguments.out / ("%s_ir.png" % arguments.level)
    picture(arguments.level, drops, masters, extent, supply, scale, limit, estimate, png)

    run = "sign-off run in %s of %s" % (arguments.signoff, time.strftime("%Y-%m-%d %H:%M UTC", when))
    lines = ["Static drop of %s at the workload power, worst %d instances per net (fill, decap and tap "
             "cells left out)" % (arguments.level, arguments.worst),
             "From the %s (signoff %s)." % (run, report.get("version", "")),
             "Supply %.2f V%s." % (supply, ", limit %.2f%% per rail" % limit if limit is not None else "")]
    if estimate:
        lines.append("Estimate: the SRAM macros have no characterized power, so the power behind these figures "
                     "is an estimate.")
    lines.append("")
    lines.append("%-4s %-52s %-24s %9s %9s %8s %7s" % ("net", "instance", "cell", "x (um)", "y (um)", "mV", "%"))
    ranked = {}
    for net in NETS:
        ranked[net] = sorted((point for point in drops[net] if not physical_only(point[0], masters.get(point[0]))),
                             key=lambda point: point[3], reverse=True)[:arguments.worst]
        for name, x, y, drop in ranked[net]:
            lines.append("%-4s %-52s %-24s %9.2f %9.2f %8.2f %7.3f" % (
                net, name, masters.get(name, "?"), x, y, 1e3 * drop, 100 * drop / supply))
    (arguments.out / ("%s_ir_worst.txt" % arguments.level)).write_text("\n".join(lines) + "\n")

    for net in NETS:
        worst = ranked[net][0]
        print("ir_picture: %s %s worst %.2f mV (%.3f%%) at %s (%.2f, %.2f)" % (
            arguments.level, net, 1e3 * worst[3], 100 * worst[3] / supply, worst[0], worst[1], worst[2]))
    print("ir_picture: %s (%d bytes)%s" % (png, png.stat().st_size, ", marked as an estimate" if estimate else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
