#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh    Scan shift simulation of the stitched netlist
# ----------------------------------------------------------------------------
set -euo pipefail

usage() {
    echo "usage: $0 [--top NAME] [--offset CHAIN:DELTA] [--work DIR] NETLIST SCAN_REPORT" >&2
    exit 2
}

top=segrel_lir
work=build/scan/shift
offsets=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --top)    top=$2; shift 2 ;;
        --offset) offsets+=("$2"); shift 2 ;;
        --work)   work=$2; shift 2 ;;
        -*)       usage ;;
        *)        break ;;
    esac
done
[[ $# -eq 2 ]] || usage
netlist=$1
report=$2

here=$(cd "$(dirname "$0")/.." && pwd)
verilate=${VERILATE:-verilator}
yosys=${YOSYS:-yosys}
threads=${SCAN_THREADS:-4}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

fail() {
    echo "ERROR scan_shift: $*" >&2
    exit 1
}

for file in "$netlist" "$report"; do
    [[ -s $file ]] || fail "missing or empty $file"
done
mkdir -p "$work"

# ============================================================================
# Chain lengths
# ============================================================================

declare -A length
while read -r word chain _ _ _ value _; do
    [[ $word == chain ]] || continue
    length[$chain]=$value
done < "$report"
for chain in 0 1 2 3 4 5 6 7 8; do
    [[ ${length[$chain]:-} =~ ^[0-9]+$ ]] || fail "$report gives no length for chain $chain"
done
for item in "${offsets[@]}"; do
    chain=${item%%:*}
    delta=${item#*:}
    length[$chain]=$(( ${length[$chain]} + delta ))
    echo "chain $chain: expected length moved by $delta to ${length[$chain]}"
done
lengths=${length[0]}
for chain in 1 2 3 4 5 6 7 8; do
    lengths+=,${length[$chain]}
done

# ============================================================================
# Cell models
# ============================================================================

# Sequential and logic cells come from the kit's Liberty functions. The kit's
# own Verilog models use UDP tables, which Verilator does not take.
cells=$work/asap7_cells.v
if [[ ! -s $cells ]]; then
    script=$work/asap7_cells.ys
    : > "$script"
    for vt in LVT RVT SLVT; do
        for lib in "$platform"/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${vt}_TT_nldm_*.lib*; do
            echo "read_liberty -ignore_miss_func $lib" >> "$script"
        done
    done
    echo "write_verilog -noattr $cells.tmp" >> "$script"
    $yosys -q -s "$script" > "$work/asap7_cells.log" 2>&1 || fail "cell models: see $work/asap7_cells.log"
    mv "$cells.tmp" "$cells"
fi

# Macros use the project's own models. Physical-only cells get empty
# modules, and any other cell without a model stops the run.
macros=("$here"/models/fakeram_256x128.sv "$here"/models/fakeram_256x64.sv)
physical=$work/physical_cells.v
: > "$physical"
modelled=$(cat "$cells" "$here/tests/scan/icg_models.sv" "${macros[@]}" |
    sed -n -e 's/^module \([A-Za-z0-9_]*\).*/\1/p' -e 's/^`LIR_ICG_MODEL(\([A-Za-z0-9_]*\)).*/\1/p' | sort -u)
used=$(awk '$1 ~ /^[A-Za-z][A-Za-z0-9_]*$/ && ($2 ~ /^\\/ || $3 ~ /^\(/) {print $1}' "$netlist" |
    grep -v -E '^(module|input|output|inout|wire|assign|endmodule|reg)$' | sort -u)
missing=()
for cell in $(comm -13 <(echo "$modelled") <(echo "$used")); do
    if [[ $cell =~ ^(TAPCELL|FILLER|DECAP) ]]; then
        echo "module $cell (); endmodule" >> "$physical"
    else
        missing+=("$cell")
    fi
done
[[ ${#missing[@]} -eq 0 ]] || fail "no model for ${missing[*]}"

# ============================================================================
# Build and run
# ============================================================================

$verilate --binary --timing -j "$threads" --build-jobs "$threads" \
    --top-module scan_shift_tb -DSCAN_TOP="$top" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique -CFLAGS -O1 \
    --Mdir "$work/obj" -o scan_shift \
    "$cells" "$physical" "$here/tests/scan/icg_models.sv" "${macros[@]}" \
    "$netlist" "$here/tests/scan/scan_shift_tb.sv" > "$work/build.log" 2>&1 ||
    fail "the simulator did not build the netlist: see $work/build.log"

"$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 "+lengths=$lengths" | tee "$work/run.log"
grep -q '^9 passed, 0 failed$' "$work/run.log" || fail "the simulation gave no verdict: see $work/run.log"
