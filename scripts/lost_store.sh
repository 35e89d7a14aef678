#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# lost_store.sh    Stores that Verilator drops across waiting loops
# ----------------------------------------------------------------------------
# Usage, from the repository root:
#   scripts/lost_store.sh [VERILATOR OPTION...]   runs tests/cases/lost_store.sv
#   scripts/lost_store.sh --bench [--patch FILE]  lists stores to static
#                                                 variables that the build of
#                                                 the top-level testbench drops
# Exits 1 when a store is lost, 0 when none is, and 2 when the case or the
# build cannot be run or its output cannot be read.

set -uo pipefail

verilator=${VERILATOR:-verilator}
work=${WORK:-build/lost_store}

fail() {
    echo "LOST STORE CHECK FAIL: $*" >&2
    exit 2
}

version=$($verilator --version) || fail "$verilator does not run"
echo "$version"
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Top-level testbench
# ============================================================================

# The optimizer's trace lists each assignment that it removes, with the
# variable stored. Automatic variables and the compiler's temporaries are
# seen by no other process, so only the other stores are reported.
if [[ ${1:-} == --bench ]]; then
    patch_file=
    [[ ${2:-} == --patch ]] && patch_file=${3:?missing patch file}
    platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    tb_dir=tb
    if [[ -n $patch_file ]]; then
        [[ -s $patch_file ]] || fail "missing $patch_file"
        cp -r tb "$work/tb"
        patch -d "$work" -p1 --quiet < "$patch_file" > "$work/patch.log" 2>&1 ||
            fail "$patch_file does not apply, see $work/patch.log"
        tb_dir=$work/tb
    fi
    echo "testbench: $tb_dir${patch_file:+ with $patch_file}"

    sources=()
    while read -r source; do
        [[ -z $source || $source == \#* ]] && continue
        sources+=("$tb_dir/$(basename "$source")")
    done < tb/files.f
    for file in rtl/files.f "${sources[@]}" "$platform/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
                "$platform/asap7sc7p5t_AO_RVT_TT_201020.v"; do
        [[ -s $file ]] || fail "missing $file"
    done

    $verilator --cc --timing -Wno-fatal --timescale 1ns/1ps --top-module segrel_lir_tb \
        -f rtl/files.f models/fakeram_256x128.sv models/fakeram_256x64.sv \
        -v "$platform/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$platform/asap7sc7p5t_AO_RVT_TT_201020.v" \
        "${sources[@]}" --Mdir "$work/obj" --debugi-V3Life 9 > "$work/life.log" 2>&1 ||
        fail "build failed, see $work/life.log"

    awk '
        /REMOVE\/[A-Z]+ -  ASSIGN / {
            if (open) unread++
            removed++
            open = 1
            match($0, /\{[a-z]+[0-9]+[a-z]+\}/)
            place = substr($0, RSTART + 1, RLENGTH - 2)
            next
        }
        open && /REMOVE\/[A-Z]+ - 2: VARREF .*\[LV\]/ {
            open = 0
            if ($0 ~ /\[VAUTOMI?\]/ || $0 ~ /TEMP *$/)
                next
            match($0, /TOP[^ ]*->[^ ]*/)
            line = place
            gsub(/^[a-z]+|[a-z]+$/, "", line)
            printf "LOST STORE at line %s (source %s) to %s\n", line, place, substr($0, RSTART, RLENGTH)
            lost++
            next
        }
        open && /REMOVE\/[A-Z]+ - 2: / { open = 0; unread++ }
        END {
            if (open) unread++
            printf "LOST STORES %d of %d removed assignments, %d unread\n", lost, removed, unread
            if (removed == 0 || unread > 0) exit 2
            exit (lost > 0)
        }
    ' "$work/life.log"
    exit $?
fi

# ============================================================================
# Reduced case
# ============================================================================

source=tests/cases/lost_store.sv
[[ -s $source ]] || fail "missing $source"
echo "options: ${*:-none}"

if ! $verilator --binary --timing -Wno-fatal "$@" --Mdir "$work/obj" --top-module lost_store \
       "$source" > "$work/build.log" 2>&1; then
    fail "build failed, see $work/build.log"
fi

"$work/obj/Vlost_store" > "$work/run.log" 2>&1
grep -E '^(LOST|KEPT) ' "$work/run.log"
verdict=$(grep -E '^LOST STORES [0-9]+ of [0-9]+' "$work/run.log") || fail "no verdict, see $work/run.log"
set -- $verdict
[[ $3 -eq 0 ]]
