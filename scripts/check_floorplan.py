"""Holds the placed gavarnie_ec to its floorplan and scan targets.

Run with: openroad -no_init -exit -threads 1 -python scripts/check_floorplan.py --results DIR [--damage CASE]
"""

import argparse
import os
import json
import re
import sys

import odb

TARGET_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.5
# The outline fixed at the RTL freeze, in um
OUTLINE = (1611.36, 1288.98)
NORTH_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SOUTH_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_MASTERS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
EDGE_PREFIXES = [
    ("west", re.compile(r"^(clk|rst_n|rx_|tx_)")),
    ("east", re.compile(r"^(dec_|eq_)")),
    ("south", re.compile(r"^scan_")),
    ("north", re.compile(r"^h")),
]

misses = []


def miss(text):
    misses.append(text)
    print("MISS: " + text)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlap(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def keepout_of(block):
    die = block.getDieArea()
    side = die.dy() // 4
    return die.xMax() - side, die.yMin(), die.xMax(), die.yMin() + side


def area(box):
    return box.dx() * box.dy()


def utilization(block):
    core = block.getCoreArea()
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += size
        elif master.isCore() and not master.isFiller():
            cells += size
    x0, y0, x1, y1 = keepout_of(block)
    keepout = max(0, min(x1, core.xMax()) - max(x0, core.xMin())) * max(0, min(y1, core.yMax()) - max(y0, core.yMin()))
    return 100.0 * cells / (area(core) - macros - keepout)


def check_keepout(block):
    x0, y0, x1, y1 = keepout_of(block)
    name = "keep-out (%.1f, %.1f)-(%.1f, %.1f)" % tuple(microns(block, v) for v in (x0, y0, x1, y1))
    for inst in block.getInsts():
        if inst.isPlaced() and overlap(inst.getBBox(), x0, y0, x1, y1):
            miss("%s is placed in the %s" % (inst.getName(), name))
    for row in block.getRows():
        if overlap(row.getBBox(), x0, y0, x1, y1):
            miss("row %s reaches into the %s" % (row.getName(), name))
    hard = [b for b in block.getBlockages() if not b.isSoft()]
    if not any(b.getBBox().xMin() <= x0 and b.getBBox().yMax() >= y1 - (y1 - y0) // 8 for b in hard):
        miss("no hard placement blockage covers the %s" % name)
    for layer in BLOCKED_LAYERS:
        covered = any(o.getBBox().getTechLayer() is not None and o.getBBox().getTechLayer().getName() == layer
                      and o.getBBox().xMin() <= x0 and o.getBBox().yMax() >= y1 for o in block.getObstructions())
        if not covered:
            miss("no %s routing blockage covers the %s" % (layer, name))
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in BLOCKED_LAYERS and overlap(box, x0, y0, x1, y1):
                    miss("%s has a %s shape in the %s" % (net.getName(), layer.getName(), name))
                    break
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in BLOCKED_LAYERS and overlap(box, x0, y0, x1, y1):
                    miss("pin %s lies in the %s" % (bterm.getName(), name))


def check_routed_keepout(block):
    """Signal wires of a routed database on Metal1 to Metal4 in the keep-out."""
    x0, y0, x1, y1 = keepout_of(block)
    crossing = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
                here = (point[0], point[1])
                if last is not None and layer in BLOCKED_LAYERS:
                    lx, ly = min(last[0], here[0]), min(last[1], here[1])
                    ux, uy = max(last[0], here[0]), max(last[1], here[1])
                    if lx < x1 and x0 < ux and ly < y1 and y0 < uy:
                        miss("%s is routed on %s in the keep-out" % (net.getName(), layer))
                        crossing += 1
                        break
                last = here
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                layer = via.getTopLayer().getName()
    print("routed nets on Metal1 to Metal4 in the keep-out: %d" % crossing)


def pin_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_pins(block, macros):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if not bterm.getBPins():
            miss("pin %s is not placed" % name)
            continue
        expected = next((edge for edge, pattern in EDGE_PREFIXES if pattern.match(name)), None)
        edge = pin_edge(block, bterm)
        if expected is None:
            miss("pin %s has no edge by its prefix" % name)
        elif edge != expected:
            miss("pin %s is on the %s edge, not the %s" % (name, edge, expected))
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
        if layer not in SIGNAL_LAYERS:
            miss("pin %s is on %s, above the signal layers" % (name, layer))
    clock = block.findBTerm("clk")
    if clock and clock.getBPins():
        middle = (die.yMin() + die.yMax()) / 2
        if abs(clock.getBBox().yCenter() - middle) > die.dy() * 0.05:
            miss("clk is not in the middle of the west edge")
    between = {"north": macros.get("north"), "south": macros.get("south")}
    for edge, pair in between.items():
        if not pair or len(pair) != 2:
            continue
        left, right = sorted(pair, key=lambda inst: inst.getBBox().xMin())
        for bterm in block.getBTerms():
            if bterm.getBPins() and pin_edge(block, bterm) == edge:
                x = bterm.getBBox().xCenter()
                if not left.getBBox().xMax() < x < right.getBBox().xMin():
                    miss("pin %s is not between the %s memories" % (bterm.getName(), edge))


def check_macros(block):
    core = block.getCoreArea()
    found = {"north": [], "south": []}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        orient = inst.getOrient()
        if master == NORTH_MASTER:
            found["north"].append(inst)
            if orient != "R0":
                miss("%s is %s, not R0" % (inst.getName(), orient))
            if box.yMax() != core.yMax():
                miss("%s is not flush with the north core edge" % inst.getName())
            corner = core.xMin() if "preload" in inst.getName() else core.xMax()
            if corner not in (box.xMin(), box.xMax()):
                miss("%s is not in its northern corner" % inst.getName())
        elif master == SOUTH_MASTER:
            found["south"].append(inst)
            if orient != "MX":
                miss("%s is %s, not MX" % (inst.getName(), orient))
            if box.yMin() != core.yMin():
                miss("%s is not flush with the south core edge" % inst.getName())
            if "history" in inst.getName() and box.xMin() != core.xMin():
                miss("%s is not in the southwest corner" % inst.getName())
        else:
            miss("%s is an unexpected macro %s" % (inst.getName(), master))
        if inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED"):
            miss("%s is not fixed" % inst.getName())
    for edge, insts in found.items():
        if len(insts) != 2:
            miss("%d memories on the %s edge, not 2" % (len(insts), edge))
    return found


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net):
    for _ in range(64):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        following = inst.findITerm("CLK") or inst.findITerm("A")
        net = following.getNet() if following else None
    return ""


def loads(net):
    """Input pins that a net reaches, looking through buffers."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("sg13g2_buf"):
            output = inst.findITerm("X").getNet()
            if output is not None:
                found += loads(output)
        else:
            found.append(iterm)
    return found


def ports(net):
    """Ports that a net reaches, looking through buffers."""
    found = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isOutputSignal() and inst.getMaster().getName().startswith("sg13g2_buf"):
            output = inst.findITerm("X").getNet()
            if output is not None:
                found += ports(output)
    return found


def check_chains(block):
    chains = []
    for index in range(8):
        bterm = block.findBTerm("scan_in[%d]" % index)
        if bterm is None or bterm.getNet() is None:
            miss("scan_in[%d] is missing or drives nothing" % index)
            continue
        flops = []
        net = bterm.getNet()
        while net is not None and "scan_out[%d]" % index not in ports(net):
            following = [iterm.getInst() for iterm in loads(net)
                         if iterm.getMTerm().getName() == "SCD" and iterm.getInst().getMaster().getName() in SCAN_MASTERS]
            if len(following) != 1 or following[0] in flops:
                break
            flops.append(following[0])
            net = following[0].findITerm("Q").getNet()
        if net is None or "scan_out[%d]" % index not in ports(net):
            miss("scan chain %d does not reach scan_out[%d] (%d flops traced)" % (index, index, len(flops)))
            continue
        roots = {clock_root(flop.findITerm("CLK").getNet()) for flop in flops}
        expected = "hclk" if index == 7 else "clk"
        if roots != {expected}:
            miss("scan chain %d is clocked by %s, not %s alone" % (index, sorted(roots), expected))
        chains.append(len(flops))
        print("scan chain %d: %d flops on %s" % (index, len(flops), ",".join(sorted(roots))))
    if len(chains) != 8:
        miss("%d scan chains traced, not 8" % len(chains))
    core = chains[:7]
    if len(core) == 7 and max(core) - min(core) > max(2, 0.02 * max(core)):
        miss("clk chains are unbalanced: %d to %d flops" % (min(core), max(core)))
    total = sum(1 for inst in block.getInsts() if inst.getMaster().getName() in SCAN_MASTERS)
    if sum(chains) != total:
        miss("chains hold %d of %d scan flops" % (sum(chains), total))


def read_config(path):
    """The flow settings with the stage files that config.mk includes."""
    with open(path) as handle:
        text = handle.read()
    folder = os.path.dirname(os.path.abspath(path))
    for name in re.findall(r"^include \$\(PROJECT_DIR\)/flow/(\S+)", text, re.M):
        with open(os.path.join(folder, name)) as handle:
            text += "\n" + handle.read()
    return text


def check_layers(block, config):
    match = re.search(r"^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
    if not match or match.group(1) != "Metal5":
        miss("MAX_ROUTING_LAYER is %s, not Metal5" % (match.group(1) if match else "unset"))
    match = re.search(r"^export MIN_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
    if match and match.group(1) not in SIGNAL_LAYERS:
        miss("MIN_ROUTING_LAYER is %s" % match.group(1))
    supply_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None:
                    supply_layers.add(layer.getName())
    if "TopMetal2" in supply_layers:
        miss("the power grid uses TopMetal2")
    for name in ("Metal5", "TopMetal1"):
        if name not in supply_layers:
            miss("the power grid has no %s straps" % name)
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()} if bterm else set()
        if layers != {"TopMetal1"}:
            miss("supply pin %s is on %s, not TopMetal1" % (name, sorted(layers) or "nothing"))


def damage(block, path):
    """Applies a test case's edits, to show the check failing."""
    with open(path) as handle:
        edits = json.load(handle)
    for edit in edits:
        if edit["kind"] == "move_pin":
            bpin = block.findBTerm(edit["pin"]).getBPins()[0]
            box = bpin.getBoxes()[0]
            layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
            die = block.getDieArea()
            odb.dbBox.destroy(box)
            odb.dbBox.create(bpin, layer, die.xMax() - width, die.yCenter(), die.xMax(), die.yCenter() + height)
        elif edit["kind"] == "orient_macro":
            inst = next(i for i in block.getInsts() if i.getMaster().getName() == edit["master"])
            inst.setPlacementStatus("PLACED")
            inst.setOrient(edit["orient"])
        elif edit["kind"] == "cell_into_keepout":
            x0, y0, x1, y1 = keepout_of(block)
            inst = next(i for i in block.getInsts() if i.getMaster().isCore())
            inst.setLocation((x0 + x1) // 2, (y0 + y1) // 2)
        elif edit["kind"] == "wire_into_keepout":
            if not any(net.getWire() is not None for net in block.getNets()):
                continue
            x0, y0, x1, y1 = keepout_of(block)
            net = odb.dbNet_create(block, "damage_wire")
            wire = odb.dbWire_create(net)
            encoder = odb.dbWireEncoder()
            encoder.begin(wire)
            encoder.newPath(block.getTech().findLayer(edit["layer"]), "ROUTED")
            encoder.addPoint((x0 + x1) // 2, (y0 + y1) // 2)
            encoder.addPoint(x1, (y0 + y1) // 2)
            encoder.end()
        else:
            raise ValueError("unknown edit %s" % edit["kind"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="the flow's results folder")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--damage", help="a JSON list of edits from tests/cases")
    args = parser.parse_args()

    _, floorplan = load(args.results + "/2_floorplan.odb")
    figure = utilization(floorplan)
    print("utilization at floorplan: %.2f%% (target %.1f +/- %.1f)" % (figure, TARGET_UTILIZATION, UTILIZATION_TOLERANCE))
    if abs(figure - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        miss("utilization at floorplan is %.2f%%" % figure)

    _, placed = load(args.results + "/3_place.odb")
    if args.damage:
        damage(placed, args.damage)
    die = placed.getDieArea()
    print("die %.2f x %.2f um, ratio %.3f" % (microns(placed, die.dx()), microns(placed, die.dy()), die.dx() / die.dy()))
    if abs(die.dx() / die.dy() - 1.25) > 0.01:
        miss("die ratio is %.3f, not 1.25" % (die.dx() / die.dy()))
    if (round(microns(placed, die.dx()), 3), round(microns(placed, die.dy()), 3)) != OUTLINE:
        miss("die is not the fixed outline of %.2f x %.2f um" % OUTLINE)
    print("utilization after placement: %.2f%%" % utilization(placed))

    macros = check_macros(placed)
    check_keepout(placed)
    check_pins(placed, macros)
    check_chains(placed)
    check_layers(placed, read_config(args.config))

    for stage in ("6_final", "5_route"):
        path = "%s/%s.odb" % (args.results, stage)
        if os.path.exists(path):
            _, routed = load(path)
            if args.damage:
                damage(routed, args.damage)
            print("routed database: %s" % stage)
            check_keepout(routed)
            check_routed_keepout(routed)
            break

    if misses:
        print("FLOORPLAN CHECK FAIL: %d misses" % len(misses))
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


main()
