#!/bin/sh
# Usage: prove.sh NETLIST MUTANTS_DIR NUMBER|rtl WORK_DIR [NAME=VALUE ...]
# Proves the tile netlist equal to one mutant of a sign-off mutant run, or to
# the unchanged RTL, from reset. A mutant that passes with a netlist that
# also passes against the RTL is equal to the RTL.
set -eu
netlist=$(realpath "$1")
mutants=$(realpath "$2")
number=$3
work=$4
shift 4

rm -rf "$work"
mkdir -p "$work/inputs"
work=$(realpath "$work")
cp "$netlist" "$work/inputs/netlist.v"

# LIBRARIES
nldm=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
clock_gate=$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
libraries="'$clock_gate'"
for vt in RVT LVT SLVT; do
    for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
        libraries="$libraries, '$nldm/asap7sc7p5t_$group'"
    done
    [ $vt = RVT ] || libraries="$libraries, '$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib'"
done

# GOLDEN
# Every mutant of the run is in one netlist behind a select word, which is
# fixed here to the one under proof.
if [ "$number" = rtl ]; then
    set -- rtl/ntd_tile.sv rtl/ntd_tile_io.sv rtl/ntd_lane.sv rtl/ntd_act_regs.sv \
        rtl/ntd_requant.sv rtl/ntd_tile_ctrl.sv rtl/ntd_clock_gate.sv "$@"
    sources=7
else
    python3 - "$mutants/mutated.v" "$work/inputs/mutant.v" "$number" <<'PY'
import re, sys
source, target, number = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
start = text.index("module signoff_select")
end = text.index("endmodule", start) + len("endmodule")
width = int(re.search(r"output \[(\d+):0\] on", text[start:end]).group(1)) + 1
word = "".join("1" if bit == number else "0" for bit in reversed(range(width)))
select = "module signoff_select(output [%d:0] on);\n  assign on = %d'b%s;\nendmodule" % (width - 1, width, word)
open(target, "w").write(text[:start] + select + text[end:])
PY
    set -- "$work/inputs/mutant.v" "$@"
    sources=1
fi
files=""
while [ $sources -gt 0 ]; do
    files="$files $1"
    shift
    sources=$((sources - 1))
done
gatesyn ref --threads 4 --top ntd_tile --lib "$clock_gate" \
    --findings "$work/inputs/golden.findings" -o "$work/inputs/golden.v" $files > "$work/golden.log" 2>&1

# JOB
# Both designs start from two cycles of reset with registers free, so the
# proof is sequential. NAME=VALUE arguments hold more inputs constant.
constants="scan_en: 0"
for held in "$@"; do
    constants="$constants, ${held%%=*}: ${held#*=}"
done
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/inputs/golden.findings"; then
    golden_x=dont_care
else
    golden_x=free
fi
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['inputs/golden.v', 'inputs/golden.v.boxes']
  - ['inputs/netlist.v', 'inputs/golden.v.boxes']
verilog_design1_top: ntd_tile
verilog_design2_top: ntd_tile
liberty_files: [$libraries]
mode: reset
registers: free
reset: {rst_in_n: 0}
reset_cycles: 2
golden_x: $golden_x
coarse_cells: true
clock: [clk]
constants: {$constants}
threads: 4
budget_wall_s: ${BUDGET:-600}
report_json: report.json
log_file: eqcheck.log
YAML

# PROOF
# Only exit 0 passes; 2 is no answer.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || true
echo "$number: eqcheck exit $status"
exit $status
