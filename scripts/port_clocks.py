"""Clock insertion delay and skew at the registers on the port paths of gavarnie_ec.

Run from the project's root: openroad -no_init -exit -threads 1 -python scripts/port_clocks.py --odb DB
"""

import argparse
import json
import os
import re
import statistics
import sys

import odb
from openroad import Design, Tech

LIBERTY = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
]
SDC = "constraints/gavarnie_ec.sdc"
RC_SETTINGS = "$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl"
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp_")

# Port groups: name, input pattern, output pattern
GROUPS = [
    ("rx/tx", r"^(rx|tx)_", None),
    ("dec", r"^dec_", None),
    ("eq", None, r"^eq_"),
    ("ahb in", r"^h(?!clk$|resetn$)", None),
    ("ahb out", None, r"^h"),
    ("scan", r"^scan_in\[", r"^scan_out\["),
]

# The reset ports reach every register of their clock, so their row is the whole tree's
# spread. It is printed for the record and not held to the bound.
RESETS = ("reset", r"^(rst_n|hresetn)$", None)

# Early and late rise arrival at every register clock pin, in seconds
ARRIVALS_TCL = r"""
sta::worst_slack_cmd max
set lines {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} continue
  foreach clock [get_property $pin clocks] {
    lappend lines "[get_full_name $pin] [get_name $clock] [$early arrival] [$late arrival]"
  }
}
join $lines "\n"
"""


def plain(name):
    return name.replace("\\", "")


def is_register(design, master):
    return master.isBlock() or design.isSequential(master)


def registers_at(design, bterm, forward):
    """Register pins next to a port: those that an input reaches before any other register (forward),
    or those whose output reaches an output port without another register (backward)."""
    found = set()
    seen = set()
    nets = [bterm.getNet()]
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if (iterm.isInputSignal() if forward else iterm.isOutputSignal()) is False:
                continue
            master = iterm.getInst().getMaster()
            if is_register(design, master):
                found.add(iterm)
            elif not CLOCK_GATES.match(master.getName()):
                nets += [pin.getNet() for pin in iterm.getInst().getITerms()
                         if (pin.isOutputSignal() if forward else pin.isInputSignal())]
    return found


def clock_pin(arrivals, iterm):
    """The clock pin that times a register pin. A two-port memory has one clock for each port."""
    inst = plain(iterm.getInst().getName())
    pins = arrivals.get(inst, {})
    if len(pins) > 1:
        port = iterm.getMTerm().getName().split("_")[0] + "_"
        pins = {pin: value for pin, value in pins.items() if pin.startswith(port)}
    if len(pins) != 1:
        return None
    return next(iter(pins.items()))


def delay_clock(design, block, edit):
    """Puts a chain of delay cells in front of the clock pin of a register that a port reaches."""
    bterm = block.findBTerm(edit["port"])
    flops = sorted((iterm.getInst() for iterm in registers_at(design, bterm, True)
                    if not iterm.getInst().getMaster().isBlock()), key=lambda inst: inst.getName())
    inst = flops[0]
    master = design.getDb().findMaster(edit["master"])
    clock = inst.findITerm("CLK")
    net = clock.getNet()
    clock.disconnect()
    x, y = inst.getLocation()
    for index in range(edit["count"]):
        cell = odb.dbInst.create(block, master, "damage_delay_%d" % index)
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")
        cell.findITerm("A").connect(net)
        net = odb.dbNet.create(block, "damage_clock_%d" % index)
        cell.findITerm("X").connect(net)
    clock.connect(net)
    print("damage: %d %s cells ahead of %s/CLK" % (edit["count"], edit["master"], plain(inst.getName())))


