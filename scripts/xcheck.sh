#!/bin/sh
# Four-state RTL run of tests/xcheck in Icarus. Run with: scripts/xcheck.sh [--bad]
set -eu
cd "$(dirname "$0")/.."

work=build/simcheck/xcheck
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p $work

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
name=xcheck

# Bad input: the slicer's slot pipeline keeps no reset, so eq_valid is unknown after each release
if [ "${1:-}" = --bad ]; then
  name=xcheck_bad
  mkdir -p $work/bad
  sed "/slot_edge <= '0;/d" rtl/ec_slicer.sv > $work/bad/ec_slicer.sv
  if cmp -s rtl/ec_slicer.sv $work/bad/ec_slicer.sv; then
    echo "XCHECK FAIL: no reset of slot_edge found to remove"
    exit 1
  fi
  files=$(echo "$files" | sed "s|rtl/ec_slicer.sv|$work/bad/ec_slicer.sv|")
fi

# The kit's cell file draws Icarus warnings (ifnone, timing checks), so the build log is kept apart.
if ! iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $work/$name.vvp tests/xcheck/xcheck_tb.sv $files \
       $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
       $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
       > $work/$name.build.log 2>&1; then
  grep -v 'sorry\|Timing checks' $work/$name.build.log | head -20
  echo "XCHECK FAIL: Icarus could not build the bench"
  exit 1
fi

timeout 300 vvp -n $work/$name.vvp > $work/$name.log 2>&1 || true
cat $work/$name.log
tail -n 2 $work/$name.log | grep -q '^XCHECK PASS'
