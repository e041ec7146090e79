"""Routed length of the lane-sum nets from the lanes to the adder tree of gavarnie_ec.

Run with: openroad -no_init -exit -threads 1 -python scripts/lane_nets.py [--odb DB] --report FILE [--damage CASE]
"""

import argparse
import heapq
import json
import os
import re
import sys

import odb

RESULTS = "build/flow/results/ihp-sg13g2/gavarnie_ec/base"
LANES = 16
SUM_BITS = 26
LANE_SUM = re.compile(r"^g_lane\[(\d+)\]\.u_lane/lane_sum\[(\d+)\]")
TREE = "u_tree/"
BUFFERS = re.compile(r"^sg13g2_(buf_|dlygate)")
LONG_UM = 100.0
RATIO_LIMIT = 1.5

misses = []


def miss(text):
    misses.append(text)
    print("MISS: " + text)


def plain(name):
    return name.replace("\\", "")


def center(iterm):
    box = iterm.getBBox()
    return box.xCenter(), box.yCenter()


def wire_graph(net):
    """Nodes (x, y, layer) of a net's routed wire and the wire length between them."""
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    junctions = {}
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            origin = junctions.get(decoder.getJunctionValue())
            previous = None if origin is None else (origin[0], origin[1], layer)
            if origin is not None:
                segments.append((origin, previous))
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            node = (point[0], point[1], layer)
            segments.append((previous or node, node))
            previous = node
            junctions[decoder.getJunctionId()] = node
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            layer = via.getTopLayer().getName() if layer == bottom else bottom
            node = (previous[0], previous[1], layer)
            segments.append((previous, node))
            previous = node
            junctions[decoder.getJunctionId()] = node

    # The router writes each branch as a path of its own that starts or ends on the
    # middle of another, so every segment is cut at the nodes that lie on it.
    nodes = {node for segment in segments for node in segment}
    graph = {node: [] for node in nodes}
    for first, second in segments:
        if first[2] != second[2]:
            graph[first].append((second, 0))
            graph[second].append((first, 0))
            continue
        axis = 1 if first[0] == second[0] else 0
        low, high = sorted((first[axis], second[axis]))
        stops = sorted((node for node in nodes if node[2] == first[2] and node[1 - axis] == first[1 - axis]
                        and low <= node[axis] <= high), key=lambda node: node[axis])
        for near, far in zip(stops, stops[1:]):
            graph[near].append((far, far[axis] - near[axis]))
            graph[far].append((near, far[axis] - near[axis]))

    # A route may also pass through the pin metal of another load on the net.
    for iterm in net.getITerms():
        inside = pin_nodes(graph, iterm)
        for first in inside:
            for second in inside:
                if first != second:
                    graph[first].append((second, abs(first[0] - second[0]) + abs(first[1] - second[1])))
    return graph


def pin_nodes(graph, iterm):
    """Wire nodes that lie on one of the pin's shapes, on its layer."""
    found = []
    for layer, rect in iterm.getGeometries():
        name = layer.getName()
        found += [node for node in graph if node[2] == name and rect.xMin() <= node[0] <= rect.xMax()
                  and rect.yMin() <= node[1] <= rect.yMax()]
    return found


def route_lengths(graph, sources):
    """Shortest wire length from the source nodes to every node of the graph."""
    lengths = {node: 0 for node in sources}
    queue = [(0, node) for node in sources]
    while queue:
        length, node = heapq.heappop(queue)
        if length > lengths[node]:
            continue
        for following, step in graph[node]:
            if length + step < lengths.get(following, length + step + 1):
                lengths[following] = length + step
                heapq.heappush(queue, (length + step, following))
    return lengths


