"""Placement picture of gavarnie_ec coloured by design unit, with where each unit landed.

Run with: openroad -no_init -exit -threads 1 -python scripts/unit_map.py --odb DB --png FILE [--table FILE]
"""

import argparse
import colorsys
import math
import os
import re
import struct
import sys
import zlib

import odb

WIDTH = 1600
MARGIN = 20
TITLE_HEIGHT = 40
LEGEND_ROWS = 8
ROW_PITCH = 22

LANES = 16
FEEDBACK = range(12, 16)
LANE = re.compile(r"^g_lane\[(\d+)\]\.u_lane/")
UPDATE = re.compile(r"^g_update\[\d+\]")
# Clock buffers carry their net's name, hierarchy and all, so they are matched before the units.
FLOW = re.compile(r"^((fanout|rebuffer|split|hold|input|output|wire|load_slew|max_length|max_cap|place|gain|clkload)\d+$"
                  r"|(clkbuf|delaybuf)_|scan_(in|out)_buffer_\d+$)")
MODULES = {
    "u_tree": "tree",
    "u_slicer": "slicer",
    "u_history": "history",
    "u_delay": "delay",
    "u_sequencer": "sequencer",
    "u_tap_port": "tap_port",
    "u_ahb": "ahb",
    "u_preload": "preload",
    "u_snapshot": "snapshot",
}

# Unit colours
COLOURS = {}
for lane in range(12):
    red, green, blue = colorsys.hsv_to_rgb(lane / 12.0, 0.45, 0.97)
    COLOURS["lane%d" % lane] = (int(255 * red), int(255 * green), int(255 * blue))
COLOURS.update({
    "lane12": (220, 0, 0),
    "lane13": (0, 50, 230),
    "lane14": (0, 150, 0),
    "lane15": (255, 120, 0),
    "tree": (120, 0, 170),
    "slicer": (0, 0, 0),
    "history": (140, 85, 30),
    "delay": (0, 140, 140),
    "sequencer": (190, 170, 0),
    "tap_port": (240, 0, 220),
    "ahb": (85, 95, 0),
    "preload": (0, 80, 110),
    "snapshot": (150, 50, 90),
    "update": (0, 200, 240),
    "top": (110, 110, 170),
    "flow": (200, 200, 200),
})
LABELS = {
    "lane12": "LANE 12 FB NEAREST",
    "lane13": "LANE 13 FB",
    "lane14": "LANE 14 FB",
    "lane15": "LANE 15 FB",
    "delay": "DELAY/ERROR",
    "tap_port": "TAP PORT",
    "update": "UPDATE REGS",
    "top": "OTHER TOP LOGIC",
    "flow": "FLOW BUFFERS",
}
UNITS = ["lane%d" % lane for lane in range(LANES)] + [
    "tree", "slicer", "history", "delay", "sequencer", "tap_port", "ahb", "preload", "snapshot", "update", "top", "flow"]
# Small units are painted last so the big lanes and the buffers do not hide them.
PAINT_ORDER = ["flow", "top", "update"] + ["lane%d" % lane for lane in range(LANES)] + [
    "history", "delay", "preload", "snapshot", "ahb", "tap_port", "sequencer", "tree", "slicer"]

