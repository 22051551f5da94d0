#!/bin/sh
# ============================================================================
# run.sh
# Build the top-level testbench and run every run
# ============================================================================
set -eu

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build/logs"

# ============================================================================
# Runs
# ============================================================================
runs='+test=classes +seed=1
+test=random +case=random_a +seed=2
+test=random +case=random_b +seed=3 +pressure=heavy
+test=hazards +seed=4
+test=workload +seed=5
+test=droop +seed=6
+test=reset_core +seed=7
+test=reset_reg +seed=8
+test=regport +seed=9
+test=backpressure +seed=10 +pressure=heavy
+test=hold_a +seed=11
+test=hold_b +seed=12'

# ============================================================================
# Build
# ============================================================================
# The sensor stub in rtl/top has ports only, so its behavioural view is
# compiled in its place. The stop probe reads the stop inside the design, so
# it is built here and left out of the sign-off bench.
sources=$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv | grep -v 'rtl/top/droop_thermal_sensor.sv')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -j 2 +define+VPU_STOP_PROBE --top-module vpu_tb --Mdir "$build/obj" -o bench \
  tests/models/icg_cell.v views/sram/*.v views/sensor/droop_thermal_sensor_model.sv \
  tb/vpu_sensor_stim_pkg.sv $sources tb/vpu_stop_probe.sv tb/vpu_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# ============================================================================
# Run
# ============================================================================
status=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" $plusargs +period_ns=1.111 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep . | tail -1)
  printf '%-52s %6.1f s  %s\n' "$plusargs" "$seconds" "$last"
  grep '^FIGURE ' "$log" || true
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    status=1
  fi
done <<EOF
$runs
EOF
exit $status