class Routes:
    """Pin-to-pin routed lengths, in database units, one net at a time."""

    def __init__(self):
        self.graphs = {}

    def length(self, driver, load):
        net = driver.getNet()
        if net.getId() not in self.graphs:
            self.graphs[net.getId()] = wire_graph(net)
        graph = self.graphs[net.getId()]
        if graph is None:
            return None, "net %s has no routed wire" % plain(net.getName())
        sources = pin_nodes(graph, driver)
        targets = pin_nodes(graph, load)
        if not sources or not targets:
            pin = driver if not sources else load
            return None, "the wire of %s does not reach %s/%s" % (plain(net.getName()), plain(pin.getInst().getName()),
                                                                  pin.getMTerm().getName())
        lengths = route_lengths(graph, sources)
        reached = [lengths[node] for node in targets if node in lengths]
        if not reached:
            return None, "the wire of %s is open between %s and %s" % (plain(net.getName()),
                                                                       plain(driver.getInst().getName()),
                                                                       plain(load.getInst().getName()))
        return min(reached), None


def tree_loads(driver, through=()):
    """(tree input pin, buffers on the way) for each tree cell that a driver reaches through buffers."""
    found = []
    for iterm in driver.getNet().getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if BUFFERS.match(master) and inst not in through:
            output = next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                found += [(load, (iterm, output) + pins) for load, pins in tree_loads(output, through + (inst,))]
        elif plain(inst.getName()).startswith(TREE):
            found.append((iterm, ()))
    return found


def lane_flops(block):
    flops = {}
    for inst in block.getInsts():
        match = LANE_SUM.match(plain(inst.getName()))
        if match and inst.findITerm("Q") is not None:
            flops[(int(match.group(1)), int(match.group(2)))] = inst
    return flops


def detour(block, edit):
    """Reroutes one lane-sum net through a loop, to show the check failing."""
    driver = lane_flops(block)[(edit["lane"], edit["bit"])].findITerm("Q")
    net = driver.getNet()
    reach = int(edit["detour_um"] * block.getDbUnitsPerMicron())
    layer, rect = driver.getGeometries()[0]
    start = (rect.xCenter(), rect.yCenter())
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for load in net.getITerms():
        if load == driver:
            continue
        _, box = load.getGeometries()[0]
        end = (box.xCenter(), box.yCenter())
        points = [start, (start[0], start[1] + reach), (end[0], start[1] + reach), end]
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(*points[0])
        for before, point in zip(points, points[1:]):
            if point != before:
                encoder.addPoint(*point)
    encoder.end()
    print("damage: %s rerouted through a %.0f um loop" % (plain(net.getName()), edit["detour_um"]))


def damage(block, path):
    with open(path) as handle:
        edits = json.load(handle)
    for edit in edits:
        if edit["kind"] == "detour":
            detour(block, edit)
        else:
            raise ValueError("unknown edit %s" % edit["kind"])


