#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Build and run the unit testbenches with Verilator
# ----------------------------------------------------------------------------
# Usage: tests/unit/run.sh [NAME...], from the repository root. NAME is a
# testbench without the tb_ prefix. SEED sets the random seed (default 1).

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit}
SEED=${SEED:-1}
VERILATOR=${VERILATOR:-verilator}
KIT_SEQ=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_AO=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

# Sources of each testbench
declare -A SOURCES=(
  [secded]="rtl/lir_secded_encode.sv rtl/lir_secded_decode.sv"
  [crc8]="rtl/lir_crc8.sv"
  [reset_sync]="rtl/lir_reset_sync.sv -v $KIT_AO"
  [ring_node]="rtl/lir_pkg.sv rtl/lir_sync.sv rtl/lir_reset_sync.sv rtl/lir_ring_node.sv -v $KIT_AO"
  [clock_gate]="rtl/lir_clock_gate.sv -v $KIT_SEQ"
  [sram]="rtl/lir_sram_256x128.sv rtl/lir_sram_256x64.sv models/fakeram_256x128.sv models/fakeram_256x64.sv"
)
ORDER="secded crc8 reset_sync ring_node clock_gate sram"

for models in "$KIT_SEQ" "$KIT_AO"; do
  if [ ! -f "$models" ]; then
    echo "missing kit cell models: $models" >&2
    exit 2
  fi
done

cd "$ROOT"
passed=0
failed=0
for name in ${*:-$ORDER}; do
  if [ -z "${SOURCES[$name]:-}" ]; then
    echo "unknown testbench: $name" >&2
    failed=$((failed + 1))
    continue
  fi
  top=tb_$name
  dir=$BUILD/$top
  log=$dir/run.log
  mkdir -p "$dir"

  # The kit's cell models carry specify blocks and timescales that Verilator
  # warns about, so those two warnings are waived for every build.
  if ! $VERILATOR --binary --timing -j 4 --timescale 1ns/1ps \
         -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
         --Mdir "$dir" --top-module "$top" \
         ${SOURCES[$name]} "tests/unit/$top.sv" > "$dir/build.log" 2>&1; then
    echo "$top: build failed, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi

  "$dir/V$top" +verilator+rand+reset+2 +verilator+seed+"$SEED" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && tail -n 5 "$log" | grep -q "^$top PASS"; then
    grep "^$top PASS" "$log"
    passed=$((passed + 1))
  else
    echo "$top: FAIL (exit $status), see $log"
    grep -m 5 -E "ERROR|FAIL|Fatal" "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
