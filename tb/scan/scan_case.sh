#!/usr/bin/env bash
set -u
[ $# = 5 ] || { echo "usage: $0 SLICE_NETLIST OUT_DIR CELL_DIR JOBS SEED"; exit 2; }

netlist=$1
out=$2
cells=$3
jobs=$4
seed=$5
here=$(dirname "$0")
failed=0

mkdir -p "$out"
cell_files=("$cells"/*.v tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_L.sv "$here/scan_cells.sv")

judge() {
  local name=$1 log=$2 code=$3 expected_lines=$4 expected_chains=$5 got_lines got_chains
  got_lines=$(grep '^FAIL ' "$log" | sort | paste -sd ';')
  got_chains=$(awk '$NF == "FAIL" && $1 ~ /^[0-9]+$/ {print $1}' "$log" | paste -sd ' ')
  if [ $code != 1 ]; then
    echo "$name: NOT SEEN, check exit $code where 1 was expected"
    failed=1
  elif ! [[ $got_lines =~ ^$expected_lines$ ]] || [ "$got_chains" != "$expected_chains" ]; then
    echo "$name: NOT SEEN, failures '$got_lines' on chains '$got_chains'"
    failed=1
  else
    echo "$name: failure seen${got_chains:+ on chains $got_chains}"
  fi
}

trace() {
  local name=$1 netlist=$2
  shift 2
  mkdir -p "$out/$name"
  python3 "$here/scan_trace.py" --top l1d_slice --cells "${cell_files[@]}" "$@" \
    --chains-out "$out/$name/scan_chains.svh" --instance-out "$out/$name/scan_dut.svh" \
    "$netlist" > "$out/$name.log" 2>&1
}

break_copy() {
  local name=$1
  shift
  python3 "$here/scan_break.py" --top l1d_slice --cells "${cell_files[@]}" "$@" \
    "$netlist" "$out/l1d_slice_$name.v"
}

# A bad copy must fail the trace alone with failure lines that match the
# expected pattern.
trace_case() {
  local name=$1 expected_lines=$2 code
  shift 2
  break_copy "$name" "$@" || { echo "$name: copy not made"; failed=1; return; }
  trace "$name" "$out/l1d_slice_$name.v"
  code=$?
  cat "$out/$name.log"
  judge "$name" "$out/$name.log" $code "$expected_lines" ""
}

# A bad copy must fail the trace and the shift, with exactly the expected
# chains failing in the table.
run_case() {
  local name=$1 expected_lines=$2 expected_chains=$3 code
  shift 3
  break_copy "$name" "$@" || { echo "$name: copy not made"; failed=1; return; }
  "$here/scan_shift.sh" l1d_slice "$out/$name" "$cells" "$jobs" "$seed" "$out/l1d_slice_$name.v" \
    > "$out/$name.log" 2>&1
  code=$?
  cat "$out/$name.log"
  judge "$name" "$out/$name.log" $code "$expected_lines" "$expected_chains"
}

# UNTOUCHED
trace untouched "$netlist"
code=$?
cat "$out/untouched.log"
longest=$(sed -n 's/.*, longest \([0-9]*\), 0 failures$/\1/p' "$out/untouched.log")
if [ $code != 0 ] || [ -z "$longest" ]; then
  echo "untouched: the slice itself fails the trace"
  exit 1
fi

# LIMIT
# The untouched slice against a limit one below its longest chain.
trace limit "$netlist" --max-length $((longest - 1))
code=$?
cat "$out/limit.log"
judge limit "$out/limit.log" $code "FAIL chain [0-9]+: $longest flops, over $((longest - 1))(;FAIL chain [0-9]+: $longest flops, over $((longest - 1)))*" ""

# FORKED SCAN NET
fork_lines='FAIL [0-9]+ scan flops on no chain, first .*;FAIL [0-9]+ scan flops on two chains, first .* on chains \[1, 4\]'
fork_lines+=';FAIL chain 4: starts at scan_in\[1\]'
trace_case fork "$fork_lines" --fork 1 4

# TIED SCAN ENABLE
trace_case enable 'FAIL 1 scan enables not driven by scan_en, first .*/SE' --tie-enable 3

# SWAPPED CHAINS
run_case swap 'FAIL chain 2: starts at scan_in\[5\];FAIL chain 5: starts at scan_in\[2\]' "2 5" --swap 2 5

# OPEN SCAN INPUT
# The whole chain counts as off, because it no longer reaches its port.
open_lines='FAIL [0-9]+ scan flops on no chain, first .*'
open_lines+=';FAIL chain 6: broken [0-9]+ flops back from scan_out\[6\], .* has pin SI unconnected'
run_case open "$open_lines" "6" --open 6

[ $failed = 0 ] && echo "scan shift cases: PASS" || echo "scan shift cases: FAIL"
exit $failed
