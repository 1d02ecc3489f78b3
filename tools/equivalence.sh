#!/bin/bash
# Equivalence of the placed netlist with the RTL
# Usage: tools/equivalence.sh WORK_DIR PLACED_NETLIST HINTS_DIR RTL_FILES...
set -euo pipefail

work_dir=$1
placed=$2
hints=$3
shift 3
tools_dir=$(cd "$(dirname "$0")" && pwd)
lib_dir=$PLATFORM_DIR/lib/NLDM

# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs
# in the resolved folder with every input one level below.
rm -rf "$work_dir"
mkdir -p "$work_dir/in/lib"
work_dir=$(realpath "$work_dir")
inputs=$work_dir/in

# Libraries, unpacked, and the macros' views
for lib in $(grep -o "in/lib/[^']*" "$tools_dir/eqcheck_job.yaml"); do
  name=$(basename "$lib")
  if [ -f "$lib_dir/$name.gz" ]; then
    zcat "$lib_dir/$name.gz" > "$inputs/lib/$name"
  else
    cp "$lib_dir/$name" "$inputs/lib/$name"
  fi
done

# Reference from the RTL
# The scan outputs are tied low in the RTL and driven by the chains in the layout, so they
# are taken off both sides. Only functional mode is compared.
parameters=()
if [ -n "${BANKS:-}" ]; then
  parameters=(-G "BANKS=$BANKS")
fi
# The RTL instantiates kit cells: the clock gate (SEQ) and the reset bypass gates (SIMPLE).
gatesyn ref --top ttsw_slice "${parameters[@]}" \
  --lib "$inputs/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
  --lib "$inputs/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib" \
  --lib "$inputs/lib/fakeram_256x128.lib" --lib "$inputs/lib/fakeram_256x64.lib" \
  --lib "$inputs/lib/fakeram7_256x32.lib" \
  --remove-port scan_out --findings "$work_dir/findings.txt" \
  -o "$inputs/reference.v" "$@"

# Placed netlist without its scan outputs
tclsh "$tools_dir/drop_port.tcl" "$placed" scan_out > "$inputs/placed.v"

# Synthesis stages and clock-gate hints
cp -r "$hints" "$inputs/hints"

cp "$tools_dir/eqcheck_job.yaml" "$work_dir/job.yaml"
cd "$work_dir"
eqcheck --config job.yaml
