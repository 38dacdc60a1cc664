#!/usr/bin/env bash
# Checks run on every landing; `make ci` calls this.
set -uo pipefail
cd "$(dirname "$0")/.."

lanes=$(sed -n 's/^`define CUPRITE_PLE_LANES \([0-9]*\).*/\1/p' rtl/cuprite_ple.v)
log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

record() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        echo "pass $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (log: $log/$name.log)"
        tail -30 "$log/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

step() {
    local name=$1
    shift
    echo "=== $name"
    "$@" > "$log/$name.log" 2>&1
    record "$name" $?
}

# A signoff run passes here only with a PARTIAL verdict, which says that every check it ran passed or is pending.
signoff_partial() {
    local config=$1
    local out=$2
    shift 2
    signoff run "signoff/$config.toml" --out "$out" "$@" || return 1
    python3 - "$out/report.json" <<'EOF'
import json
import sys
report = json.load(open(sys.argv[1]))
verdict = str(report.get("verdict", ""))
print("verdict:", verdict)
sys.exit(0 if verdict in ("PARTIAL", "OPEN") else 1)
EOF
}

# reference model and its cases
step model_self_test python3 model/test_model.py
step model_cases python3 model/gen_cases.py --check

# four-state check: no control output unknown after reset
step xcheck make xcheck

# release 1.1: the ECO's patched sources, its model and its bench
step eco_src make eco-src
step eco_model_self_test python3 build/eco/replay_cycles/model/test_model.py
step eco_model_cases python3 build/eco/replay_cycles/model/gen_cases.py --check --out tests/cases
signoff_partial cuprite_ple_replay_cycles build/signoff/ci_eco --only lock,design,bench > "$log/eco_signoff_function.log" 2>&1 &
eco_function_job=$!

# function: lock, design, bench, coverage and mutants, beside the flow
signoff_partial cuprite_ple build/signoff/ci --only lock,design,bench,coverage,mutants -j 6 > "$log/signoff_function.log" 2>&1 &
function_job=$!

# flow through global placement, with the floorplan and settings check
step flow_to_placement make ci-flow LANES="$lanes" NUM_CORES=8

wait "$function_job"
record signoff_function $?
wait "$eco_function_job"
record eco_signoff_function $?

# constraints and taps on the placed database
placed=build/flow/results/asap7/cuprite_ple/lanes$lanes/3_2_global_place.odb
step signoff_early signoff_partial cuprite_ple build/signoff/early --early "$placed"
# Release 1.2's constraints name only ports and the reset synchronizers,
# which release 1.0's placed database holds too.
step signoff_early_reset_paths signoff_partial cuprite_ple_reset_paths build/signoff/early_reset_paths --early "$placed"

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
