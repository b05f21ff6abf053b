#!/usr/bin/env bash
# CI steps and summary
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

# Run one step, keep its log, print its verdict
run_step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log"
    fi
}

run_step model_check bash -c "python3 model/check_model.py && python3 model/generate_cases.py --check"
run_step timestamp_unit bash tests/timestamp/run.sh
run_step gating_bench bash tests/gating/run.sh
run_step reset_bench bash tests/resets/run.sh
run_step reset_state make reset-state
run_step reset_state_bad make reset-state-bad
run_step signoff_function signoff run signoff/sextans_ssb.toml --only lock,design,bench,mutants,coverage \
    --out build/ci/signoff_function
run_step signoff_bench_122m88 signoff run signoff/sextans_ssb_122m88.toml --only lock,design,bench \
    --out build/ci/signoff_bench_122m88
run_step flow_place make ci-place
run_step reset_bench_synth bash tests/resets/run.sh --netlist build/sextans_ssb/synth.v
run_step x_check_register_bad make x-check-register-bad
run_step known_misses make known-misses
run_step signoff_early make early
run_step floorplan_check_bad make check-floorplan-bad
run_step own_checks_bad make own-checks-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
