#!/bin/sh
# Each bound invariant of tb/im2c_invariants.sv must fail on a copy of its unit that breaks it.
# usage: tests/mutants/broken_copies.sh [BUILD_FOLDER]
set -eu

build=${1:-build/mutants/broken}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
mkdir -p "$build"

printf '%s\n' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" > "$build/libraries.txt"

failures=0

# break: unit, run, assertion, sed script
check() {
    unit=$1
    run=$2
    assertion=$3
    edit=$4
    folder=$build/$unit
    mkdir -p "$folder"

    sed "$edit" "rtl/$unit.sv" > "$folder/$unit.sv"
    if cmp -s "rtl/$unit.sv" "$folder/$unit.sv"; then
        echo "FAIL $unit: the edit changed nothing"
        failures=$((failures + 1))
        return
    fi
    diff "rtl/$unit.sv" "$folder/$unit.sv" > "$folder/edit.diff" || true

    python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" |
        sed "s|^rtl/$unit.sv\$|$folder/$unit.sv|" > "$folder/sources.f"
    printf '%s\n' tb/models/fakeram_256x64.sv tb/im2c_tb.sv tb/im2c_invariants.sv >> "$folder/sources.f"

    # shellcheck disable=SC2086
    if SIM_THREADS=1 sh tools/simulate.sh im2c_tb "$folder/sources.f" "$build/libraries.txt" rtl \
        $run +period_ns=1 > "$folder/run.log" 2>&1; then
        status=0
    else
        status=$?
    fi

    message=$(grep -m 1 -o "$assertion: .*" "$folder/run.log" || true)
    count=$(grep -c "$assertion: " "$folder/run.log" || true)
    if [ "$status" -ne 0 ] && [ "$count" -gt 0 ]; then
        echo "PASS $unit: $assertion failed, $count reports ($run, exit $status), first: $message"
    else
        echo "FAIL $unit: $assertion did not fail ($run, exit $status)"
        failures=$((failures + 1))
    fi
}

# swap flag kept when the scheduler leaves idle at the swap boundary
check scheduler "+test=host +rx_phase_ps=2000" software_swap_only_in_idle \
    "/if (boundary && software_swap) begin/{n;s/software_swap <= 1'b0;/software_swap <= software_swap;/}"

# count left at the last unit when a pass starts
check solver "+test=workload +rx_phase_ps=2000" unit_count_zero_outside_config \
    "/if (32'(unit_count) == NUM_UNITS - 1) begin/{n;s/unit_count <= '0;/unit_count <= unit_count;/}"

# y follows the multiplier during the third Newton step instead of taking its product once
check rsqrt "+test=workload +rx_phase_ps=2000" operand_select_stable_in_wait \
    "s/wait_count <= wait_count + 3'd1;/wait_count <= wait_count + 3'd1;\n          if (step == 2'd2) y <= y_next;/"

# snapshot read every cycle of a pass, as before the reads followed the free slots
check solver "+test=workload +rx_phase_ps=2000" snapshot_read_kept \
    "s/(step_next <= 11'sd1023) \&\& grant_ahead\[4\];/(step_next <= 11'sd1023);/"

# solver clock stopped as the solve ends, before its pipelines drain
check solver "+test=workload +rx_phase_ps=2000" solver_clock_stops_at_rest \
    "s/localparam int DRAIN_CYCLES = 16;/localparam int DRAIN_CYCLES = 0;/"

# test enable inverted at the cell, so every gate stays open in functional mode
check clock_gate "+test=host +rx_phase_ps=2000" gate_passes_its_enable \
    "s/\.SE   (test_enable),/.SE   (!test_enable),/"

[ "$failures" -eq 0 ]
