"""Cell area growth from the floorplan to a later database, by cause.

Run with: openroad -no_init -exit -threads 1 -python scripts/area_growth.py --start 2_floorplan.odb --end 6_final.odb
"""

import argparse
import collections
import re

import odb

# Added cells by name
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|delaybuf)")),
    ("clock fanout splits", re.compile(r"^clkfan_")),
    ("hold repair", re.compile(r"^hold")),
    ("memory pin buffers", re.compile(r"^membuf_")),
    ("antenna diodes", re.compile(r"^ANTENNA")),
    ("setup and electrical repair", re.compile(r"^(fanout|rebuffer|split|wire|max_length|input|output|place|buffer)|clone")),
]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def reset_buffers(block, ports=("rst_n", "hresetn")):
    """Names of the buffers that fan the reset ports out, through any hold delay cell at the port."""
    found = set()
    nets = [block.findBTerm(port).getNet() for port in ports if block.findBTerm(port)]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                continue
            if inst.getName() in found:
                continue
            found.add(inst.getName())
            nets += [output.getNet() for output in inst.getITerms() if output.isOutputSignal() and output.getNet()]
    return found


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        found[inst.getName()] = (master.getName(), master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2)
    return found


def added_cause(name):
    # Clock buffers are named after their net, hierarchy included, and
    # repair buffers inside a module carry the module's path.
    for cause, pattern in ADDED[:2]:
        if pattern.search(name):
            return cause
    leaf = name.split("/")[-1]
    for cause, pattern in ADDED[2:]:
        if pattern.search(leaf):
            return cause
    return "other added cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--end", required=True)
    args = parser.parse_args()

    start = cells(load(args.start))
    end_block = load(args.end)
    end = cells(end_block)
    resets = reset_buffers(end_block)
    start_area = sum(area for _, area in start.values())
    end_area = sum(area for _, area in end.values())

    area = collections.Counter()
    count = collections.Counter()
    for name, (master, cell_area) in end.items():
        if name in start:
            old_master, old_area = start[name]
            if master == old_master:
                continue
            area["cells resized"] += cell_area - old_area
            count["cells resized"] += 1
            continue
        cause = "reset trees" if name in resets else added_cause(name)
        area[cause] += cell_area
        count[cause] += 1
    removed = [name for name in start if name not in end]
    area["cells removed"] = -sum(start[name][1] for name in removed)
    count["cells removed"] = len(removed)

    print("cell area at start %.0f um2, at end %.0f um2, growth %.0f um2 (%.1f%%)"
          % (start_area, end_area, end_area - start_area, 100.0 * (end_area - start_area) / start_area))
    print("%-30s %8s %12s %8s" % ("cause", "cells", "area um2", "share"))
    for cause, value in sorted(area.items(), key=lambda item: -item[1]):
        print("%-30s %8d %12.0f %7.1f%%" % (cause, count[cause], value, 100.0 * value / start_area))
    total = sum(area.values())
    if abs(total - (end_area - start_area)) > 1.0:
        raise SystemExit("AREA GROWTH: the causes add up to %.0f um2, not %.0f" % (total, end_area - start_area))


main()
