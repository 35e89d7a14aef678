#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco1_faults.sh    Planted faults of ECO 1 against the bench runs
# ----------------------------------------------------------------------------
# Usage: scripts/eco1_faults.sh [DESIGN_FILE], from the repository root, with
# designs/segrel_lir_p4.json by default. Exits 1 when a fault passes every
# run or the present design fails one, and 2 when the faults cannot be run.

set -uo pipefail

verilator=${VERILATOR:-verilator}
design=${1:-designs/segrel_lir_p4.json}
name=$(basename "$design" .json)
work=${WORK:-build/eco1_faults}/$name
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
eco_copy=build/eco_sources/eco1
jobs=4

faults=(overflow_ungated highest_profile default_at_gather flag_late flag_unqualified)

fail() {
    echo "ECO1 FAULTS FAIL: $*" >&2
    exit 2
}

$verilator --version > /dev/null 2>&1 || fail "$verilator does not run"
command -v timeout > /dev/null || fail "timeout is not installed"
command -v patch > /dev/null || fail "patch is not installed"
[[ -s design.json ]] || fail "run from the repository root"
[[ -s $design ]] || fail "missing design file $design"
[[ -s $eco_copy/rtl/lir_error_miss.sv && -s $eco_copy/tb/segrel_lir_tb.sv ]] ||
    fail "missing ECO 1 copy under $eco_copy (make eco1-sources)"
for fault in "${faults[@]}"; do
    [[ -s tests/cases/eco1_fault_$fault.patch ]] || fail "missing tests/cases/eco1_fault_$fault.patch"
done
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Sources, defines and runs of the design file
# ============================================================================

# Files of the ECO 1 copy are taken from each fault's own copy of it
python3 - "$design" "$eco_copy/" > "$work/sources.txt" <<'EOF' || fail "$design cannot be read"
import json
import re
import sys

path, copy = sys.argv[1], sys.argv[2]
design = json.load(open(path))
bench = design["bench"]
core = [c for c in design["clocks"] if c["port"] == "core_clk"]
print("period", float(core[0]["period_ns"]))
print("top", bench["top"])
print("timescale", bench.get("timescale") or "1ns/1ps")
print("seconds", int(bench["seconds"]))
for define in design.get("defines", []):
    if not re.fullmatch(r"[A-Za-z_]\w*(=\S+)?", define):
        sys.exit("%s: define %r cannot be read" % (path, define))
    print("define", define)
names = design["files"] + bench["files"]
if not any(name.startswith(copy) for name in design["files"]):
    sys.exit("%s does not name the ECO 1 copy" % path)
for name in names:
    print("copied" if name.startswith(copy) else "kept", name[len(copy):] if name.startswith(copy) else name)
for macro in design["macros"]:
    print("kept", "models/" + macro + ".sv")
for entry in bench["plusargs"]:
    print("run", entry)
EOF

field() {
    awk -v key="$1" '$1 == key { $1 = ""; sub(/^ /, ""); print }' "$work/sources.txt"
}

