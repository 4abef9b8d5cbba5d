#!/bin/bash
set -euo pipefail
netlist=$1
work=$(realpath -m "$2")
stages=$3

# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# REFERENCE
lib_args=()
for lib in $LIB_FILES; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN_NAME" "${lib_args[@]}" -G "FILTER_ENTRIES=$FILTER_ENTRIES" \
    --names slang --remove-port scan_out --findings "$work/in/reference.findings" \
    -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1

# NETLIST
python3 tools/drop_outputs.py "$netlist" "$work/in/netlist.v" scan_out
cp -r "$stages" "$work/in/stages"

# JOB
# Scan stays off (scan_en 0) and the chains are left out with scan_out, so
# the stitched netlist must match the RTL in the functional mode alone.
libs=$(printf "'%s', " $LIB_FILES)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: $EQUIV_BUDGET_S
report_json: equiv.json
log_file: equiv.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml > equiv.out 2>&1 || status=$?
tail -5 equiv.out
exit $status
