#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_seeds.sh    Seed sweep of every run at both periods
# ----------------------------------------------------------------------------
# Usage: scripts/bench_seeds.sh [--patch FILE], from the repository root.
# FILE is applied with patch -p1 to a copy of the testbench before the builds.
# Exits 1 when a run fails and 2 when the sweep cannot be run.

set -uo pipefail

verilator=${VERILATOR:-verilator}
work=${WORK:-build/bench_seeds}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
last_seed=20
jobs=4

fail() {
    echo "BENCH SEEDS FAIL: $*" >&2
    exit 2
}

patch_file=
case ${1:-} in
    "")      ;;
    --patch) patch_file=${2:-} ; [[ -s $patch_file ]] || fail "missing patch file '$patch_file'" ;;
    *)       fail "usage: $0 [--patch FILE]" ;;
esac

$verilator --version > /dev/null 2>&1 || fail "$verilator does not run"
command -v timeout > /dev/null || fail "timeout is not installed"
[[ -s design.json ]] || fail "run from the repository root"
rm -rf "$work"
mkdir -p "$work/runs"

# ============================================================================
# Sources and runs of both grades
# ============================================================================

# One grade per design file, at the period of its core clock
python3 - > "$work/sources.txt" <<'EOF' || fail "design.json or designs/segrel_lir_900ps.json cannot be read"
import json
tests = []
for path in ("design.json", "designs/segrel_lir_900ps.json"):
    design = json.load(open(path))
    bench = design["bench"]
    core = [c for c in design["clocks"] if c["port"] == "core_clk"]
    print("grade", path, float(core[0]["period_ns"]))
    print("top", bench["top"])
    print("timescale", bench.get("timescale") or "1ns/1ps")
    print("seconds", bench["seconds"])
    for name in design["files"]:
        print("rtl", path, name)
    for name in bench["files"]:
        print("bench", path, name)
    for name in design["macros"]:
        print("rtl", path, "models/" + name + ".sv")
    for entry in bench["plusargs"] if path == "design.json" else []:
        for word in entry.split():
            if word.startswith("+test=") and word[6:] not in tests:
                tests.append(word[6:])
for name in tests:
    print("test", name)
EOF

