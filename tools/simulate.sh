#!/bin/sh
# Simulator runs of the scan shift and reset checks
# usage: simulate.sh TOP SOURCES LIBRARIES rtl|netlist [PLUSARGS...]
set -eu

top=$1
sources=$2
libraries=$3
kind=$4
shift 4

threads=${SIM_THREADS:-4}
options="--top $top --threads $threads --build-threads $threads"

# Netlists run with zero-delay cells, from X.
if [ "$kind" = netlist ]; then
    options="$options -nospecify"
fi

library_options=""
while read -r library; do
    [ -n "$library" ] && library_options="$library_options -v $library"
done < "$libraries"

# shellcheck disable=SC2086
exec ${SIMULATE:-poppy sim} $options -f "$sources" $library_options "$@"
