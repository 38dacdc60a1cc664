#!/usr/bin/env bash
# Full build to GDS, the sign-off command and the project's own checks; `make signoff` calls this.
# Pass --record to renew runs/signoff.csv from this run.
set -uo pipefail
cd "$(dirname "$0")/.."

lanes=$(sed -n 's/^`define CUPRITE_PLE_LANES \([0-9]*\).*/\1/p' rtl/cuprite_ple.v)
log=build/signoff-logs
out=build/signoff/cuprite_ple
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

# layout to GDS and the hand-off views
step gds make gds LANES="$lanes" NUM_CORES=8
if [ ${#failures[@]} -gt 0 ]; then
    echo "signoff: no GDS, nothing further runs"
    exit 1
fi
step views make views LANES="$lanes" NUM_CORES=8

# the sign-off command
echo "=== signoff run"
signoff run signoff/cuprite_ple.toml --out "$out" "$@" > "$log/signoff_run.log" 2>&1
status=$?
verdict=$(tail -1 "$log/signoff_run.log")
echo "$verdict"
case "$verdict" in
    "SIGNOFF PASS"*) ;;
    *) failures+=("signoff_run (exit $status)") ;;
esac

# the project's own checks
step check_final make check-final LANES="$lanes" NUM_CORES=8
step report_classes make report-classes LANES="$lanes" NUM_CORES=8
step check_models make check-models LANES="$lanes" NUM_CORES=8
step scan_shift_final make scan-shift-final LANES="$lanes"
step xcheck make xcheck

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "not signed off: ${failures[*]}"
    exit 1
fi
echo "signed off"
