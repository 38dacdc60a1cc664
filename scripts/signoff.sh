#!/usr/bin/env bash
# Full build of release 1.2 to GDS, through release 1.0 and the ECO of
# release 1.1, then the sign-off command and the project's own checks on
# release 1.2; `make signoff` calls this.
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

# release 1.1: the ECO replay_cycles on the final database of release 1.0
step eco_gds make eco-gds LANES="$lanes" NUM_CORES=8
step eco_views make eco-views LANES="$lanes" NUM_CORES=8

# release 1.2: release 1.1's database with the reset pins timed through
# their synchronizers. The configurations of releases 1.0 and 1.1 are not
# run again: their models have no arc from the reset pins, which the model
# check now requires.
step reset_paths_final make reset-paths-final LANES="$lanes" NUM_CORES=8
step reset_paths_views make reset-paths-views LANES="$lanes" NUM_CORES=8

# The sign-off run reads only finished files, so it runs on 6 cores beside
# the project's own checks on the final database of release 1.2.
verdict_of cuprite_ple_reset_paths -j 6 "$@" &
release_run=$!

step check_final make reset-paths-check-final LANES="$lanes" NUM_CORES=8
step report_classes make reset-paths-report-classes LANES="$lanes" NUM_CORES=8
step check_models make reset-paths-check-models LANES="$lanes" NUM_CORES=8
step scan_shift_final make reset-paths-scan-shift-final LANES="$lanes" NUM_CORES=8
step xcheck make eco-xcheck LANES="$lanes"
wait $release_run || failures+=("signoff_run_cuprite_ple_reset_paths")

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "not signed off: ${failures[*]}"
    exit 1
fi
echo "signed off"
