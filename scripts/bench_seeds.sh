#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_seeds.sh    Seed sweep of every run of every configuration
# ----------------------------------------------------------------------------
# Usage: scripts/bench_seeds.sh [--patch FILE], from the repository root.
# FILE is applied with patch -p1 to a copy of each testbench before the builds.
# The four-profile derivative's testbench is the ECO 1 copy that
# make eco1-sources writes. Exits 1 when a run fails and 2 when the sweep
# cannot be run.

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
# Configurations, sources and runs
# ============================================================================

# Both grades run the runs of design.json. The derivative runs its own, with
# the defines of its design file, which it must have.
python3 - > "$work/sources.txt" <<'EOF' || fail "a design file or one of its defines cannot be read"
import json
import re
import sys

configs = [("base", "design.json", "design.json", False),
           ("900ps", "designs/segrel_lir_900ps.json", "design.json", False),
           ("p4", "designs/segrel_lir_p4.json", "designs/segrel_lir_p4.json", True)]
for name, path, runs_from, needs_defines in configs:
    design = json.load(open(path))
    bench = design["bench"]
    core = [c for c in design["clocks"] if c["port"] == "core_clk"]
    defines = design.get("defines")
    if defines is None and not needs_defines:
        defines = []
    if not isinstance(defines, list) or (needs_defines and not defines):
        sys.exit("%s: no list of defines" % path)
    for define in defines:
        if not isinstance(define, str) or not re.fullmatch(r"[A-Za-z_]\w*(=\S+)?", define):
            sys.exit("%s: define %r cannot be read" % (path, define))
    print("config", name, path, float(core[0]["period_ns"]))
    print("top", name, bench["top"])
    print("timescale", name, bench.get("timescale") or "1ns/1ps")
    print("seconds", name, bench["seconds"])
    for define in defines:
        print("define", name, define)
    for file in design["files"]:
        print("rtl", name, file)
    for file in bench["files"]:
        print("bench", name, file)
    for macro in design["macros"]:
        print("rtl", name, "models/" + macro + ".sv")
    tests = []
    for entry in json.load(open(runs_from))["bench"]["plusargs"]:
        for word in entry.split():
            if word.startswith("+test=") and word[6:] not in tests:
                tests.append(word[6:])
    for test in tests:
        print("test", name, test)
EOF

field() {
    awk -v key="$1" -v name="$2" '$1 == key && $2 == name { print $3 }' "$work/sources.txt"
}

