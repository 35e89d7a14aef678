#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# exact_faults.sh    Planted faults and late synchronizers of the exact rules
# ----------------------------------------------------------------------------
# Usage: scripts/exact_faults.sh, from the repository root. Exits 1 when a
# case is not as expected and 2 when the cases cannot be set up.

set -uo pipefail

verilator=${VERILATOR:-verilator}
work=${WORK:-build/exact_faults}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Core periods of the two speed grades
periods=(0.9 1.0)

# Patch in tests/cases, run, and the error of its exact rule
patches=(default_subif_late default_subif_early core_reset_early core_reset_late ring_state_from_retime)
runs=(commands commands reset_core reset_core reset_ring)
errors=(
    'result sampled at C9, new value due from C9\)'
    'result sampled at C8, new value due from C9'
    'no result at edge 3 after core_rst_n fell'
    'at edge 4 after core_rst_n fell'
    'sampled at E2 after ring_rst_n fell did not act'
)

# Patches in tests/cases of a synchronizer stage that resolves a cycle
# late, and the run that must still pass with each
late_patches=(request_sync_late ring_state_sync_late)
late_runs=(reset_ring reset_ring)

fail() {
    echo "EXACT FAULTS CHECK FAIL: $*" >&2
    exit 2
}

$verilator --version > /dev/null 2>&1 || fail "$verilator does not run"
[[ -s design.json ]] || fail "run from the repository root"
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Sources from design.json
# ============================================================================

python3 - > "$work/sources.txt" <<'EOF' || fail "design.json cannot be read"
import json
design = json.load(open("design.json"))
bench = design["bench"]
print("top", bench["top"])
print("timescale", bench.get("timescale") or "1ns/1ps")
for name in design["files"]:
    print("rtl", name)
for name in bench["files"]:
    print("bench", name)
for name in design["macros"]:
    print("macro", "models/" + name + ".sv")
for entry in bench["plusargs"]:
    print("run", entry)
EOF

top=$(awk '$1 == "top" { print $2 }' "$work/sources.txt")
timescale=$(awk '$1 == "timescale" { print $2 }' "$work/sources.txt")
mapfile -t rtl_files < <(awk '$1 == "rtl" { print $2 }' "$work/sources.txt")
mapfile -t other_files < <(awk '$1 == "bench" || $1 == "macro" { print $2 }' "$work/sources.txt")
for file in "${rtl_files[@]}" "${other_files[@]}" "$platform/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
            "$platform/asap7sc7p5t_AO_RVT_TT_201020.v"; do
    [[ -s $file ]] || fail "missing $file"
