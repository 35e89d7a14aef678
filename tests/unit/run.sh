#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Build and run the unit testbenches with Verilator
# ----------------------------------------------------------------------------
# Usage: tests/unit/run.sh [NAME...], from the repository root. NAME is a
# testbench without the tb_ prefix. SEED sets the random seed (default 1).
# Each planted fault of a testbench that runs is applied to a copy of rtl/,
# and the testbench must then fail with the error listed for it.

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
  [counter_saturation]="rtl/lir_pkg.sv rtl/lir_sync.sv rtl/lir_clock_gate.sv rtl/lir_secded_encode.sv rtl/lir_table_engine.sv -v $KIT_SEQ"
)
ORDER="secded crc8 reset_sync ring_node clock_gate sram counter_saturation"

# Planted faults: testbench, patch and the error that must appear
FAULT_BENCH=(counter_saturation counter_saturation)
FAULT_PATCH=(tests/cases/counter_wrap.patch tests/cases/counter_count_wins.patch)
FAULT_ERROR=("does not hold at the top" "after a clear that met a count")

for models in "$KIT_SEQ" "$KIT_AO"; do
  if [ ! -f "$models" ]; then
    echo "missing kit cell models: $models" >&2
    exit 2
  fi
done

# Builds and runs one testbench in DIR from SOURCES. Returns 2 when the
# build fails and 1 when the run fails.
run_bench() {
  local top=$1
  local dir=$2
  local sources=$3
  mkdir -p "$dir"

  # The kit's cell models carry specify blocks and timescales that Verilator
  # warns about, so those two warnings are waived for every build.
  if ! $VERILATOR --binary --timing -j 4 --timescale 1ns/1ps \
         -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
         --Mdir "$dir" --top-module "$top" \
         $sources "tests/unit/$top.sv" > "$dir/build.log" 2>&1; then
    return 2
  fi

  "$dir/V$top" +verilator+rand+reset+2 +verilator+seed+"$SEED" > "$dir/run.log" 2>&1
  status=$?
  [ $status -eq 0 ] && tail -n 5 "$dir/run.log" | grep -q "^$top PASS" || return 1
}

cd "$ROOT"
passed=0
failed=0
caught=0
status=0
selected=" ${*:-$ORDER} "
for name in $selected; do
  if [ -z "${SOURCES[$name]:-}" ]; then
    echo "unknown testbench: $name" >&2
    failed=$((failed + 1))
    continue
  fi
  top=tb_$name
  dir=$BUILD/$top
  run_bench "$top" "$dir" "${SOURCES[$name]}"
  case $? in
    0)
      grep "^$top PASS" "$dir/run.log"
      passed=$((passed + 1)) ;;
    2)
      echo "$top: build failed, see $dir/build.log"
      failed=$((failed + 1)) ;;
    *)
      echo "$top: FAIL (exit $status), see $dir/run.log"
      grep -m 5 -E "ERROR|FAIL|Fatal" "$dir/run.log"
      failed=$((failed + 1)) ;;
  esac
done

# Planted faults
for i in "${!FAULT_PATCH[@]}"; do
  name=${FAULT_BENCH[$i]}
  patch_file=${FAULT_PATCH[$i]}
  [[ $selected == *" $name "* ]] || continue
  top=tb_$name
  dir=$BUILD/faults/$(basename "$patch_file" .patch)
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if ! patch -d "$dir" -p1 --quiet < "$patch_file" > "$dir/patch.log" 2>&1; then
    echo "$patch_file: does not apply, see $dir/patch.log"
    failed=$((failed + 1))
    continue
  fi

  sources=
  for word in ${SOURCES[$name]}; do
    [[ $word == rtl/* ]] && word=$dir/$word
    sources="$sources $word"
  done
  run_bench "$top" "$dir" "$sources"
  result=$?
  if [ $result -eq 1 ] && grep -q "^ERROR .*${FAULT_ERROR[$i]}" "$dir/run.log"; then
    echo "$top with $patch_file: failed as expected"
    grep -m 1 "^ERROR .*${FAULT_ERROR[$i]}" "$dir/run.log"
    caught=$((caught + 1))
  else
    echo "$top with $patch_file: the planted fault was not caught (result $result), see $dir"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed, $caught planted faults caught"
[ $failed -eq 0 ]
