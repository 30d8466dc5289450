#!/bin/sh
# Builds the host unit testbench in Verilator and runs every line of host_runs.txt
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/host/unit}
mkdir -p "$work"
cd "$root"

verilator --binary --timing --assert -Wno-fatal -j 4 --top-module host_tb \
    -f tests/unit/host_files.f --Mdir "$work/obj" -o host_tb > "$work/build.log" 2>&1

grep -v '^#' tests/unit/host_runs.txt | while read -r line; do
    [ -n "$line" ] || continue
    name=$(echo "$line" | tr -d '+' | tr ' =' '_-')
    # shellcheck disable=SC2086
    if "$work/obj/host_tb" $line > "$work/$name.log" 2>&1 && grep -q '^BENCH PASS$' "$work/$name.log" &&
        ! grep -q 'BENCH FAIL\|%Error' "$work/$name.log"; then
        echo "pass $line"
    else
        echo "FAIL $line (see $work/$name.log)"
        touch "$work/failed"
    fi
done

if [ -e "$work/failed" ]; then
    rm -f "$work/failed"
    exit 1
fi
