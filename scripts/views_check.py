"""Reads back the hand-off views of gavarnie_ec with the tools the chip is built with.

Run with: python3 scripts/views_check.py [--views DIR] [--results DIR] [--damage lef_pin|spef_unit]
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
RESULTS = "build/flow/results/ihp-sg13g2/gavarnie_ec/base"
PLATFORM_DIR = "/opt/orfs/flow/platforms/ihp-sg13g2"
CORNERS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
MODES = {"func": 0, "shift": 1}
CLOCKS = ["clk", "hclk"]
JOBS = 3
# Worst slack read back from the netlist, SPEF and SDC against the report from the database
SLACK_TOLERANCE_NS = 0.005
# Liberty model against the flat block's own port timing. The output tables
# leave out the delay of the wire from the output buffer to the port, a few
# picoseconds here.
MODEL_TOLERANCE_NS = 0.010

lines = []
failures = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def result(passed, text):
    say(("PASS: " if passed else "FAIL: ") + text)
    if not passed:
        failures.append(text)


def run(command, log, env=None):
    """Runs one tool and keeps its log; a tool that can't start gives exit None."""
    try:
        process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 env=env, check=False)
        output, code = process.stdout, process.returncode
    except OSError as error:
        output, code = str(error), None
    with open(log, "w") as handle:
        handle.write(output)
    return output, code


def run_tool(name, command, log, done):
    """A read-back script whose PASS, FAIL, MISS and NOTE lines are passed on."""
    output, code = run(command, log)
    for line in output.splitlines():
        if line.startswith("FAIL: "):
            result(False, "%s: %s" % (name, line[6:]))
        elif line.startswith("PASS: "):
            result(True, "%s: %s" % (name, line[6:]))
        elif line.startswith(("MISS: ", "NOTE: ")):
            say("  %s: %s" % (name, line))
    if code != 0 or done not in output:
        result(False, "%s did not finish (exit %s), see %s" % (name, code, log))


# Damaged copies

def damaged_views(views, kind):
    """A copy of the views folder, by links, with one view damaged."""
    target = os.path.join(views, "damage_" + kind)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for name in os.listdir(views):
        source = os.path.join(views, name)
        if os.path.isfile(source) and not name.startswith("views_check"):
            os.symlink(source, os.path.join(target, name))
    if kind == "lef_pin":
        path = os.path.join(target, "gavarnie_ec.lef")
        text = open(path).read()
        os.remove(path)
        text, count = re.subn(r"\n  PIN eq_valid\n.*?\n  END eq_valid", "", text, flags=re.S)
        if count != 1:
            raise ValueError("no pin eq_valid in the LEF to remove")
        open(path, "w").write(text)
        say("damage: LEF without pin eq_valid")
    elif kind == "spef_unit":
        path = os.path.join(target, "gavarnie_ec_slow.spef")
        os.remove(path)
        with open(os.path.join(views, "gavarnie_ec_slow.spef")) as source, open(path, "w") as copy:
            for line in source:
                copy.write("*C_UNIT 1 PF\n" if line.startswith("*C_UNIT") else line)
        say("damage: slow SPEF with the nominal capacitance unit")
    return target


# SPEF and SDC

def check_spef(views):
    for corner, scale in CORNERS.items():
        path = os.path.join(views, "gavarnie_ec_%s.spef" % corner)
        unit = None
        if os.path.exists(path):
            with open(path) as handle:
                for number, line in enumerate(handle):
                    match = re.match(r"\*C_UNIT\s+(\S+)\s+PF", line)
                    if match or number > 50:
                        unit = float(match.group(1)) if match else None
                        break
        result(unit is not None and abs(unit - scale) < 1e-9,
               "SPEF %s: capacitance unit %s pF, expected %g" % (corner, unit, scale))


def check_sdc(views):
    for mode, scan_enable in MODES.items():
        path = os.path.join(views, "gavarnie_ec_%s.sdc" % mode)
        text = open(path).read() if os.path.exists(path) else ""
        case = re.findall(r"^set_case_analysis (\S+) \[get_ports \{scan_en\}\]", text, re.M)
        result(case == [str(scan_enable)], "SDC %s: scan_en held at %s" % (mode, " ".join(case) or "nothing"))
        result(text != "" and "set_driving_cell" not in text, "SDC %s: no port drivers" % mode)


# Timing read-back

def reported_slack(views, mode, corner, side):
    path = os.path.join(views, "timing_%s_%s_%s.rpt" % (mode, corner, side))
    if not os.path.exists(path):
        return None
    match = re.search(r"^worst slack %s (\S+)" % {"setup": "max", "hold": "min"}[side], open(path).read(), re.M)
    return float(match.group(1)) if match else None


