#!/usr/bin/env bash
# ============================================================================
# run.sh
# Lane testbench and elaboration check
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/lane
mkdir -p "$build"

lane_rtl=$(echo rtl/lane/vpu_lane*.sv)
common_rtl="rtl/common/vpu_clock_gate.sv rtl/common/vpu_sram_64x64.sv"
models="views/sram/fakeregfile_64x64.v tests/models/icg_cell.v"
bench="tests/lane/lane_fp_pkg.sv tests/lane/lane_tb.sv"
fma_rtl=$(echo rtl/lane/vpu_fma*.sv)

# Elaboration
yosys -q -l "$build/elaborate.log" -p "read_slang $common_rtl $models $fma_rtl $lane_rtl; hierarchy -top vpu_lane; proc; check -assert"

# Simulation, with the FMA stand-in and with the FMA of the design
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ps/1ps \
  -j 2 --top-module lane_tb -Mdir "$build/standin" \
  $bench tests/lane/fma_standin/vpu_fma.sv $common_rtl $models $lane_rtl > "$build/standin.log" 2>&1
"$build/standin/Vlane_tb" | tee "$build/standin_run.log"
grep -q "LANE TEST PASS" "$build/standin_run.log"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ps/1ps \
  -j 2 --top-module lane_tb -Mdir "$build/fma" \
  $bench $fma_rtl $common_rtl $models $lane_rtl > "$build/fma.log" 2>&1
"$build/fma/Vlane_tb" | tee "$build/fma_run.log"
grep -q "LANE TEST PASS" "$build/fma_run.log"
