#!/usr/bin/env python3
"""Traces the scan chains of a gavarnie_ec netlist and shifts a pattern through them in Verilator.

Run with: python3 scripts/scan_shift.py [--netlist FILE] [--damage swap|gate] [--jobs N]
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/gavarnie_ec/base"
BUILD = ROOT / "build/simcheck"
BENCH = ROOT / "tests/scan"
CHAINS = 8
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Failure(Exception):
    pass


def run(command, log=None, **options):
    print("+ " + " ".join(str(part) for part in command), flush=True)
    if log is None:
        return subprocess.run(command, **options).returncode
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options).returncode


# Netlist choice
def default_netlist():
    final = RESULTS / "6_final.v"
    if final.exists():
        return final
    placed = RESULTS / "3_place.odb"
    if not placed.exists():
        raise Failure(f"neither {final} nor {placed} exists")
    netlist = BUILD / "3_place.v"
    if not netlist.exists() or netlist.stat().st_mtime < placed.stat().st_mtime:
        BUILD.mkdir(parents=True, exist_ok=True)
        script = BUILD / "write_place_netlist.tcl"
        script.write_text(f"read_db {placed}\nwrite_verilog {netlist}\n")
        if run(["openroad", "-no_init", "-exit", "-threads", "1", script]) != 0 or not netlist.exists():
            raise Failure(f"openroad could not write {netlist}")
    return netlist


# Cell models
# Liberty gives every cell but the clock gate a model that Verilator runs as it stands. The kit's
# Verilog cells take their clock and data through the delayed nets of $setuphold, which Verilator
# leaves undriven, so no flop of theirs ever changes.
def cell_models(directory):
    models = directory / "cells.v"
    if not models.exists() or models.stat().st_mtime < LIBERTY.stat().st_mtime:
        command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {LIBERTY}; "
                   f"write_verilog -noattr {models}"]
        if run(command) != 0:
            raise Failure("yosys could not write the cell models")
    return models


def buffer_cells(models):
    """Cells with one input and one output that copy or invert it: name -> (input, output, inverts)."""
    cells = {}
    for match in re.finditer(r"^module (\w+)\((.*?)^endmodule", models.read_text(), re.M | re.S):
        name, body = match.group(1), match.group(2)
        inputs = re.findall(r"^\s*input (\w+);", body, re.M)
        outputs = re.findall(r"^\s*output (\w+);", body, re.M)
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        assigns = dict(re.findall(r"^\s*assign (\w+) = (~?\w+);$", body, re.M))
        if len(assigns) != len(re.findall(r"^\s*assign ", body, re.M)):
            continue
        source, inverts = outputs[0], False
        while source in assigns:
            source = assigns[source]
            if source.startswith("~"):
                source, inverts = source[1:], not inverts
        if source == inputs[0]:
            cells[name] = (inputs[0], outputs[0], inverts)
    return cells


# Netlist reading
class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.alias = {}
        tokens = [token.rstrip() for token in TOKEN.findall(path.read_text())]
        position = tokens.index("module")
        while tokens[position] != ";":
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                while tokens[position] != ";":
                    position += 1
            elif word == "assign":
                self.alias[tokens[position + 1]] = tokens[position + 3]
                while tokens[position] != ";":
                    position += 1
            else:
                position = self._instance(tokens, position)
            position += 1

    def _instance(self, tokens, position):
        cell, name = tokens[position], tokens[position + 1]
        self.cells[name] = cell
        pins = self.pins[name] = {}
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            if tokens[position] == "{":
                while tokens[position] != "}":
                    position += 1
                position += 2
                continue
            pins[pin] = tokens[position]
            position += 2
        return position + 1

    def finish(self):
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads[self.net(net)].append((name, pin))
        self.names = defaultdict(set)
        for name in list(self.alias) + list(self.alias.values()):
            self.names[self.net(name)].add(name)

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name


def fanout(netlist, buffers, net):
    """Loads reached from a net through buffers and inverters, with the inversion on the way."""
    reached = []
    queue = deque([(netlist.net(net), False)])
    visited = set()
    while queue:
        net, inverted = queue.popleft()
        if net in visited:
            continue
        visited.add(net)
        for name in netlist.names.get(net, set()) | {net}:
            port = re.fullmatch(r"scan_out\[(\d+)\]", name)
            if port:
                reached.append(("port", int(port.group(1)), inverted))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if cell in buffers and pin == buffers[cell][0]:
                output = netlist.pins[instance].get(buffers[cell][1])
                if output is not None:
                    queue.append((netlist.net(output), inverted ^ buffers[cell][2]))
            else:
                reached.append((instance, pin, inverted))
    return reached


# Chain tracing
def trace(netlist, buffers):
    scan_flops = {name for name, pins in netlist.pins.items() if "SCD" in pins or
                  netlist.cells[name].startswith("sg13g2_sdf")}
    chains = []
    problems = []
    placed = {}
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        if netlist.net(start) not in netlist.loads:
            problems.append(f"chain {chain}: scan_in[{chain}] drives nothing")
            chains.append(([], False))
            continue
        members = []
        inverted = False
        net = start
        last = start
        while True:
            hits = [hit for hit in fanout(netlist, buffers, net) if hit[0] == "port" or hit[1] == "SCD"]
            if not hits:
                problems.append(f"chain {chain}: cut after {last}, which reaches no scan input")
                break
            if len(hits) > 1:
                names = ", ".join(f"scan_out[{hit[1]}]" if hit[0] == "port" else hit[0] for hit in hits[:4])
                problems.append(f"chain {chain}: {last} branches to {names}")
                break
            hit = hits[0]
            inverted ^= hit[2]
            if hit[0] == "port":
                if hit[1] != chain:
                    problems.append(f"chain {chain}: ends at scan_out[{hit[1]}]")
                break
            flop = hit[0]
            if flop in placed:
                problems.append(f"chain {chain}: {flop} is reached twice (already at chain {placed[flop]})")
                break
            placed[flop] = chain
            members.append(flop)
            last = flop
            net = netlist.pins[flop].get("Q")
            if net is None:
                problems.append(f"chain {chain}: {flop} has no Q net")
                break
        chains.append((members, inverted))

    stray = sorted(scan_flops - set(placed))
    if stray:
        problems.append(f"{len(stray)} scan flops are on no chain, among them {', '.join(stray[:3])}")
    return chains, problems


# Bad netlists
def damage(source, kind, netlist, buffers, chains):
    text = source.read_text()
    target = BUILD / f"scan_bad_{kind}.v"

    def statement(instance):
        match = re.search(r"(?m)^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text)
        if not match:
            raise Failure(f"cannot find {instance} in {source}")
        return match.start(), text.index(";", match.end())

    def replace_pin(text, instance, pin, net):
        begin, end = statement(instance)
        body = re.sub(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda _: f".{pin}({net} )", text[begin:end], count=1)
        return text[:begin] + body + text[end:]

    # Two flops of chain 0 swap their scan inputs: the flops between them close into a ring.
    if kind == "swap":
        members = chains[0][0]
        if len(members) < 20:
            raise Failure("chain 0 is too short to damage")
        first, second = members[5], members[15]
        first_net, second_net = netlist.pins[first]["SCD"], netlist.pins[second]["SCD"]
        text = replace_pin(text, first, "SCD", second_net)
        text = replace_pin(text, second, "SCD", first_net)
        print(f"damage: {first} and {second} swap their SCD nets")

    # The clock gate with the most flops behind it loses its test enable, so its flops shift only when
    # its functional enable happens to be high.
    if kind == "gate":
        gates = [name for name, cell in netlist.cells.items() if cell.startswith("sg13g2_slgcp")]
        if not gates:
            raise Failure("the netlist has no clock gate")

        def clocked(gate):
            return sum(1 for hit in fanout(netlist, buffers, netlist.pins[gate]["GCLK"]) if hit[1] == "CLK")

        gate = max(gates, key=clocked)
        text = replace_pin(text, gate, "SCE", "1'b0")
        print(f"damage: {gate} (clocking {clocked(gate)} flops) has SCE tied low")

    target.write_text(text)
    return target


# Simulation
def simulate(netlist_path, chains, models, jobs):
    work = BUILD / "scan"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sources = [BENCH / "scan_shift_tb.sv", BENCH / "sg13g2_slgcp_1.v", models, *SRAM_MODELS, netlist_path]
    for source in sources:
        if not Path(source).exists():
            raise Failure(f"{source} is missing")

    started = time.time()
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", "scan_shift_tb", "+define+FUNCTIONAL", "--threads", "1", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "--Mdir", work / "obj", *sources]
    if run(command, log=work / "verilator.log", timeout=1800) != 0:
        print((work / "verilator.log").read_text()[-3000:])
        raise Failure("Verilator build failed")
    built = time.time()

    arguments = [f"+length{chain}={len(members)}" for chain, (members, _) in enumerate(chains)]
    arguments += [f"+invert{chain}" for chain, (_, inverted) in enumerate(chains) if inverted]
    log = work / "run.log"
    code = run([work / "obj/Vscan_shift_tb", *arguments], log=log, timeout=600)
    finished = time.time()
    output = log.read_text()
    print("\n".join(line for line in output.splitlines() if not line.startswith("- ")))
    print(f"build {built - started:.0f} s, run {finished - built:.0f} s")
    lines = [line for line in output.splitlines() if line.startswith("SCAN SHIFT")]
    return code == 0 and lines == ["SCAN SHIFT PASS"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--damage", choices=["swap", "gate"])
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    source = options.netlist.resolve() if options.netlist else default_netlist()
    if not source.exists():
        raise Failure(f"{source} does not exist")
    models = cell_models(BUILD)
    buffers = buffer_cells(models)
    print(f"netlist {source}")

    started = time.time()
    netlist = Netlist(source)
    netlist.finish()
    chains, problems = trace(netlist, buffers)
    if options.damage:
        source = damage(source, options.damage, netlist, buffers, chains)
        netlist = Netlist(source)
        netlist.finish()
        chains, problems = trace(netlist, buffers)
    print(f"trace {time.time() - started:.0f} s")

    for chain, (members, inverted) in enumerate(chains):
        polarity = ", inverting" if inverted else ""
        ends = f"{members[0]} ... {members[-1]}" if members else "empty"
        print(f"chain {chain}: {len(members)} flops{polarity} ({ends})")
    for problem in problems:
        print("TRACE: " + problem)
    if problems:
        print("SCAN SHIFT FAIL: the chains do not trace")
        return 1

    if not simulate(source, chains, models, options.jobs):
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, subprocess.TimeoutExpired) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