def damage(design, block, path):
    """Applies a test case's edits, to show the check failing."""
    with open(path) as handle:
        edits = json.load(handle)
    for edit in edits:
        if edit["kind"] == "delay_clock":
            delay_clock(design, block, edit)
        else:
            raise ValueError("unknown edit %s" % edit["kind"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="a database with a built clock tree (4_cts.odb or later)")
    parser.add_argument("--spef", help="parasitics to read instead of the placement estimate")
    parser.add_argument("--bound-ps", type=float,
                        help="largest skew of a group, default the smaller of 2%% of its clock's period and 300 ps")
    parser.add_argument("--damage", help="a JSON list of edits from tests/cases")
    args = parser.parse_args()

    tech = Tech()
    for path in LIBERTY:
        tech.readLiberty(os.path.expandvars(path))
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if args.damage:
        damage(design, block, args.damage)

    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString("read_sdc %s" % SDC)
    design.evalTclString("set_propagated_clock [all_clocks]")
    design.evalTclString("source %s" % os.path.expandvars(RC_SETTINGS))
    if args.spef:
        design.evalTclString("read_spef %s" % args.spef)
    else:
        design.evalTclString("estimate_parasitics -placement")

    # Register clock arrivals
    arrivals = {}
    for line in design.evalTclString(ARRIVALS_TCL).splitlines():
        pin, clock, early, late = line.split()
        inst, name = pin.rsplit("/", 1)
        arrivals.setdefault(inst, {})[name] = (clock, 1e12 * (float(early) + float(late)) / 2)
    if not arrivals:
        print("PORT CLOCKS FAIL: no register has a clock arrival")
        sys.exit(1)

    # Means of every flip-flop of each clock
    periods = {}
    means = {}
    by_clock = {}
    macros = {plain(inst.getName()) for inst in block.getInsts() if inst.getMaster().isBlock()}
    for inst, pins in arrivals.items():
        if inst in macros:
            continue
        for clock, latency in pins.values():
            by_clock.setdefault(clock, []).append(latency)
    for clock, values in by_clock.items():
        means[clock] = statistics.mean(values)
        periods[clock] = 1000 * float(design.evalTclString("get_property [get_clocks %s] period" % clock))

    # Registers on each group's paths
    rows = []
    failures = []
    unused = []
    for name, inputs, outputs in GROUPS + [RESETS]:
        latencies = {}
        ports = {}
        for bterm in block.getBTerms():
            if inputs and bterm.getIoType() == "INPUT" and re.match(inputs, bterm.getName()):
                pins = registers_at(design, bterm, True)
            elif outputs and bterm.getIoType() == "OUTPUT" and re.match(outputs, bterm.getName()):
                pins = registers_at(design, bterm, False)
            else:
                continue
            if not pins:
                unused.append(bterm.getName())
            for iterm in pins:
                found = clock_pin(arrivals, iterm)
                if found is None:
                    failures.append("%s: %s/%s has no clock arrival" % (name, plain(iterm.getInst().getName()),
                                                                       iterm.getMTerm().getName()))
                    continue
                pin, (clock, latency) = found
                latencies.setdefault(clock, {})[plain(iterm.getInst().getName()) + "/" + pin] = latency
                ports.setdefault(clock, set()).add(bterm.getName())
        if not latencies:
            failures.append("%s: no register found on its ports' paths" % name)
            continue
        for clock, values in sorted(latencies.items()):
            low = min(values.values())
            high = max(values.values())
            offset = max(abs(value - means[clock]) for value in values.values())
            bound = args.bound_ps if args.bound_ps is not None else min(0.02 * periods[clock], 300.0)
            verdict = "ok" if high - low <= bound and offset <= bound else "FAIL"
            if name == RESETS[0]:
                verdict = "-"
            rows.append((name, clock, len(ports[clock]), len(values), low, statistics.mean(values.values()), high,
                         high - low, means[clock], offset, bound, verdict))
            if verdict == "FAIL":
                latest = max(values, key=values.get)
                earliest = min(values, key=values.get)
                failures.append("%s on %s: skew %.0f ps, %.0f ps from the clock's mean, bound %.0f ps "
                                "(earliest %s %.0f ps, latest %s %.0f ps)"
                                % (name, clock, high - low, offset, bound, earliest, values[earliest],
                                   latest, values[latest]))

    # Table
    print("Clock insertion delay at the slow corner, midway between early and late arrival (ps)")
    header = ("group", "clock", "ports", "registers", "min", "mean", "max", "skew", "clock mean",
              "from mean", "bound", "result")
    print("%-8s %-5s %5s %9s %7s %7s %7s %6s %10s %9s %6s %6s" % header)
    for row in rows:
        print("%-8s %-5s %5d %9d %7.0f %7.0f %7.0f %6.0f %10.0f %9.0f %6.0f %6s" % row)
    for clock in sorted(means):
        values = by_clock[clock]
        print("%s: %d flip-flops, insertion delay %.0f to %.0f ps, mean %.0f ps, period %.0f ps"
              % (clock, len(values), min(values), max(values), means[clock], periods[clock]))

    if unused:
        print("note: no register on the paths of %s" % " ".join(unused))
    for text in failures:
        print("MISS: " + text)
    if failures:
        print("PORT CLOCKS FAIL: %d misses" % len(failures))
        sys.exit(1)
    print("PORT CLOCKS PASS")


main()