def sta_session(views, mode, corner):
    env = dict(os.environ, VIEWS=views, CORNER=corner, MODE=mode)
    env.setdefault("PLATFORM_DIR", PLATFORM_DIR)
    log = os.path.join(views, "views_check_sta_%s_%s.log" % (mode, corner))
    output, code = run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, "views_sta.tcl")], log, env)
    found = {"slack": {}, "port": {}, "design_port": {}, "model_pin": {}, "unannotated_loaded": []}
    for line in output.splitlines():
        words = line.split()
        if len(words) < 3 or words[0] != "VIEWS":
            continue
        if words[1] == "slack":
            found["slack"][words[2]] = float(words[3])
        elif words[1] == "port":
            found["port"][(words[2], words[3])] = float(words[4])
        elif words[1] in ("design_port", "model_pin"):
            found[words[1]][words[2]] = words[3]
        elif words[1] == "unannotated_loaded":
            found["unannotated_loaded"].append(words[2])
        elif words[1] == "unannotated":
            found["unannotated"] = int(words[2])
    found["errors"] = [line for line in output.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    found["warnings"] = sorted({line for line in output.splitlines()
                                if re.match(r"(Warning|\[WARNING)", line) and "STA-1010" not in line})
    return mode, corner, found, code, log


def check_timing(views):
    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        sessions = list(pool.map(lambda pair: sta_session(views, *pair), runs))
    timing = {}
    for mode, corner, found, code, log in sessions:
        name = "sta %s %s" % (mode, corner)
        for line in found["warnings"][:5]:
            say("  %s: %s" % (name, line))
        finished = code == 0 and not found["errors"] and set(found["slack"]) == {"setup", "hold"}
        result(finished, "%s reads the netlist, SPEF and SDC%s"
               % (name, "" if finished else " (exit %s, %d errors, see %s)" % (code, len(found["errors"]), log)))
        if not finished:
            continue
        loaded = found["unannotated_loaded"]
        result(not loaded, "%s: every driver with a load is annotated (%d drive nothing)%s"
               % (name, found.get("unannotated", 0), ", unannotated " + " ".join(loaded[:5]) if loaded else ""))
        for side in ("setup", "hold"):
            here = found["slack"][side]
            there = reported_slack(views, mode, corner, side)
            result(there is not None and abs(here - there) <= SLACK_TOLERANCE_NS,
                   "%s %s: worst slack %.4f ns read back, %s ns reported (tolerance %.0f ps)"
                   % (name, side, here, "none" if there is None else "%.4f" % there, 1000 * SLACK_TOLERANCE_NS))
        timing[(mode, corner)] = found
    return timing


# Liberty model

def parse_liberty(path):
    """Pins of a Liberty cell as OpenSTA writes it: {name: {direction, clock, capacitance, arcs}}."""
    pins = {}
    stack = []
    pin = arc = table = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$", line)
            if opened:
                kind, argument = opened.groups()
                stack.append(kind)
                if kind == "pin":
                    pin = pins.setdefault(argument, {"direction": None, "clock": False, "capacitance": 0.0, "arcs": []})
                elif kind == "timing" and pin is not None:
                    arc = {"related_pin": None, "timing_type": None, "tables": {}}
                    pin["arcs"].append(arc)
                elif arc is not None:
                    table = arc["tables"].setdefault(kind, {})
                continue
            if line == "}":
                kind = stack.pop() if stack else None
                if kind == "pin":
                    pin = None
                elif kind == "timing":
                    arc = None
                else:
                    table = None
                continue
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute:
                key, value = attribute.groups()
                if arc is not None and key in ("related_pin", "timing_type"):
                    arc[key] = value
                elif pin is not None and arc is None and key == "direction":
                    pin["direction"] = value
                elif pin is not None and arc is None and key == "clock":
                    pin["clock"] = value == "true"
                elif pin is not None and arc is None and key == "capacitance":
                    pin["capacitance"] = float(value)
                continue
            values = re.match(r"(index_1|values)\s*\(\s*\"([^\"]*)\"\s*\)\s*;", line)
            if values and table is not None:
                table[values.group(1)] = [float(value) for value in values.group(2).split(",")]
    return pins


def table_value(table, load):
    """A one-axis table at the load, straight between its points and beyond its ends."""
    values = table.get("values", [])
    index = table.get("index_1")
    if not index or len(values) != len(index):
        return values[0] if len(values) == 1 else None
    for number in range(1, len(index)):
        if load <= index[number] or number == len(index) - 1:
            left, right = index[number - 1], index[number]
            low, high = values[number - 1], values[number]
            return low + (high - low) * (load - left) / (right - left)
    return values[0]


def model_timing(pin, side, load):
    timing_type, tables = {"setup": ("setup_rising", ("rise_constraint", "fall_constraint")),
                           "hold": ("hold_rising", ("rise_constraint", "fall_constraint")),
                           "output": ("rising_edge", ("cell_rise", "cell_fall"))}[side]
    values = [table_value(arc["tables"][name], load) for arc in pin["arcs"]
              if arc["timing_type"] == timing_type for name in tables if name in arc["tables"]]
    values = [value for value in values if value is not None]
    return max(values) if values else None


def output_loads(views):
    path = os.path.join(views, "gavarnie_ec_func.sdc")
    text = open(path).read() if os.path.exists(path) else ""
    return {match.group(2): float(match.group(1))
            for match in re.finditer(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", text, re.M)}


def check_models(views, timing):
    loads = output_loads(views)
    rows = []
    for corner in CORNERS:
        name = "Liberty %s" % corner
        path = os.path.join(views, "gavarnie_ec_%s.lib" % corner)
        flat = timing.get(("func", corner))
        if not os.path.exists(path) or flat is None:
            result(False, "%s: %s" % (name, "no flat timing to compare with" if flat else path + " is missing"))
            continue
        pins = parse_liberty(path)
        result(len(flat["model_pin"]) > 0, "%s: OpenSTA reads the model (%d pins and buses)"
               % (name, len(flat["model_pin"])))
        clocks = [clock for clock in CLOCKS if pins.get(clock, {}).get("clock")]
        result(clocks == CLOCKS, "%s: clock pins %s" % (name, " ".join(clocks) or "none"))
        missing = sorted(port for port in flat["design_port"] if port not in pins)
        wrong = sorted(port for port, direction in flat["design_port"].items()
                       if port in pins and pins[port]["direction"] != direction)
        result(not missing and not wrong, "%s: all %d signal ports with their direction%s%s"
               % (name, len(flat["design_port"]), ", missing " + " ".join(missing[:10]) if missing else "",
                  ", wrong direction " + " ".join(wrong[:10]) if wrong else ""))
        worst = None
        differ = 0
        for (port, side), value in sorted(flat["port"].items()):
            model = None
            if port in pins:
                # The model's output pin capacitance is the block's own wire on
                # the port net, which the top level adds to its load.
                load = pins[port]["capacitance"] + loads.get(port, 0.0) if side == "output" else 0.0
                model = model_timing(pins[port], side, load)
            delta = None if model is None else model - value
            if delta is None or abs(delta) > MODEL_TOLERANCE_NS:
                differ += 1
            if delta is not None and (worst is None or abs(delta) > abs(worst[0])):
                worst = (delta, port, side)
            rows.append((corner, port, side, value, model, delta))
        result(differ == 0 and worst is not None,
               "%s: %d port timings within %.0f ps of the flat block, %d differ%s"
               % (name, len(flat["port"]), 1000 * MODEL_TOLERANCE_NS, differ,
                  ", largest %+.1f ps (%s %s)" % (1000 * worst[0], worst[1], worst[2]) if worst else ""))
    with open(os.path.join(views, "views_check_ports.txt"), "w") as handle:
        handle.write("Liberty model against the flat block in ns: setup and hold at the port, clock to output "
                     "with the SDC load\n")
        handle.write("%-6s %-20s %-7s %9s %9s %8s\n" % ("corner", "port", "check", "flat", "model", "differ"))
        for corner, port, side, value, model, delta in rows:
            handle.write("%-6s %-20s %-7s %9.4f %9s %8s\n" % (
                corner, port, side, value, "none" if model is None else "%.4f" % model,
                "-" if delta is None else "%+.4f" % delta))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--results", default=RESULTS, help="the flow's results folder, for 6_final.odb")
    parser.add_argument("--damage", choices=["lef_pin", "spef_unit"], help="check a copy with one view damaged")
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    if args.damage:
        views = damaged_views(views, args.damage)
    say("views %s" % views)
    platform = os.environ.get("PLATFORM_DIR", PLATFORM_DIR)
    layer_map = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")

    check_spef(views)
    check_sdc(views)

    run_tool("LEF", ["openroad", "-no_init", "-exit", "-threads", "1", "-python", os.path.join(SCRIPTS, "views_lef.py"),
                     "--lef", os.path.join(views, "gavarnie_ec.lef"),
                     "--odb", os.path.join(os.path.abspath(args.results), "6_final.odb"),
                     "--tech-lef", os.path.join(platform, "lef", "sg13g2_tech.lef")],
             os.path.join(views, "views_check_lef.log"), "LEF CHECK DONE")

    run_tool("GDS", ["klayout", "-b", "-r", os.path.join(SCRIPTS, "views_gds.py"),
                     "-rd", "gds=" + os.path.join(views, "gavarnie_ec.gds"),
                     "-rd", "lef=" + os.path.join(views, "gavarnie_ec.lef"), "-rd", "layer_map=" + layer_map],
             os.path.join(views, "views_check_gds.log"), "GDS CHECK DONE")

    timing = check_timing(views)
    check_models(views, timing)

    say("%d checks failed" % len(failures) if failures else "every check passed")
    say("VIEWS CHECK FAIL" if failures else "VIEWS CHECK PASS")
    with open(os.path.join(views, "views_check.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


sys.exit(main())