top=$(awk '$1 == "top" { print $2; exit }' "$work/sources.txt")
timescale=$(awk '$1 == "timescale" { print $2; exit }' "$work/sources.txt")
seconds=$(awk '$1 == "seconds" { print $2; exit }' "$work/sources.txt")
mapfile -t grades < <(awk '$1 == "grade" { print $2 }' "$work/sources.txt")
mapfile -t tests < <(awk '$1 == "test" { print $2 }' "$work/sources.txt")
[[ -n $top && -n $seconds && ${#grades[@]} -eq 2 && ${#tests[@]} -gt 0 ]] ||
    fail "no top, time limit, grades or runs in the design files"

# The testbench is copied, so that the builds see one version of it
mapfile -t bench_files < <(awk '$1 == "bench" { print $3 }' "$work/sources.txt" | sort -u)
for file in "${bench_files[@]}"; do
    [[ -s $file ]] || fail "missing $file"
    mkdir -p "$work/src/$(dirname "$file")"
    cp "$file" "$work/src/$file"
done
if [[ -n $patch_file ]]; then
    patch -d "$work/src" -p1 --quiet < "$patch_file" > "$work/patch.log" 2>&1 ||
        fail "$patch_file does not apply, see $work/patch.log"
fi

# ============================================================================
# Builds
# ============================================================================

declare -A period_of
for grade in "${grades[@]}"; do
    period=$(awk -v grade="$grade" '$1 == "grade" && $2 == grade { print $3 }' "$work/sources.txt")
    period_of[$grade]=$period
    dir=$work/build_$period
    mkdir -p "$dir"
    mapfile -t rtl_files < <(awk -v grade="$grade" '$1 == "rtl" && $2 == grade { print $3 }' "$work/sources.txt")
    mapfile -t grade_bench < <(awk -v grade="$grade" -v src="$work/src/" \
                                   '$1 == "bench" && $2 == grade { print src $3 }' "$work/sources.txt")
    for file in "${rtl_files[@]}" "$platform/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
                "$platform/asap7sc7p5t_AO_RVT_TT_201020.v"; do
        [[ -s $file ]] || fail "missing $file"
    done
    echo "build $period ns from $grade"
    $verilator --binary --timing -j "$jobs" -Wno-fatal --timescale "$timescale" --top-module "$top" \
        "${rtl_files[@]}" "${grade_bench[@]}" \
        -v "$platform/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$platform/asap7sc7p5t_AO_RVT_TT_201020.v" \
        --Mdir "$dir/obj" > "$dir/build.log" 2>&1 && [[ -x $dir/obj/V$top ]] ||
        fail "build at $period ns failed, see $dir/build.log"
done

# ============================================================================
# Runs
# ============================================================================

# Runs one seed and writes its line of the table. Verilator's own closing
# lines start with a dash and are left out of the verdict.
run_one() {
    local test=$1
    local period=$2
    local seed=$3
    local log=$work/runs/$test.$period.$seed.log
    local status
    local last
    local result
    timeout "$seconds" "$work/build_$period/obj/V$top" +test="$test" +seed="$seed" +period_ns="$period" \
        > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [[ $status -eq 124 ]]; then
        result="no verdict (time-out after $seconds s)"
    elif [[ $last == "BENCH PASS" && $status -eq 0 ]] && ! grep -qE '^ERROR |BENCH FAIL|%Error|%Fatal' "$log"; then
        result=pass
    elif grep -q '^BENCH FAIL' "$log"; then
        result="fail ($(grep -m 1 '^ERROR ' "$log" | cut -c 1-160))"
    else
        result="no verdict (exit $status)"
    fi
    printf '%-11s %-6s %-5s %s\n' "$test" "$period" "$seed" "$result" > "$work/runs/$test.$period.$seed.result"
}

start=$SECONDS
for grade in "${grades[@]}"; do
    for test in "${tests[@]}"; do
        for seed in $(seq 1 "$last_seed"); do
            while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
                wait -n
            done
            run_one "$test" "${period_of[$grade]}" "$seed" &
        done
    done
done
wait

# ============================================================================
# Summary
# ============================================================================

summary=$work/summary.txt
{
    printf '%-11s %-6s %-5s %s\n' test period seed result
    for grade in "${grades[@]}"; do
        for test in "${tests[@]}"; do
            for seed in $(seq 1 "$last_seed"); do
                result_file=$work/runs/$test.${period_of[$grade]}.$seed.result
                if [[ -s $result_file ]]; then
                    cat "$result_file"
                else
                    printf '%-11s %-6s %-5s %s\n' "$test" "${period_of[$grade]}" "$seed" "no verdict (no result)"
                fi
            done
        done
    done
} > "$summary"

total=$(tail -n +2 "$summary" | wc -l)
failed=$(tail -n +2 "$summary" | awk '$4 != "pass"' | wc -l)
unrun=$(tail -n +2 "$summary" | awk '$4 == "no"' | wc -l)
echo "$((total - failed)) passed, $failed failed, $((SECONDS - start)) s, table in $summary"
if [[ $failed -eq 0 ]]; then
    echo "BENCH SEEDS PASS: $total runs"
    exit 0
fi
tail -n +2 "$summary" | awk '$4 != "pass"'
list=$(tail -n +2 "$summary" | awk '$4 != "pass" { printf "%s%s at %s ns seed %s", sep, $1, $2, $3; sep = ", " }')
echo "BENCH SEEDS FAIL: $failed of $total runs failed: $list"
[[ $unrun -eq 0 ]] || exit 2
exit 1