period=$(field period)
top=$(field top)
timescale=$(field timescale)
seconds=$(field seconds)
mapfile -t defines < <(field define | sed 's/^/-D/')
mapfile -t copied < <(field copied)
mapfile -t kept < <(field kept)
mapfile -t runs < <(field run)
[[ -n $period && -n $top && -n $seconds && ${#runs[@]} -gt 0 ]] || fail "no period, top, time limit or runs in $design"
for file in "${copied[@]/#/$eco_copy/}" "${kept[@]}" "$platform/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
            "$platform/asap7sc7p5t_AO_RVT_TT_201020.v"; do
    [[ -s $file ]] || fail "missing $file"
done

# ============================================================================
# Builds
# ============================================================================

# Copy of the ECO 1 sources in DIR, with PATCH applied when given
build() {
    local dir=$1
    local patch_file=${2:-}
    mkdir -p "$dir"
    cp -r "$eco_copy/rtl" "$eco_copy/tb" "$dir/"
    if [[ -n $patch_file ]]; then
        patch -d "$dir" -p1 --quiet < "$patch_file" > "$dir/patch.log" 2>&1 ||
            fail "$patch_file does not apply, see $dir/patch.log"
    fi
    $verilator --binary --timing -j "$jobs" -Wno-fatal --timescale "$timescale" --top-module "$top" \
        "${defines[@]}" "${copied[@]/#/$dir/}" "${kept[@]}" \
        -v "$platform/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$platform/asap7sc7p5t_AO_RVT_TT_201020.v" \
        --Mdir "$dir/obj" > "$dir/build.log" 2>&1 && [[ -x $dir/obj/V$top ]] ||
        fail "build in $dir failed, see $dir/build.log"
}

echo "design $design at $period ns ${defines[*]}"
build "$work/present"
for fault in "${faults[@]}"; do
    build "$work/$fault" "tests/cases/eco1_fault_$fault.patch"
done

# ============================================================================
# Runs
# ============================================================================

# Writes pass, fail with the first error, or no verdict for one run. The
# simulator's own closing lines start with a dash and are left out.
run_one() {
    local dir=$1
    local index=$2
    local log=$dir/run$index.log
    local status
    local last
    local result
    # shellcheck disable=SC2086
    timeout "$seconds" "$dir/obj/V$top" ${runs[$index]} +period_ns="$period" > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [[ $status -eq 124 ]]; then
        result="none time-out after $seconds s"
    elif [[ $last == "BENCH PASS" && $status -eq 0 ]] && ! grep -qE '^ERROR |BENCH FAIL|%Error|%Fatal' "$log"; then
        result=pass
    elif grep -q '^BENCH FAIL' "$log"; then
        result="fail $(grep -m 1 '^ERROR ' "$log" | cut -c 1-200)"
    else
        result="none exit $status"
    fi
    echo "$result" > "$dir/run$index.result"
}

start=$SECONDS
for dir in present "${faults[@]}"; do
    for index in "${!runs[@]}"; do
        while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
            wait -n
        done
        run_one "$work/$dir" "$index" &
    done
done
wait

# ============================================================================
# Summary
# ============================================================================

result_of() {
    cat "$1/run$2.result" 2>/dev/null || echo "none no result"
}

unrun=0
not_caught=0
summary=$work/summary.txt
: > "$summary"
for index in "${!runs[@]}"; do
    result=$(result_of "$work/present" "$index")
    printf '%-18s %-28s %s\n' present "${runs[$index]}" "$result" >> "$summary"
    case $result in
        pass) ;;
        none*) unrun=$((unrun + 1)) ;;
        *)
            echo "present design: ${runs[$index]} failed: ${result#fail }"
            not_caught=$((not_caught + 1))
            ;;
    esac
done
for fault in "${faults[@]}"; do
    failed_runs=()
    first_error=
    for index in "${!runs[@]}"; do
        result=$(result_of "$work/$fault" "$index")
        printf '%-18s %-28s %s\n' "$fault" "${runs[$index]}" "$result" >> "$summary"
        case $result in
            pass) ;;
            none*) unrun=$((unrun + 1)) ;;
            *)
                failed_runs+=("$(sed 's/^+test=\([^ ]*\).*/\1/' <<< "${runs[$index]}")")
                [[ -n $first_error ]] || first_error=${result#fail }
                ;;
        esac
    done
    if [[ ${#failed_runs[@]} -eq 0 ]]; then
        echo "$fault: NOT CAUGHT, every run passed"
        not_caught=$((not_caught + 1))
    else
        echo "$fault: caught by ${#failed_runs[@]} of ${#runs[@]} runs: ${failed_runs[*]}"
        echo "    $first_error"
    fi
done
echo "$(grep -c ' pass$' "$summary") runs passed, $((SECONDS - start)) s of runs, table in $summary"
if [[ $unrun -gt 0 ]]; then
    echo "ECO1 FAULTS FAIL: $unrun runs gave no verdict"
    exit 2
fi
if [[ $not_caught -gt 0 ]]; then
    echo "ECO1 FAULTS FAIL: a fault passed every run, or the present design failed a run"
    exit 1
fi
echo "ECO1 FAULTS PASS: ${#faults[@]} faults caught on $name"
