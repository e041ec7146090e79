#!/bin/sh
# Register reads overtaken by rst_n, in Icarus. Run with: scripts/reset_read.sh [--bad]
set -eu
cd "$(dirname "$0")/.."

work=build/simcheck/reset_read
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p $work

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
name=reset_read

# Bad input: the core clears its read data on rst_n, so a read acknowledged just before the reset returns 0
if [ "${1:-}" = --bad ]; then
  name=reset_read_bad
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
  files=$(echo "$files" | sed "s|rtl/ec_sequencer.sv|$work/bad/ec_sequencer.sv|")
fi

# The kit's cell file draws Icarus warnings (ifnone, timing checks), so the build log is kept apart.
if ! iverilog -g2012 -DFUNCTIONAL -s reset_read_tb -o $work/$name.vvp tests/reset_read/reset_read_tb.sv $files \
       $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
       $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
       > $work/$name.build.log 2>&1; then
  grep -v 'sorry\|Timing checks' $work/$name.build.log | head -20
  echo "RESET READ FAIL: Icarus could not build the bench"
  exit 1
fi

status=0
timeout 900 vvp -n $work/$name.vvp > $work/$name.log 2>&1 || status=$?
cat $work/$name.log
if [ $status -ne 0 ]; then
  echo "RESET READ FAIL: vvp exited with status $status"
  exit 1
fi
tail -n 2 $work/$name.log | grep -q '^RESET READ PASS'
