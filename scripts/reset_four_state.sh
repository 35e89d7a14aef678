#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_four_state.sh    Four-state simulation of outputs after reset
# ----------------------------------------------------------------------------
set -euo pipefail

usage() {
    echo "usage: $0 [--rtl DIR | --design FILE] [--patch FILE] [--work DIR]" >&2
    exit 2
}

rtl_dir=rtl
design_file=
patch_file=
work=build/reset/four_state
while [[ $# -gt 0 ]]; do
    case $1 in
        --rtl)   rtl_dir=$2; shift 2 ;;
        --design) design_file=$2; shift 2 ;;
        --patch) patch_file=$2; shift 2 ;;
        --work)  work=$2; shift 2 ;;
        *)       usage ;;
    esac
done

fail() {
    echo "RESET FOUR-STATE FAIL: $*" >&2
    exit 1
}

here=$(cd "$(dirname "$0")/.." && pwd)
cd "$here"
[[ -n ${SIM_RUN:-} ]] || fail "SIM_RUN is not set; run it through make"
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
gate_models=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ao_models=$platform/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
bench=tests/reset/reset_four_state_tb.sv

[[ -z $design_file || -z $patch_file ]] || fail "--patch applies to an RTL folder, not to --design"
for file in ${design_file:-$rtl_dir/files.f} "$bench" models/fakeram_256x128.sv models/fakeram_256x64.sv "$gate_models" "$ao_models"; do
    [[ -s $file ]] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Sources
# ============================================================================

# A planted fault is applied to a copy of the RTL, never to rtl/ itself.
if [[ -n $patch_file ]]; then
    [[ -s $patch_file ]] || fail "missing $patch_file"
    mkdir -p "$work/copy"
    cp -r "$rtl_dir" "$work/copy/rtl"
    patch -d "$work/copy" -p1 --quiet < "$patch_file" > "$work/patch.log" 2>&1 ||
        fail "$patch_file does not apply: see $work/patch.log"
    rtl_dir=$work/copy/rtl
fi

# A derivative's design file gives its sources and defines.
list=$work/files.f
: > "$list"
if [[ -n $design_file ]]; then
    python3 scripts/design_sources.py "$design_file" --list > "$list" || fail "cannot read $design_file"
    while read -r file; do
        [[ $file == +define+* || -s $file ]] || fail "missing $file"
    done < "$list"
else
    while read -r source; do
        [[ -z $source || $source == \#* ]] && continue
        file=$rtl_dir/$(basename "$source")
        [[ -s $file ]] || fail "missing $file"
        echo "$file" >> "$list"
    done < "$rtl_dir/files.f"
fi
printf '%s\n' models/fakeram_256x128.sv models/fakeram_256x64.sv "-v $gate_models" "-v $ao_models" "$bench" >> "$list"

# ============================================================================
# Run and verdict
# ============================================================================

log=$work/run.log
echo "reset_four_state: RTL from ${design_file:-$rtl_dir}${patch_file:+ with $patch_file}"
status=0
$SIM_RUN -f "$list" > "$log" 2>&1 || status=$?

grep -E '^RESET4 ' "$log" | head -n 14 || true
if ! grep -q '^RESET4 both resets released' "$log"; then
    tail -n 20 "$log" >&2
    fail "the simulation did not reach reset release (exit $status): see $log"
fi
if [[ $status -ne 0 ]] || grep -q -E '^RESET4 (FAULT|FAIL)|^ERROR' "$log"; then
    fail "an output is unknown, or not zero while its valid is low (exit $status): see $log"
fi
grep -q '^RESET4 PASS:' "$log" || fail "no verdict in $log"
echo "RESET FOUR-STATE PASS"
