#!/bin/bash
# Every check that a landing must pass, each run even when an earlier one failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

check() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > build/ci/$name.log 2>&1; then
        passed=$((passed + 1))
        tail -3 build/ci/$name.log
        echo "== $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -30 build/ci/$name.log
        echo "== $name FAILED (build/ci/$name.log)"
    fi
}

check model python3 -m unittest discover -s model
check function signoff run signoff/frc.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
check layout make timing picture
check floorplan make check_floorplan
check floorplan_fault make check_floorplan_fault
check layout_fault make layout_fault
check equivalence make equiv
check early make early
check early_ihp make early_ihp
check ihp_timing make sta_ihp
check wrappers make test_wrappers
check reset_states make check_xstates
check reset_states_fault make check_xstates_fault
check taps3 make check_taps3
check taps3_fault make check_taps3_fault
check survivors make check_survivors
check survivors_fault make check_survivors_fault
check distribution_fault make check_distribution_fault
check scan make check_scan
check scan_fault make check_scan_fault
check streams make check_streams
check resets make check_resets
check reset_crossings make check_reset_crossings
check reset_crossings_fault make check_reset_crossings_fault
check idle_gate make check_idle_gate
check idle_gate_fault make check_idle_gate_fault

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
