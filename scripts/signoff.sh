#!/usr/bin/env bash
# Full build of release 1.0 and of its ECO to GDS, the sign-off command on
# both and the project's own checks on both; `make signoff` calls this.
# Pass --record to renew runs/signoff.csv from this run.
set -uo pipefail
cd "$(dirname "$0")/.."

lanes=$(sed -n 's/^`define CUPRITE_PLE_LANES \([0-9]*\).*/\1/p' rtl/cuprite_ple.v)
log=build/signoff-logs
mkdir -p "$log"
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$log/$name.log" 2>&1; then
        echo "pass $name"
    else
        echo "FAIL $name (log: $log/$name.log)"
        tail -20 "$log/$name.log"
        failures+=("$name")
    fi
}

# release 1.0: layout to GDS and the hand-off views
step gds make gds LANES="$lanes" NUM_CORES=8
if [ ${#failures[@]} -gt 0 ]; then
    echo "signoff: no GDS, nothing further runs"
    exit 1
fi
step views make views LANES="$lanes" NUM_CORES=8

# the sign-off command on one configuration
verdict_of() {
    local name=$1
    shift
    signoff run "signoff/$name.toml" --out "build/signoff/$name" "$@" > "$log/signoff_run_$name.log" 2>&1
    local status=$?
    echo "=== signoff run $name"
    tail -1 "$log/signoff_run_$name.log"
    tail -1 "$log/signoff_run_$name.log" | grep -q "^SIGNOFF PASS" || return 1
    return $status
}

# Release 1.0's sign-off run reads only finished files, so it runs on 6 cores
# beside the ECO's 8 threads. The make steps stay in one process, because two
# makes would rewrite the same stage stamps at once.
verdict_of cuprite_ple -j 6 "$@" &
release_run=$!

# release 1.1: the ECO replay_cycles on the final database of release 1.0
step eco_gds make eco-gds LANES="$lanes" NUM_CORES=8
step eco_views make eco-views LANES="$lanes" NUM_CORES=8

wait $release_run || failures+=("signoff_run_cuprite_ple")
verdict_of cuprite_ple_replay_cycles "$@" || failures+=("signoff_run_cuprite_ple_replay_cycles")

# the project's own checks on each final database
step check_final make check-final LANES="$lanes" NUM_CORES=8
step report_classes make report-classes LANES="$lanes" NUM_CORES=8
step check_models make check-models LANES="$lanes" NUM_CORES=8
step scan_shift_final make scan-shift-final LANES="$lanes"
step xcheck make xcheck
step eco_check_final make eco-check-final LANES="$lanes" NUM_CORES=8
step eco_report_classes make eco-report-classes LANES="$lanes" NUM_CORES=8
step eco_check_models make eco-check-models LANES="$lanes" NUM_CORES=8
step eco_scan_shift_final make eco-scan-shift-final LANES="$lanes" NUM_CORES=8
step eco_xcheck make eco-xcheck LANES="$lanes"

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "not signed off: ${failures[*]}"
    exit 1
fi
echo "signed off"
