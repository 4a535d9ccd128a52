#!/usr/bin/env bash
# Runs the workload at STAGE_DEPTH 1, 2 and 3 and holds each to 12 bytes per core cycle into the
# destuffer. A build or run that fails, or a run that prints no figure, fails the check.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}/tb/rate
goal=12
status=0

for depth in 1 2 3; do
    dir=$build/depth$depth
    mkdir -p "$dir"
    if ! make --no-print-directory bench-build BENCH_DIR="$dir" \
            BENCH_DEFINES=+define+VCATRX_STAGE_DEPTH=$depth > "$dir/build.log" 2>&1; then
        echo "STAGE_DEPTH $depth: build failed, see $dir/build.log"
        status=1
        continue
    fi

    log=$dir/workload.log
    if ! "$dir/obj/vcatrx_tb" +test=workload +period_ns=9.645 > "$log" 2>&1; then
        echo "STAGE_DEPTH $depth: the run crashed, see $log"
        status=1
        continue
    fi

    figure=$(awk '$1 == "FIGURE" && $2 == "destuffer_bytes_per_cycle" { value = $3 } END { print value }' "$log")
    reported=$(awk '$1 == "STAGE_DEPTH" { print $2; exit }' "$log")
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    if [ -z "$figure" ]; then
        echo "STAGE_DEPTH $depth: no figure printed, see $log"
        status=1
    elif [ "$reported" != "$depth" ]; then
        echo "STAGE_DEPTH $depth: the design reports depth '$reported', see $log"
        status=1
    elif awk -v f="$figure" -v g="$goal" 'BEGIN { exit !(f < g) }'; then
        echo "STAGE_DEPTH $depth: $figure bytes per cycle, below $goal"
        status=1
    else
        echo "STAGE_DEPTH $depth: $figure bytes per cycle (run: $verdict)"
    fi
done

exit $status
