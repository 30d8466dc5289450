#!/bin/sh
# Sequential equivalence of one unit against a changed copy of it
# usage: prove_mutant.sh FOLDER TOP CLOCK RESET=LEVEL BUDGET_S THREADS GOLDEN_FILES CANDIDATE_FILES BOXES [-Gname=value..]
# File lists and BOXES (modules left as black boxes, or none) are separated by commas.
set -eu

folder=$1
top=$2
clock=$3
reset=$4
budget=$5
threads=$6
golden=$(echo "$7" | tr ',' ' ')
candidate=$(echo "$8" | tr ',' ' ')
box_options=""
if [ "$9" != none ]; then
    for box in $(echo "$9" | tr ',' ' '); do
        box_options="$box_options --blackbox $box"
    done
fi
shift 9

platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
lib_dir=$platform/lib/NLDM
libraries="$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
lib_options=""
lib_list=""
for library in $libraries; do
    lib_options="$lib_options --lib $library"
    lib_list="$lib_list${lib_list:+, }'$library'"
done

# The checker refuses a path through a link and inputs in its own folder.
mkdir -p "$folder"
folder=$(realpath "$folder")
root=$(pwd)
rm -rf "$folder/in" "$folder/verdict.txt"
mkdir -p "$folder/in"

# reference of the unit's RTL
# shellcheck disable=SC2086
gatesyn ref --top "$top" "$@" $lib_options $box_options -o "$folder/in/golden.v" --findings "$folder/in/golden.found" \
    $golden > "$folder/reference.log" 2>&1

# Netlist of the changed copy, registers kept by name. Power-up values are kept too, because a
# register that no reset sets and that only ever loads a constant would else become that constant.
# shellcheck disable=SC2086
gatesyn --top "$top" $lib_options $box_options --same-polarity --registers keep --keep-power-up --provable --period 1000 \
    --threads "$threads" --stages "$folder/in/stages" -o "$folder/in/candidate.v" $candidate \
    > "$folder/synth.log" 2>&1

cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: reset
reset: {$(echo "$reset" | sed 's/=/: /')}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: ['$clock']
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
EOF

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | sed 's/.*Verdict/Verdict/' > verdict.txt || true
cd "$root"
exit "$status"