def write_rst(path, database, rows, long_rows):
    worst = sorted(long_rows, key=lambda row: -row[7])[:10]
    lines = [
        ".. Generated by scripts/lane_nets.py from %s; do not edit." % os.path.basename(database),
        "",
        "The lane sums make %d connections to the tree, %d of them routed over %.0f um. The worst ratio of"
        % (len(rows), len(long_rows), LONG_UM),
        "routed length to pin-to-pin Manhattan distance among those is %.2f, against the limit of %.1f."
        % (max((row[7] for row in long_rows), default=0.0), RATIO_LIMIT),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 6 6 22 26 14 14 10",
        "",
        "   * - Lane",
        "     - Bit",
        "     - Net",
        "     - Tree pin",
        "     - Routed (um)",
        "     - Distance (um)",
        "     - Ratio",
    ]
    for lane, bit, net, pin, buffers, distance, routed, ratio, failed in worst:
        lines += ["   * - %d" % lane, "     - %d" % bit, "     - ``%s``" % net, "     - ``%s``" % pin, "     - %.1f" % routed,
                  "     - %.1f" % distance, "     - %.2f" % ratio]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="a routed database, default the flow's 6_final.odb, else 5_route.odb")
    parser.add_argument("--report", required=True, help="the table of lane-to-tree connections")
    parser.add_argument("--damage", help="a JSON list of edits from tests/cases")
    parser.add_argument("--rst", help="a summary and the ten worst connections over 100 um, for the integration notes")
    args = parser.parse_args()

    path = args.odb
    if path is None:
        path = next((RESULTS + "/" + name for name in ("6_final.odb", "5_route.odb")
                     if os.path.exists(RESULTS + "/" + name)), None)
    if path is None or not os.path.exists(path):
        print("LANE NETS FAIL: no routed database (%s)" % (path or RESULTS + "/6_final.odb or 5_route.odb"))
        sys.exit(1)
    print("database: %s" % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if args.damage:
        damage(block, args.damage)
    dbu = block.getDbUnitsPerMicron()

    # Lane-sum flip-flops
    flops = lane_flops(block)
    if len(flops) != LANES * SUM_BITS:
        miss("%d lane-sum flip-flops, not %d" % (len(flops), LANES * SUM_BITS))

    # Routed and direct length of every connection
    routes = Routes()
    rows = []
    connections = 0
    buffered = 0
    for (lane, bit), inst in sorted(flops.items()):
        driver = inst.findITerm("Q")
        loads = tree_loads(driver) if driver.getNet() is not None else []
        if not loads:
            miss("lane %d bit %d reaches no tree cell" % (lane, bit))
            continue
        for load, buffers in loads:
            connections += 1
            buffered += 1 if buffers else 0
            routed = 0
            problem = None
            for start, end in zip((driver,) + buffers[1::2], buffers[0::2] + (load,)):
                length, problem = routes.length(start, end)
                if problem:
                    break
                routed += length
            if problem:
                miss("lane %d bit %d: %s" % (lane, bit, problem))
                continue
            (x0, y0), (x1, y1) = center(driver), center(load)
            distance = (abs(x1 - x0) + abs(y1 - y0)) / dbu
            routed /= dbu
            ratio = routed / distance if distance else float("inf")
            failed = routed > LONG_UM and ratio > RATIO_LIMIT
            rows.append((lane, bit, plain(driver.getNet().getName()), "%s/%s" % (plain(load.getInst().getName()),
                         load.getMTerm().getName()), len(buffers) // 2, distance, routed, ratio, failed))

    with open(args.report, "w") as handle:
        handle.write("# %s\n" % path)
        handle.write("lane\tbit\tnet\ttree_pin\tbuffers\tdistance_um\trouted_um\tratio\tresult\n")
        for lane, bit, net, pin, buffers, distance, routed, ratio, failed in rows:
            handle.write("%d\t%d\t%s\t%s\t%d\t%.2f\t%.2f\t%.3f\t%s\n" % (lane, bit, net, pin, buffers, distance,
                                                                       routed, ratio, "FAIL" if failed else "ok"))

    # Summary
    long_rows = [row for row in rows if row[6] > LONG_UM]
    print("lane-sum flip-flops: %d, connections to the tree: %d (%d through buffers), measured: %d"
          % (len(flops), connections, buffered, len(rows)))
    print("connections over %.0f um routed: %d" % (LONG_UM, len(long_rows)))
    if rows:
        worst = max(rows, key=lambda row: row[7])
        print("worst ratio: %.2f (lane %d bit %d to %s, %.1f um routed, %.1f um apart)"
              % (worst[7], worst[0], worst[1], worst[3], worst[6], worst[5]))
    if long_rows:
        worst = max(long_rows, key=lambda row: row[7])
        print("worst ratio over %.0f um: %.2f (lane %d bit %d to %s)" % (LONG_UM, worst[7], worst[0], worst[1],
                                                                       worst[3]))
        print("longest: %.1f um" % max(row[6] for row in rows))
    for lane, bit, net, pin, buffers, distance, routed, ratio, failed in rows:
        if failed:
            miss("lane %d bit %d to %s: %.1f um routed, %.1f um apart, ratio %.2f"
                 % (lane, bit, pin, routed, distance, ratio))
    if not rows:
        miss("no lane-to-tree connection measured")
    print("table: %s" % args.report)
    if args.rst:
        write_rst(args.rst, path, rows, long_rows)

    if misses:
        print("LANE NETS FAIL: %d misses" % len(misses))
        sys.exit(1)
    print("LANE NETS PASS")


main()
