#!/bin/sh
# Four-state RTL run of tests/xcheck in Icarus. Run with: scripts/xcheck.sh [--bad]
set -eu
cd "$(dirname "$0")/.."

work=build/simcheck/xcheck
mkdir -p $work

if [ "${1:-}" != --bad ]; then
  exec scripts/icarus_bench.sh $work xcheck xcheck_tb tests/xcheck/xcheck_tb.sv 300 XCHECK
fi

# Bad input: the slicer's slot pipeline keeps no reset, so eq_valid is unknown after each release
mkdir -p $work/bad
sed "/slot_edge <= '0;/d" rtl/ec_slicer.sv > $work/bad/ec_slicer.sv
if cmp -s rtl/ec_slicer.sv $work/bad/ec_slicer.sv; then
  echo "XCHECK FAIL: no reset of slot_edge found to remove"
  exit 1
fi
exec scripts/icarus_bench.sh $work xcheck_bad xcheck_tb tests/xcheck/xcheck_tb.sv 300 XCHECK \
  rtl/ec_slicer.sv=$work/bad/ec_slicer.sv
