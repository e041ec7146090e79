#!/bin/sh
# No asynchronously reset flip-flop drives port A of the preload memory. Run with: scripts/memory_resets.sh [--bad]
set -eu
cd "$(dirname "$0")/.."

work=build/simcheck/memory_resets
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p $work

for tool in yosys python3 timeout; do
  if ! command -v $tool > /dev/null 2>&1; then
    echo "MEMORY RESETS FAIL: $tool not found"
    exit 1
  fi
done

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "MEMORY RESETS FAIL: $file not found"
    exit 1
  fi
done
name=memory_resets

# Bad input: the address phase registers, index_q among them, are cleared by hresetn again
if [ "${1:-}" = --bad ]; then
  name=memory_resets_bad
  mkdir -p $work/bad
  python3 scripts/memory_resets.py damage rtl/ec_ahb.sv $work/bad/ec_ahb.sv
  files=$(echo "$files" | sed "s|rtl/ec_ahb.sv|$work/bad/ec_ahb.sv|")
fi

# kit cells as blackboxes
python3 scripts/memory_resets.py stubs $kit $work/${name}_cells.v

# No techmap or dfflegalize, so $aldff and $adff stay apart from $dff and $sdff.
rm -f $work/$name.json $work/$name.log
if ! timeout 600 yosys -q -l $work/$name.log -p "
    read_verilog $work/${name}_cells.v
    read_slang $files
    hierarchy -check -top gavarnie_ec
    proc
    flatten
    opt_clean
    write_json $work/$name.json" > /dev/null 2>&1; then
  if [ -f $work/$name.log ]; then tail -n 20 $work/$name.log; fi
  echo "MEMORY RESETS FAIL: yosys failed on the design, see $work/$name.log"
  exit 1
fi

python3 scripts/memory_resets.py trace $work/$name.json
