#!/bin/sh
# ============================================================================
# activity.sh
# Workload activity of the RTL as SAIF
# ============================================================================
set -eu

cd "$(dirname "$0")/../.."
build=${BUILD:-build}/power
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The bench is built as tb/run.sh builds it, with the trace module bound
# into it. The sensor stub in rtl/top is replaced by its behavioural view.
sources=$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv | grep -v 'rtl/top/droop_thermal_sensor.sv')

verilator --binary --timing --trace-saif -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -j 4 --top-module vpu_tb --Mdir "$build/obj" -o bench \
  tests/models/icg_cell.v views/sram/*.v views/sensor/droop_thermal_sensor_model.sv \
  tb/vpu_sensor_stim_pkg.sv $sources tb/vpu_tb.sv tests/power/power_trace.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------

"$build/obj/bench" +test=workload +seed=5 +period_ns=1.111 +power_trace="$build/workload.saif" \
  > "$build/workload.log" 2>&1 || true
last=$(grep -v -e '^- ' -e '^FIGURE ' "$build/workload.log" | grep . | tail -1)
if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/workload.log"; then
  tail -20 "$build/workload.log"
  echo "activity: workload run failed"
  exit 1
fi
grep '^FIGURE ' "$build/workload.log" || true

# ----------------------------------------------------------------------------
# Netlist names
# ----------------------------------------------------------------------------

tests/power/flatten_saif "$build/workload.saif" vpu_tb/dut "$build/top.saif"
tests/power/flatten_saif "$build/workload.saif" vpu_tb/dut/u_lane0 "$build/lane.saif"