# 5x7 font, one row of five bits per entry, top row first
FONT = {
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
    "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04),
    "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    " ": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00),
    "+": (0x00, 0x04, 0x04, 0x1F, 0x04, 0x04, 0x00),
    "=": (0x00, 0x00, 0x1F, 0x00, 0x1F, 0x00, 0x00),
    "/": (0x01, 0x01, 0x02, 0x04, 0x08, 0x10, 0x10),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    ":": (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00),
    "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F),
    "[": (0x0E, 0x08, 0x08, 0x08, 0x08, 0x08, 0x0E),
    "]": (0x0E, 0x02, 0x02, 0x02, 0x02, 0x02, 0x0E),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "?": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x00, 0x04),
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        y0, y1 = max(0, y0), min(self.height, y1)
        if x0 >= x1 or y0 >= y1:
            return
        row = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(row)] = row

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def hatch(self, x0, y0, x1, y1, colour, pitch):
        for y in range(max(0, y0), min(self.height, y1)):
            for x in range(max(0, x0), min(self.width, x1)):
                if (x + y) % pitch == 0:
                    self.fill(x, y, x + 1, y + 1, colour)

    def text(self, x, y, string, colour, scale=2):
        for character in string.upper():
            rows = FONT.get(character, FONT["?"])
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def label(self, x, y, string, scale=2):
        """Black text on a white box, centred on (x, y)."""
        width = len(string) * 6 * scale - scale
        height = 7 * scale
        left, top = x - width // 2, y - height // 2
        self.fill(left - 3, top - 3, left + width + 3, top + height + 3, (255, 255, 255))
        self.frame(left - 3, top - 3, left + width + 3, top + height + 3, (0, 0, 0))
        self.text(left, top, string, (0, 0, 0), scale)

    def save(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            for kind, data in ((b"IHDR", header), (b"IDAT", zlib.compress(raw, 6)), (b"IEND", b"")):
                handle.write(struct.pack(">I", len(data)) + kind + data)
                handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def unit_of(name, master):
    if FLOW.match(name) or ("/" not in name and master.getName().startswith("sg13g2_tie")):
        return "flow"
    match = LANE.match(name)
    if match:
        return "lane" + match.group(1)
    if UPDATE.match(name):
        return "update"
    if "/" in name:
        return MODULES.get(name.split("/")[0], "top")
    return "top"


def prefix_of(name):
    head = name.split("/")[0] if "/" in name else name.split("$")[0]
    return re.sub(r"\d+", "N", head)


def skipped(master):
    return master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")


def statistics(cells, microns):
    count = len(cells)
    x = sum(cell[0] for cell in cells) / count
    y = sum(cell[1] for cell in cells) / count
    distances = sorted(math.hypot(cell[0] - x, cell[1] - y) for cell in cells)
    radius = distances[max(0, math.ceil(0.8 * count) - 1)]
    area = sum(cell[2] for cell in cells)
    return {"cells": count, "area": area / microns ** 2, "x": x / microns, "y": y / microns, "r80": radius / microns}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="a placed database")
    parser.add_argument("--png", required=True, help="the picture to write")
    parser.add_argument("--table", help="the unit table as TSV")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print("UNIT MAP FAIL: no database %s" % args.odb)
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print("UNIT MAP FAIL: %s holds no block" % args.odb)
        sys.exit(1)
    microns = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    print("database: %s" % args.odb)
    print("die %.2f x %.2f um" % (die.dx() / microns, die.dy() / microns))

    # Sort instances into units
    members = {unit: [] for unit in UNITS}
    boxes = {unit: [] for unit in UNITS}
    macros = []
    prefixes = {}
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        if master.isBlock():
            macros.append((name, inst.getBBox()))
            continue
        if skipped(master):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        prefix = prefix_of(name)
        prefixes[prefix] = prefixes.get(prefix, 0) + 1
        unit = unit_of(name, master)
        box = inst.getBBox()
        members[unit].append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2,
                              master.getWidth() * master.getHeight()))
        boxes[unit].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    print("\nprefixes (indices as N):")
    for prefix, count in sorted(prefixes.items(), key=lambda item: (-item[1], item[0])):
        print("  %6d  %s" % (count, prefix))
    if unplaced:
        print("  %6d  not placed, left out" % unplaced)

    if not any(members["lane%d" % lane] for lane in range(LANES)):
        print("UNIT MAP FAIL: no placed instance matches g_lane[N].u_lane/")
        sys.exit(1)

    # Unit table
    units = [unit for unit in UNITS if members[unit]]
    stats = {unit: statistics(members[unit], microns) for unit in units}

    def gap(unit, other):
        if unit not in stats or other not in stats:
            return "-"
        return "%.1f" % math.hypot(stats[unit]["x"] - stats[other]["x"], stats[unit]["y"] - stats[other]["y"])

    print("\n%-10s %7s %10s %8s %8s %8s" % ("unit", "cells", "area_um2", "x_um", "y_um", "r80_um"))
    for unit in units:
        entry = stats[unit]
        print("%-10s %7d %10.1f %8.1f %8.1f %8.1f" % (unit, entry["cells"], entry["area"], entry["x"], entry["y"], entry["r80"]))
    print("%-10s %7d" % ("total", sum(stats[unit]["cells"] for unit in units)))

    print("\n%-10s %12s %14s" % ("feedback", "to_tree_um", "to_slicer_um"))
    for lane in FEEDBACK:
        unit = "lane%d" % lane
        print("%-10s %12s %14s" % (unit, gap(unit, "tree"), gap(unit, "slicer")))

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("unit\tcells\tarea_um2\tx_um\ty_um\tr80_um\tto_tree_um\tto_slicer_um\n")
            for unit in units:
                entry = stats[unit]
                handle.write("%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\n" % (
                    unit, entry["cells"], entry["area"], entry["x"], entry["y"], entry["r80"],
                    gap(unit, "tree"), gap(unit, "slicer")))

    # Canvas and die transform
    scale = (WIDTH - 2 * MARGIN) / die.dx()
    die_height = int(round(die.dy() * scale))
    legend_top = TITLE_HEIGHT + die_height + MARGIN
    canvas = Canvas(WIDTH, legend_top + LEGEND_ROWS * ROW_PITCH + MARGIN)

    def pixel_box(x0, y0, x1, y1):
        left = MARGIN + int((x0 - die.xMin()) * scale)
        right = max(left + 1, MARGIN + int((x1 - die.xMin()) * scale))
        top = TITLE_HEIGHT + int((die.yMax() - y1) * scale)
        bottom = max(top + 1, TITLE_HEIGHT + int((die.yMax() - y0) * scale))
        return left, top, right, bottom

    def pixel_point(x, y):
        return MARGIN + int((x - die.xMin()) * scale), TITLE_HEIGHT + int((die.yMax() - y) * scale)

    canvas.text(MARGIN, 12, "GAVARNIE_EC BY UNIT  %s  %.1f X %.1f UM" % (args.odb, die.dx() / microns, die.dy() / microns),
                (0, 0, 0))

    # Cells
    for unit in PAINT_ORDER:
        for box in boxes[unit]:
            canvas.fill(*pixel_box(*box), COLOURS[unit])

    # Keep-out: a hard blockage that holds no macro
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if blockage.isSoft() or any(box.xMin() <= macro.xMin() and box.xMax() >= macro.xMax()
                                    and box.yMin() <= macro.yMin() and box.yMax() >= macro.yMax()
                                    for _, macro in macros):
            continue
        left, top, right, bottom = pixel_box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        canvas.hatch(left, top, right, bottom, (90, 90, 90), 10)
        canvas.frame(left, top, right, bottom, (40, 40, 40), 2)
        canvas.label((left + right) // 2, (top + bottom) // 2, "KEEP-OUT", 2)

    # Macros
    for name, box in macros:
        left, top, right, bottom = pixel_box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        canvas.fill(left, top, right, bottom, (235, 235, 235))
        canvas.frame(left, top, right, bottom, (40, 40, 40), 3)
        unit = MODULES.get(name.split("/")[0], name.split("/")[0])
        text = unit.replace("_", " ")
        canvas.text((left + right) // 2 - (len(text) * 24 - 4) // 2, (top + bottom) // 2 - 14, text, (40, 40, 40), 4)

    canvas.frame(*pixel_box(die.xMin(), die.yMin(), die.xMax(), die.yMax()), (0, 0, 0), 2)

    # Centroid tags of the lanes, tree and slicer
    for unit in units:
        if unit.startswith("lane") or unit in ("tree", "slicer"):
            x, y = pixel_point(stats[unit]["x"] * microns, stats[unit]["y"] * microns)
            canvas.label(x, y, unit[4:] if unit.startswith("lane") else unit.upper(), 2)

    # Legend
    columns = (len(units) + LEGEND_ROWS - 1) // LEGEND_ROWS
    pitch = (WIDTH - 2 * MARGIN) // columns
    for index, unit in enumerate(units):
        x = MARGIN + (index // LEGEND_ROWS) * pitch
        y = legend_top + (index % LEGEND_ROWS) * ROW_PITCH
        canvas.fill(x, y, x + 16, y + 16, COLOURS[unit])
        canvas.frame(x, y, x + 16, y + 16, (0, 0, 0))
        canvas.text(x + 24, y + 1, LABELS.get(unit, unit.replace("lane", "lane ").replace("_", " ")), (0, 0, 0))

    canvas.save(args.png)
    print("\npicture: %s (%d x %d px)" % (args.png, canvas.width, canvas.height))


main()