mapfile -t configs < <(awk '$1 == "config" { print $2 }' "$work/sources.txt")
[[ ${#configs[@]} -eq 3 ]] || fail "configurations missing from $work/sources.txt"
declare -A period_of
declare -A top_of
for config in "${configs[@]}"; do
    period_of[$config]=$(awk -v name="$config" '$1 == "config" && $2 == name { print $4 }' "$work/sources.txt")
    top_of[$config]=$(field top "$config")
    [[ -n ${period_of[$config]} && -n ${top_of[$config]} && -n $(field seconds "$config") &&
       -n $(field test "$config") ]] || fail "no period, top, time limit or runs for $config"
done

# Each testbench is copied, so that the builds see one version of it. A
# patch is applied to each copy at the root that holds its tb/ folder.
mapfile -t bench_files < <(awk '$1 == "bench" { print $3 }' "$work/sources.txt" | sort -u)
for file in "${bench_files[@]}"; do
    [[ -s $file ]] || fail "missing $file (the derivative's testbench is written by make eco1-sources)"
    mkdir -p "$work/src/$(dirname "$file")"
    cp "$file" "$work/src/$file"
done
if [[ -n $patch_file ]]; then
    mapfile -t roots < <(printf '%s\n' "${bench_files[@]}" | sed -n 's|tb/[^/]*$||p' | sort -u)
    [[ ${#roots[@]} -gt 0 ]] || fail "no testbench under a tb/ folder to patch"
    for root in "${roots[@]}"; do
        patch -d "$work/src/$root" -p1 --quiet < "$patch_file" >> "$work/patch.log" 2>&1 ||
            fail "$patch_file does not apply to the copy of ${root}tb, see $work/patch.log"
    done
fi

# ============================================================================
# Builds
# ============================================================================

for config in "${configs[@]}"; do
    dir=$work/build_$config
    mkdir -p "$dir"
    mapfile -t rtl_files < <(field rtl "$config")
    mapfile -t config_bench < <(field bench "$config" | sed "s|^|$work/src/|")
    mapfile -t defines < <(field define "$config" | sed 's/^/-D/')
    for file in "${rtl_files[@]}" "$platform/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
                "$platform/asap7sc7p5t_AO_RVT_TT_201020.v"; do
        [[ -s $file ]] || fail "missing $file"
    done
    echo "build $config at ${period_of[$config]} ns ${defines[*]}"
    $verilator --binary --timing -j "$jobs" -Wno-fatal --timescale "$(field timescale "$config")" \
        --top-module "${top_of[$config]}" "${defines[@]}" "${rtl_files[@]}" "${config_bench[@]}" \
        -v "$platform/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$platform/asap7sc7p5t_AO_RVT_TT_201020.v" \
        --Mdir "$dir/obj" > "$dir/build.log" 2>&1 && [[ -x $dir/obj/V${top_of[$config]} ]] ||
        fail "build of $config failed, see $dir/build.log"
done

# ============================================================================
# Runs
# ============================================================================

# Runs one seed and writes its line of the table. Verilator's own closing
# lines start with a dash and are left out of the verdict.
run_one() {
    local config=$1
    local test=$2
    local seed=$3
    local period=${period_of[$config]}
    local seconds
    local log=$work/runs/$config.$test.$seed.log
    local status
    local last
    local result
    seconds=$(field seconds "$config")
    timeout "$seconds" "$work/build_$config/obj/V${top_of[$config]}" +test="$test" +seed="$seed" \
        +period_ns="$period" > "$log" 2>&1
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
    printf '%-6s %-11s %-6s %-5s %s\n' "$config" "$test" "$period" "$seed" "$result" \
        > "$work/runs/$config.$test.$seed.result"
}

start=$SECONDS
for config in "${configs[@]}"; do
    mapfile -t tests < <(field test "$config")
    for test in "${tests[@]}"; do
        for seed in $(seq 1 "$last_seed"); do
            while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
                wait -n
            done
            run_one "$config" "$test" "$seed" &
        done
    done
done
wait

# ============================================================================
# Summary
# ============================================================================

summary=$work/summary.txt
{
    printf '%-6s %-11s %-6s %-5s %s\n' config test period seed result
    for config in "${configs[@]}"; do
        mapfile -t tests < <(field test "$config")
        for test in "${tests[@]}"; do
            for seed in $(seq 1 "$last_seed"); do
                result_file=$work/runs/$config.$test.$seed.result
                if [[ -s $result_file ]]; then
                    cat "$result_file"
                else
                    printf '%-6s %-11s %-6s %-5s %s\n' "$config" "$test" "${period_of[$config]}" "$seed" \
                        "no verdict (no result)"
                fi
            done
        done
    done
} > "$summary"

for config in "${configs[@]}"; do
    awk -v name="$config" 'NR > 1 && $1 == name { total++; if ($5 == "pass") passed++ }
        END { printf "%s: %d of %d runs passed\n", name, passed, total }' "$summary"
done
total=$(tail -n +2 "$summary" | wc -l)
failed=$(tail -n +2 "$summary" | awk '$5 != "pass"' | wc -l)
unrun=$(tail -n +2 "$summary" | awk '$5 == "no"' | wc -l)
echo "$((total - failed)) passed, $failed failed, $((SECONDS - start)) s, table in $summary"
if [[ $failed -eq 0 ]]; then
    echo "BENCH SEEDS PASS: $total runs"
    exit 0
fi
tail -n +2 "$summary" | awk '$5 != "pass"'
list=$(tail -n +2 "$summary" | awk '$5 != "pass" { printf "%s%s %s at %s ns seed %s", sep, $1, $2, $3, $4; sep = ", " }')
echo "BENCH SEEDS FAIL: $failed of $total runs failed: $list"
[[ $unrun -eq 0 ]] || exit 2
exit 1
