#!/usr/bin/env bash
set -u
[ $# -ge 6 ] || { echo "usage: $0 TOP OUT_DIR CELL_DIR JOBS SEED NETLIST..."; exit 2; }

top=$1
out=$2
cells=$3
jobs=$4
seed=$5
shift 5
netlists=("$@")
here=$(dirname "$0")
models=(tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_L.sv "$here/scan_cells.sv")

mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.log "$out"/*.svh
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || { echo "$top: missing netlist $netlist"; exit 2; }
done
cell_files=("$cells"/*.v)
[ -s "${cell_files[0]}" ] || { echo "$top: no cell models in $cells"; exit 2; }

elapsed() {
  echo $(( $(date +%s) - $1 ))
}

# TRACE
start=$(date +%s)
python3 "$here/scan_trace.py" --top "$top" --cells "${cell_files[@]}" "${models[@]}" \
  --chains-out "$out/scan_chains.svh" --instance-out "$out/scan_dut.svh" \
  "${netlists[@]}" > "$out/trace.log" 2>&1
trace=$?
cat "$out/trace.log"
echo "trace: $(elapsed $start) s"
if [ $trace -gt 1 ] || [ ! -s "$out/scan_chains.svh" ]; then
  echo "SCAN SHIFT FAIL, trace did not finish"
  exit 2
fi

# BUILD
# The netlist has no timescale of its own and the cells' specify blocks are
# dropped, so the shift runs at zero delay. The model is built with the
# optimizations that cost most turned off, because the run is only a few
# hundred cycles long.
start=$(date +%s)
verilator --binary --timing --threads 1 -j "$jobs" --build-jobs "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -fno-dfg \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --x-initial unique --x-assign unique --timescale 1ns/1ps \
  --top-module scan_shift_tb -I"$out" -Mdir "$out/obj" -o scan_shift_tb \
  "$here/scan_shift_tb.sv" "${cell_files[@]}" "${models[@]}" "${netlists[@]}" \
  > "$out/build.log" 2>&1
built=$?
echo "build: $(elapsed $start) s"
if [ $built != 0 ]; then
  grep -m 10 '%Error' "$out/build.log" || tail -20 "$out/build.log"
  echo "SCAN SHIFT FAIL, bench did not build"
  exit 2
fi

# SHIFT
# The flops start from random values, so that a chain that does not shift
# cannot pass on its start state.
start=$(date +%s)
"$out/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
  > "$out/shift.log" 2>&1
ran=$?
grep -v -E '^- ' "$out/shift.log"
echo "shift: $(elapsed $start) s"

last=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/shift.log" | tail -1)
if [ $ran != 0 ] || [ -z "$last" ]; then
  echo "SCAN SHIFT FAIL, bench exit $ran"
  exit 2
fi
if [ $trace != 0 ] || [ "${last%%,*}" != "SCAN SHIFT PASS" ]; then
  echo "$top: FAIL"
  exit 1
fi
echo "$top: PASS"
