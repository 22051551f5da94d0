#!/usr/bin/env bash
# ============================================================================
# run.sh
# Top-level smoke tests and elaboration check
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/topa
mkdir -p "$build"
cd "$root"

# Sources
top_sources=$(echo rtl/top/*.sv | tr " " "\n" | grep -v droop_thermal_sensor.sv | tr "\n" " ")
lane_sources=$(echo rtl/lane/*.sv)

# Elaboration with the sensor stub as a black box and the kit's clock gate
icg_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
yosys -q -l "$build/elaborate.log" -p "read_liberty -lib $icg_lib; \
  read_slang rtl/common/*.sv views/sram/*.v $lane_sources rtl/top/*.sv \
  --top vpu_top --empty-blackboxes; hierarchy -check -top vpu_top" > /dev/null || {
  grep -i error "$build/elaborate.log" | head -20
  exit 1
}
echo "elaboration of vpu_top: pass"

# Simulation build
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -Mdir "$build/obj" -o top_smoke \
  tb/vpu_sensor_stim_pkg.sv views/sensor/droop_thermal_sensor_model.sv \
  tests/models/icg_cell.v views/sram/*.v rtl/common/*.sv $lane_sources $top_sources \
  tests/top/top_smoke_tb.sv > "$build/verilator.log" 2>&1 || {
  tail -40 "$build/verilator.log"
  exit 1
}

# Runs
status=0
run() {
  local log
  log=$build/run_$(echo "$*" | tr -d '+' | tr ' =' '_-').log
  if "$build/obj/top_smoke" "$@" > "$log" 2>&1; then
    grep -h -A1 "^case" "$log"
  else
    tail -12 "$log"
    status=1
  fi
}

for case_name in classes hazards random_a random_b backpressure workload; do
  run +case=$case_name +seed=1
done
run +case=hazards +hold_store=3000 +hold_load_vd=30 +hold_load=150 +seed=2
run +case=hazards +hold_store=3000 +hold_load_vd=31 +hold_load=150 +droop +seed=7
run +case=random_a +stall +seed=3
run +case=droop +droop +seed=4
run +case=random_b +droop +stall +seed=5
run +case=workload +droop +seed=6
run +case=reset_pre +reset_at=1500 +next=reset_post +droop +seed=8
run +case=reset_pre +reset_at=700 +next=reset_post +stall +seed=9

exit $status
