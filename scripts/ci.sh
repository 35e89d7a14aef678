#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh    Landing checks, in order, with a closing count
# ----------------------------------------------------------------------------
# Run from the repository root by 'make ci'. Every step must pass; a step
# that cannot run fails.

set -uo pipefail

config=signoff/segrel_lir.toml
grade_config=signoff/segrel_lir_900ps.toml
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

verdict() {
    local out=$1
    grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$out/verdict.txt"
}

signoff_step() {
    local out=$1
    local run_config=$2
    shift 2
    mkdir -p "$out"
    signoff run "$run_config" --out "$out" "$@" | tee "$out.txt"
    local status=${PIPESTATUS[0]}
    tail -n 1 "$out.txt" > "$out/verdict.txt"
    [ "$status" -eq 0 ] && verdict "$out"
}

bench_stores_fail() {
    WORK=build/lost_store_fail scripts/lost_store.sh --bench --patch tests/cases/lost_store_bench.patch
    [ $? -eq 1 ]
}

mkdir -p build/ci

# Specification's bench, design and lock, with mutants
step signoff_function signoff_step build/signoff/ci_function "$config" -j 8 \
    --only lock,design,bench,coverage,mutants

# The 900 ps grade's bench at its own clock
step signoff_function_900ps signoff_step build/signoff/ci_function_900ps "$grade_config" -j 8 \
    --only lock,design,bench

# ECO 1's bench on its patched RTL, model and testbench
step eco_sources make eco1-sources
step signoff_function_eco1 signoff_step build/signoff/ci_function_eco1 signoff/segrel_lir_eco1.toml -j 8 \
    --only lock,design,bench

# The four-profile derivative's bench at its own profile count
step signoff_function_p4 signoff_step build/signoff/ci_function_p4 signoff/segrel_lir_p4.toml -j 8 \
    --only lock,design,bench

# Seeds 1 to 20 of every run at both periods
step bench_seeds scripts/bench_seeds.sh

# Speed grades agree with the main configuration, one abstract serves every
# grade and ECO, and bad inputs fail
step grade_checks make grade-check grade-check-fail grade-summary-fail abstract-check abstract-check-fail

# Unit benches of the leaf modules and the ring node
step unit_benches tests/unit/run.sh

# No store of the testbench lost to the simulator's optimizer, and the
# planted whole-queue store that it must report
step bench_stores scripts/lost_store.sh --bench
step bench_stores_fail bench_stores_fail

# Planted faults of the exact rules at both core periods
step exact_faults scripts/exact_faults.sh

# ECO 1's planted faults against the derivative's runs
step eco1_faults scripts/eco1_faults.sh designs/segrel_lir_p4.json

# Flow through detailed placement, with the chains stitched
step flow make place

# The endpoint check stops on an unclocked flop that is no spare
step endpoint_check make endpoint-check-fail

# Equivalence of the placed netlist, the last of this flow, with the RTL
step equivalence make equiv-place

# Constraints and taps of the placed block
step signoff_early signoff_step build/signoff/ci_early "$config" -j 8 --early build/flow/7_place.def

# The 900 ps grade through detailed placement, and its early sign-off
step flow_900ps make GRADE=900ps place
step signoff_early_900ps signoff_step build/signoff/ci_early_900ps "$grade_config" -j 8 \
    --early build/900ps/flow/7_place.def

# The derivative through detailed placement, and its early sign-off
step flow_p4 make DERIVATIVE=p4 place
step signoff_early_p4 signoff_step build/signoff/ci_early_p4 signoff/segrel_lir_p4.toml -j 8 \
    --early build/p4/flow/7_place.def
step floorplan_p4 make DERIVATIVE=p4 floorplan-check floorplan-check-fail

# Floorplan and scan targets, and the bad inputs that must fail them
step scan_checks make scan-checks

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}" >&2
    exit 1
fi
