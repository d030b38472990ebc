#!/bin/bash
# Runs the landing checks and prints one line of totals.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log"
    fi
}


# REFERENCE MODEL AND COMMITTED CASES
step model make model
step cases git diff --exit-code --stat -- tests/cases

# FLOW THROUGH PLACEMENT
step placement make place
step floorplan_checks make check
step equivalence make equivalence EQUIV_NETLIST=build/flow/3_place.v EQUIV_REMOVED_PORTS=scan_out
step scan_shift make scan-sim
step four_state make xstate
step reset_sync make reset-sim
step early_signoff make early

# BENCH
# The mutant check proves some mutants equivalent within a CPU-time limit,
# so the bench runs alone, after the flow, to keep the flow's jobs from
# slowing the proofs.
bench_start=$SECONDS
if signoff run signoff/pisanite_cva.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench \
        > build/ci/bench.log 2>&1; then
    passed=$((passed + 1))
    echo "ci: bench passed in $((SECONDS - bench_start)) s"
else
    failed=$((failed + 1))
    failures+=(bench)
    echo "ci: bench FAILED in $((SECONDS - bench_start)) s, last lines of build/ci/bench.log:"
    tail -n 40 build/ci/bench.log
fi
grep -E "^(PASS|FAIL|OPEN) |FIGURE|figures:" build/ci/bench.log || true

if [ $failed -gt 0 ]; then
    echo "ci: failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
