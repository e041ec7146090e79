#!/bin/sh
# Icarus run of an own bench over the RTL of design.json
# Run with: scripts/icarus_bench.sh WORK NAME TOP BENCH SECONDS LABEL [RTL_FILE=COPY]
set -eu
cd "$(dirname "$0")/.."

work=$1
name=$2
top=$3
bench=$4
seconds=$5
label=$6
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p $work

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# damaged copy in place of one RTL file
if [ $# -ge 7 ]; then
  original=${7%%=*}
  files=$(echo "$files" | sed "s|$original|${7#*=}|")
  if ! echo "$files" | grep -q "${7#*=}"; then
    echo "$label FAIL: $original is not an RTL file of design.json"
    exit 1
  fi
fi

# The kit's cell file draws Icarus warnings (ifnone, timing checks), so the build log is kept apart.
if ! iverilog -g2012 -DFUNCTIONAL -s $top -o $work/$name.vvp $bench $files \
       $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
       $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
       > $work/$name.build.log 2>&1; then
  grep -v 'sorry\|Timing checks' $work/$name.build.log | head -20
  echo "$label FAIL: Icarus could not build the bench"
  exit 1
fi

status=0
timeout $seconds vvp -n $work/$name.vvp > $work/$name.log 2>&1 || status=$?
cat $work/$name.log
if [ $status -ne 0 ]; then
  echo "$label FAIL: vvp exited with status $status"
  exit 1
fi
tail -n 2 $work/$name.log | grep -q "^$label PASS"
