#!/bin/sh
set -eu
top=$1
budget=$2
hints=$3
findings=$4
shift 4

echo "input_paths:"
echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
echo "verilog_design1_top: $top"
echo "verilog_design2_top: $top"
printf "liberty_files: ["
separator=""
for liberty in "$@"; do
    printf "%s'%s'" "$separator" "$liberty"
    separator=", "
done
echo "]"

# FUNCTIONAL MODE
echo "mode: replace"
# Where the reference holds x (reads past an end, undriven nets, full or
# parallel cases), the netlist may take any value there.
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$findings"; then
    echo "golden_x: dont_care"
else
    echo "golden_x: free"
fi
echo "coarse_cells: true"
echo "clock: [clk]"
echo "constants: {scan_en: 0}"
if [ -d "$hints" ]; then
    echo "hints: ['$hints']"
fi

# BUDGET
echo "threads: 4"
echo "budget_wall_s: $budget"
echo "report_json: report.json"
echo "log_file: eqcheck.log"
