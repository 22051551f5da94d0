#!/bin/bash
# ============================================================================
# run.sh
# Builds and runs the periphery testbenches
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/periph
mkdir -p "$build"
cd "$root"

common="rtl/common/vpu_clock_gate.sv rtl/common/vpu_sync.sv rtl/common/vpu_reset_sync.sv rtl/common/vpu_sram_128x64.sv tests/models/icg_cell.v views/sram/fakeregfile_128x64.v"
failures=0

# The clock-gate cell model is a latch in a file not named after its module,
# only the benches carry a timescale, and the register-port bench uses
# random delays
build_bench() {
  local bench=$1
  shift
  rm -rf "$build/$bench"
  verilator --binary --timing --assert -j 2 \
    -Wno-DECLFILENAME -Wno-LATCH -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module "$bench" -Mdir "$build/$bench" \
    $common "$@" "tests/periphery/$bench.sv" > "$build/$bench.build.log" 2>&1
}

run_bench() {
  local bench=$1
  local seed=$2
  local log=$build/$bench.seed$seed.log
  "$build/$bench/V$bench" +verilator+seed+"$seed" > "$log" 2>&1
  if grep -q "^PASS $bench" "$log" && ! grep -q "%Error" "$log"; then
    echo "PASS $bench seed $seed"
  else
    echo "FAIL $bench seed $seed (see $log)"
    grep -m 5 -E "ERROR|%Error" "$log"
    failures=$((failures + 1))
  fi
}

# Build
declare -A sources=(
  [tb_load_queue]="rtl/top/vpu_load_queue.sv"
  [tb_store_queue]="rtl/top/vpu_store_queue.sv"
  [tb_regport]="rtl/top/vpu_regport.sv"
  [tb_csr]="rtl/top/vpu_csr.sv"
  [tb_sensor_if]="tb/vpu_sensor_stim_pkg.sv views/sensor/droop_thermal_sensor_model.sv rtl/top/vpu_sensor_if.sv"
)
benches="tb_load_queue tb_store_queue tb_regport tb_csr tb_sensor_if"

for bench in $benches; do
  if ! build_bench "$bench" ${sources[$bench]}; then
    echo "FAIL $bench build (see $build/$bench.build.log)"
    tail -n 20 "$build/$bench.build.log"
    failures=$((failures + 1))
  fi
done

# Run, with several seeds where clock phase or stimulus is random
for bench in $benches; do
  if [ -x "$build/$bench/V$bench" ]; then
    for seed in 1 2 3 4; do
      run_bench "$bench" "$seed"
    done
  fi
done

# Four-state pass with Icarus, one seed
for bench in $benches; do
  log=$build/$bench.icarus.log
  rm -f "$build/$bench.vvp"
  if iverilog -g2012 -s "$bench" -o "$build/$bench.vvp" $common ${sources[$bench]} "tests/periphery/$bench.sv" > "$log" 2>&1 \
     && vvp -n "$build/$bench.vvp" >> "$log" 2>&1 \
     && grep -q "^PASS $bench" "$log"; then
    echo "PASS $bench icarus"
  else
    echo "FAIL $bench icarus (see $log)"
    grep -m 5 -E "ERROR|error" "$log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "periphery: $failures failures"
  exit 1
fi
echo "periphery: all benches passed"
