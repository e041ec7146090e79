#!/bin/sh
# Register reads overtaken by rst_n, in Icarus. Run with: scripts/reset_read.sh [--bad]
set -eu
cd "$(dirname "$0")/.."

work=build/simcheck/reset_read
mkdir -p $work

if [ "${1:-}" != --bad ]; then
  exec scripts/icarus_bench.sh $work reset_read reset_read_tb tests/reset_read/reset_read_tb.sv 900 "RESET READ"
fi

# Bad input: the core clears its read data on rst_n, so a read acknowledged just before the reset returns 0
mkdir -p $work/bad
if ! python3 - rtl/ec_sequencer.sv $work/bad/ec_sequencer.sv <<'PY'
import sys

source = open(sys.argv[1]).read()
block = "  always_ff @(posedge clk) begin\n    if (serve) begin"
cleared = ("  always_ff @(posedge clk or negedge rst_n) begin\n"
           "    if (!rst_n) begin\n"
           "      reg_read_data <= '0;\n"
           "      reg_error     <= 1'b0;\n"
           "    end else if (serve) begin")
if source.count(block) != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(source.replace(block, cleared))
PY
then
  echo "RESET READ FAIL: no single unreset read data block found in rtl/ec_sequencer.sv"
  exit 1
fi
exec scripts/icarus_bench.sh $work reset_read_bad reset_read_tb tests/reset_read/reset_read_tb.sv 900 "RESET READ" \
  rtl/ec_sequencer.sv=$work/bad/ec_sequencer.sv
