#!/bin/sh
set -eu
top=$1
budget=$2
hints=$3
shift 3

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
echo "golden_x: free"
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
