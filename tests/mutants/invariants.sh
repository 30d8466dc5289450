#!/bin/sh
# The bench with the invariants of tb/im2c_invariants.sv bound into its units. The
# sign-off bench must not reach inside the design, so these runs stand apart from it.
# usage: tests/mutants/invariants.sh [BUILD_FOLDER [DESIGN_JSON]]
set -eu

build=${1:-build/invariants}
design=${2:-design.json}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
mkdir -p "$build"

printf '%s\n' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" > "$build/libraries.txt"

# sources of the design description
# The memory model and the invariants are taken from the folder of the bench, so that
# a patched copy of the bench brings its own.
python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]["files"]
folder = os.path.dirname(bench[0])
print("\n".join([*design["files"], os.path.join(folder, "models/fakeram_256x64.sv"), *bench,
                 os.path.join(folder, "im2c_invariants.sv")]))
' "$design" > "$build/sources.f"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
while read -r source; do
    if [ ! -f "$source" ]; then
        echo "FAIL $source does not exist"
        exit 1
    fi
done < "$build/sources.f"

failures=0

# run: name, plusargs
run() {
    name=$1
    shift
    if SIM_THREADS=${SIM_THREADS:-2} sh tools/simulate.sh "$top" "$build/sources.f" "$build/libraries.txt" rtl \
        "$@" +period_ns=1 > "$build/$name.log" 2>&1; then
        status=0
    else
        status=$?
    fi
    if [ "$status" -ne 0 ] || ! grep -q "BENCH PASS" "$build/$name.log"; then
        echo "FAIL $name: exit $status, $(grep -m 1 "ERROR\|FAIL" "$build/$name.log" || echo "no BENCH PASS")"
        failures=$((failures + 1))
    fi
}

run workload +test=workload +rx_phase_ps=2000
run host +test=host +rx_phase_ps=2000

# Each invariant must have been judged in some cycles, or its pass says nothing.
for invariant in software_swap_only_in_idle unit_count_zero_outside_config operand_select_stable_in_wait \
    snapshot_read_kept solver_clock_stops_at_rest gate_passes_its_enable; do
    cycles=$(sed -n "s/^INVARIANT $invariant, cycles checked: //p" "$build"/*.log | sort -n | tail -1)
    # An assertion names itself in the scope line below its error, the clock gate
    # checker only in the message.
    broken=$(cat "$build"/*.log | awk -v name="$invariant" '
        error { count += hit || $0 ~ ("Scope: .*\\." name "$"); error = 0 }
        /^ERROR: / { error = 1; hit = index($0, ": " name ": ") > 0 }
        END { print count + error * hit }')
    if [ "$broken" -gt 0 ]; then
        echo "FAIL $invariant: broken $broken times"
        failures=$((failures + 1))
    elif [ -n "$cycles" ] && [ "$cycles" -gt 0 ]; then
        echo "PASS $invariant: judged in at least $cycles cycles"
    else
        echo "FAIL $invariant: no cycle was checked"
        failures=$((failures + 1))
    fi
done

[ "$failures" -eq 0 ]
