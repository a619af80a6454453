#!/usr/bin/env bash
set -euo pipefail
top=$1
build=$2
threads=$3
fill_buffers=$4
netlist=${5:-$build/$top/synth.v}
tools=$(dirname "$(realpath "$0")")

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs in in/.
work=$(realpath -m "$build/$top/eqcheck")
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
# RVT is for netlists from the layout, whose repair may take it.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeregfile_128x64.lib")

# REFERENCE
mapfile -t sources < "$build/$top/sources.txt"
boxes=()
if [[ $top == gairdner_l1d ]]; then
    boxes=(--blackbox l1d_slice)
fi
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
# Keep every box, as the netlist does, even one that only the removed scan outputs read.
gatesyn ref --top "$top" "${lib_flags[@]}" "${boxes[@]}" --all-boxes --remove-port scan_out \
    -D "L1D_NUM_FILL_BUFFERS=$fill_buffers" --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}"

# NETLIST
# The scan outputs carry the chains, which the RTL does not have.
tclsh "$tools/drop_ports.tcl" "$netlist" "$work/in/net.v" scan_out
cp -r "$build/$top/stages" "$work/in/stages"

# JOB
# An x, an undriven net or a case pragma in the RTL lets the netlist take any value there.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/findings.txt"; then
    golden_x=dont_care
fi
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|" -e "s|@LIBS@|${lib_list%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@BUDGET@|3600|" -e "s|@THREADS@|$threads|" "$tools/job.yaml.in" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