done
[[ -n $top && ${#rtl_files[@]} -gt 0 ]] || fail "no top or no RTL in design.json"

# Plusargs of a run, as design.json lists them
plusargs_of() {
    awk -v run="+test=$1" '$1 == "run" && $2 == run { $1 = ""; print; exit }' "$work/sources.txt"
}
for run in "${runs[@]}" "${late_runs[@]}"; do
    [[ -n $(plusargs_of "$run") ]] || fail "no run $run in design.json"
done

# ============================================================================
# Build and run
# ============================================================================

# Builds the testbench in DIR from the RTL copy under DIR
build() {
    local dir=$1
    local sources=()
    for file in "${rtl_files[@]}"; do
        sources+=("$dir/$file")
    done
    $verilator --binary --timing -j 4 -Wno-fatal --timescale "$timescale" --top-module "$top" \
        "${sources[@]}" "${other_files[@]}" \
        -v "$platform/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$platform/asap7sc7p5t_AO_RVT_TT_201020.v" \
        --Mdir "$dir/obj" > "$dir/build.log" 2>&1 && [[ -x $dir/obj/V$top ]]
}

# Runs RUN at PERIOD and prints the bench's last line. Verilator's own
# closing lines start with a dash and are left out.
run_bench() {
    local dir=$1
    local run=$2
    local period=$3
    local log=$dir/$run.$period.log
    "$dir/obj/V$top" $(plusargs_of "$run") +period_ns="$period" > "$log" 2>&1
    echo "exit $?" >> "$log"
    grep -v '^- ' "$log" | grep -v '^exit ' | tail -n 1
}

# Runs RUN at PERIOD and tells whether it passed. Sets last to the bench's
# last line.
bench_passes() {
    local dir=$1
    local run=$2
    local period=$3
    local log=$dir/$run.$period.log
    last=$(run_bench "$dir" "$run" "$period")
    [[ $last == "BENCH PASS" ]] && grep -q '^exit 0$' "$log" && ! grep -qE '^ERROR |BENCH FAIL|%Error|%Fatal' "$log"
}

failed=0
caught=0
passed=0
start=$SECONDS

report() {
    printf '%-22s %-11s %s ns  %s\n' "$1" "$2" "$3" "$4"
}

# Reports every period of RUN as failed
fail_periods() {
    local period
    for period in "${periods[@]}"; do
        report "$1" "$2" "$period" "FAIL, $3"
        failed=$((failed + 1))
    done
}

# Copies rtl/ to DIR, applies the patch NAME and builds. A patch that is
# missing or does not apply, and a failed build, fail every period of RUN.
build_patched() {
    local name=$1
    local run=$2
    local dir=$3
    local patch_file=tests/cases/$name.patch
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    if [[ ! -s $patch_file ]] || ! patch -d "$dir" -p1 --quiet < "$patch_file" > "$dir/patch.log" 2>&1; then
        fail_periods "$name" "$run" "$patch_file is missing or does not apply, see $dir/patch.log"
        return 1
    fi
    if ! build "$dir"; then
        fail_periods "$name" "$run" "build failed, see $dir/build.log"
        return 1
    fi
}

# Present design, for the runs that the patches use
dir=$work/clean
mkdir -p "$dir"
cp -r rtl "$dir/rtl"
clean_runs=$(printf '%s\n' "${runs[@]}" "${late_runs[@]}" | sort -u)
if ! build "$dir"; then
    for run in $clean_runs; do
        fail_periods none "$run" "build failed, see $dir/build.log"
    done
else
    for run in $clean_runs; do
        for period in "${periods[@]}"; do
            if bench_passes "$dir" "$run" "$period"; then
                report none "$run" "$period" "pass"
                passed=$((passed + 1))
            else
                report none "$run" "$period" "FAIL, ends with '$last', see $dir/$run.$period.log"
                failed=$((failed + 1))
            fi
        done
    done
fi

# Each planted fault
for i in "${!patches[@]}"; do
    name=${patches[$i]}
    run=${runs[$i]}
    dir=$work/$name
    build_patched "$name" "$run" "$dir" || continue
    for period in "${periods[@]}"; do
        last=$(run_bench "$dir" "$run" "$period")
        log=$dir/$run.$period.log
        error=$(grep -m 1 -E "^ERROR .*${errors[$i]}" "$log")
        if [[ $last != "BENCH PASS" ]] && [[ -n $error ]]; then
            report "$name" "$run" "$period" "failed as expected"
            echo "    $error"
            caught=$((caught + 1))
        else
            report "$name" "$run" "$period" "FAIL, not caught by its rule, ends with '$last', see $log"
            failed=$((failed + 1))
        fi
    done
done

# Each late synchronizer stage, which the run must pass
for i in "${!late_patches[@]}"; do
    name=${late_patches[$i]}
    run=${late_runs[$i]}
    dir=$work/$name
    build_patched "$name" "$run" "$dir" || continue
    for period in "${periods[@]}"; do
        if bench_passes "$dir" "$run" "$period"; then
            report "$name" "$run" "$period" "pass"
            passed=$((passed + 1))
        else
            report "$name" "$run" "$period" "FAIL, ends with '$last', see $dir/$run.$period.log"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $caught caught, $failed not as expected, $((SECONDS - start)) s"
[[ $failed -eq 0 ]] || exit 1
