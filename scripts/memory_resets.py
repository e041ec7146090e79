# Fan-in of port A of the preload memory, from the yosys netlist of gavarnie_ec
import json
import re
import sys

MACRO = "u_preload.u_macro"
MACRO_TYPE = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# A_BM is tied high in the wrapper; it is traced all the same so that a later change to it is seen.
PINS = {"A_MEN": 1, "A_WEN": 1, "A_REN": 1, "A_ADDR": 8, "A_DIN": 32, "A_BM": 32}

KIT_CELLS = [
    ("sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist"),
    ("sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist"),
    ("sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_slgcp_1"),
]

SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sr"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
COMBINATIONAL = {
    "$buf", "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$mux", "$pmux", "$bmux", "$demux", "$bwmux", "$lut", "$sop",
    "$alu", "$lcu", "$macc", "$fa",
}


def fail(message):
    print("MEMORY RESETS FAIL: " + message)
    sys.exit(1)


def stubs(kit, output):
    # The kit models carry specify blocks that yosys cannot parse, so only their port lists are kept
    text = []
    for path, name in KIT_CELLS:
        try:
            source = open(kit + "/" + path).read()
        except OSError as error:
            fail("cannot read kit model %s (%s)" % (path, error.strerror))
        match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % name, source, re.S | re.M)
        if not match:
            fail("no module %s in %s" % (name, path))
        declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", match.group(2), re.M)
        if not declarations:
            fail("no port declarations for %s in %s" % (name, path))
        text.append("(* blackbox *)")
        text.append("module %s (%s);" % (name, " ".join(match.group(1).split())))
        text.extend("  " + " ".join(line.split()) for line in declarations)
        text.append("endmodule")
        text.append("")
    open(output, "w").write("\n".join(text))


def damage(source_path, output):
    source = open(source_path).read()
    block = ("  always_ff @(posedge hclk) begin\n"
             "    if (accept) begin\n"
             "      region_q <= region_in;\n")
    cleared = ("  always_ff @(posedge hclk or negedge hresetn) begin\n"
               "    if (!hresetn) begin\n"
               "      region_q <= '0;\n"
               "      write_q  <= 1'b0;\n"
               "      index_q  <= '0;\n"
               "    end else if (accept) begin\n"
               "      region_q <= region_in;\n")
    if source.count(block) != 1:
        fail("no single unreset address phase block found in %s" % source_path)
    open(output, "w").write(source.replace(block, cleared))


def trace(netlist_path):
    try:
        netlist = json.load(open(netlist_path))
    except (OSError, ValueError) as error:
        fail("cannot read netlist %s (%s)" % (netlist_path, error))
    top = netlist.get("modules", {}).get("gavarnie_ec")
    if top is None:
        fail("no module gavarnie_ec in the netlist")
    cells = top["cells"]

    # drivers
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail("cell %s (%s) has no port directions" % (name, cell["type"]))
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
    inputs = set()
    for port in top["ports"].values():
        if port["direction"] == "input":
            inputs.update(bit for bit in port["bits"] if isinstance(bit, int))

    # start pins
    macro = cells.get(MACRO)
    if macro is None:
        fail("no instance %s in the netlist" % MACRO)
    if macro["type"] != MACRO_TYPE:
        fail("%s is a %s, not a %s" % (MACRO, macro["type"], MACRO_TYPE))
    pending = []
    for pin, width in PINS.items():
        bits = macro["connections"].get(pin)
        if bits is None:
            fail("pin %s of %s not found" % (pin, MACRO))
        if len(bits) != width:
            fail("pin %s of %s has %d bits, expected %d" % (pin, MACRO, len(bits), width))
        pending.extend(bit for bit in bits if isinstance(bit, int))

    # walk back to flip-flops, inputs and constants
    seen = set()
    flops = {}
    problems = []
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in inputs:
            continue
        name = driver.get(bit)
        if name is None:
            problems.append("bit %d is undriven" % bit)
            continue
        kind = cells[name]["type"]
        if kind in SYNC_FLOPS or kind in ASYNC_FLOPS or kind in LATCHES:
            flops[name] = kind
        elif kind in COMBINATIONAL:
            directions = cells[name]["port_directions"]
            for port, bits in cells[name]["connections"].items():
                if directions[port] == "input":
                    pending.extend(b for b in bits if isinstance(b, int))
        else:
            problems.append("cone reaches %s of type %s, which has no rule here" % (name, kind))

    # report
    bad = []
    for name in sorted(flops, key=lambda n: n.replace("$driver$", "")):
        kind = flops[name]
        shown = name.replace("$driver$", "")
        if kind in ASYNC_FLOPS:
            verdict = "ASYNC"
            bad.append(shown)
        elif kind in LATCHES:
            verdict = "LATCH"
            bad.append(shown)
        else:
            verdict = "ok"
        print("flop %s %s %s" % (shown, kind, verdict))

    if problems:
        for problem in sorted(set(problems)):
            print("error " + problem)
        fail("%d part(s) of the cone could not be classified" % len(set(problems)))
    if not flops:
        fail("no flip-flop found in the fan-in of port A of %s" % MACRO)
    if bad:
        fail("%d of %d flip-flops with an asynchronous reset or set, or latches: %s"
             % (len(bad), len(flops), " ".join(bad)))
    print("MEMORY RESETS PASS: %d flip-flops, none with an asynchronous reset" % len(flops))


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "stubs" and len(sys.argv) == 4:
        stubs(sys.argv[2], sys.argv[3])
    elif command == "damage" and len(sys.argv) == 4:
        damage(sys.argv[2], sys.argv[3])
    elif command == "trace" and len(sys.argv) == 3:
        trace(sys.argv[2])
    else:
        fail("usage: memory_resets.py stubs KIT OUTPUT | damage SOURCE OUTPUT | trace NETLIST")
