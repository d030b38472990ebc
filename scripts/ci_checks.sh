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

# IRQ_PENDING CHANGE
# The patched bench on the patched RTL in the four-state simulator, and each bench on the other RTL.
step irq_bench make sim-irq
step irq_bench_faults make check-irq-bench-faults

# BENCH
# The mutant check proves some mutants equivalent within a CPU-time limit,
# so the benches run alone, after the flow, to keep the flow's jobs from
# slowing the proofs. The first also plants the faults of tests/faults/ in a
# copy of the project, where the bench must fail. The second is the patched
# bench of revisions A1 and B1 on their patched RTL, and the third the grade's.
signoff_step() {
    local name=$1 config=$2 checks=$3
    local start=$SECONDS
    if signoff run "$config" --only "$checks" --out "build/signoff/$name" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
        tail -n 40 "build/ci/$name.log"
    fi
    grep -E "^(PASS|FAIL|OPEN) |FIGURE|figures:" "build/ci/$name.log" || true
}

signoff_step bench signoff/pisanite_cva.toml lock,design,bench,coverage,mutants,faults
signoff_step bench_a1 signoff/pisanite_cva_a1.toml lock,design,bench
# The bench on revision A's RTL at the 1.2 GHz grade's period (0.833 ns).
signoff_step bench_1200 signoff/pisanite_cva_1200.toml lock,design,bench

if [ $failed -gt 0 ]; then
    echo "ci: failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
