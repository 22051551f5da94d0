#!/usr/bin/env bash
# ============================================================================
# run.sh
# The project's own checks on bad inputs
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
out=build/checks/bad
mkdir -p "$out"

lane_netlist=${LANE_NETLIST:-build/vpu_lane/final.v}
top_netlist=${TOP_NETLIST:-build/vpu_top/final.v}
lane_spef=${LANE_SPEF:-build/signoff/vpu_lane/parasitics/SS.spef}
lane_db=${LANE_DB:-build/vpu_lane/final.odb}
lane_lef=${LANE_LEF:-build/vpu_lane/views/vpu_lane.lef}
top_db=${TOP_DB:-build/vpu_top/eco.odb}

status=0

# Passes when the check fails and its log names the damage
expect_failure() {
  local name=$1 symptom=$2
  shift 2
  local log=$out/$name.log
  if "$@" > "$log" 2>&1; then
    echo "$name: passed on a bad input ($log)"
    status=1
  elif grep -q -- "$symptom" "$log"; then
    echo "$name: fails as it should"
    grep -m 3 -- "$symptom" "$log" | sed 's/^/    /'
  else
    echo "$name: failed without naming the damage ($log)"
    tail -5 "$log" | sed 's/^/    /'
    status=1
  fi
}

# ----------------------------------------------------------------------------
# Target-specific variables that reach the prerequisites' stages
# ----------------------------------------------------------------------------

sed 's/: private export /: export /' Makefile > "$out/Makefile.shared_vars"
expect_failure check_stage_vars "lane gds (target lane-gds) gets STREAM_GDS" \
  python3 tests/flow/check_stage_vars.py --makefile "$out/Makefile.shared_vars" top-final top-netlist

# ----------------------------------------------------------------------------
# Scan chain cut
# ----------------------------------------------------------------------------

python3 tests/checks/cut_scan_chain.py "$lane_netlist" "$out/vpu_lane_cut.v" 700
expect_failure scan_shift_sim "chain from scan_in" \
  scripts/scan_shift_sim "$out/vpu_lane_cut.v" --out "$out/scan_shift"

# ----------------------------------------------------------------------------
# Register without reset
# ----------------------------------------------------------------------------

python3 tests/checks/remove_reset.py rtl "$out/rtl" top/vpu_store_queue.sv out_valid_q
expect_failure xprop_sim "UNKNOWN st_valid" \
  scripts/xprop_sim "$out/rtl" "$out/xprop"

# ----------------------------------------------------------------------------
# Missing SPEF, lane insertion off the model's
# ----------------------------------------------------------------------------

echo 200.0 > "$out/insertion.txt"
expect_failure flat_timing "no top SPEF" \
  env CORNER=SS MODE=func LANE_NETLIST="$lane_netlist" TOP_NETLIST="$top_netlist" LANE_SPEF="$lane_spef" \
  TOP_SPEF="$out/missing.spef" LANE_INSERTION="$out/insertion.txt" OUT="$out/flat_timing" \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl
if ! grep -q "differs from the model" "$out/flat_timing.log"; then
  echo "flat_timing: a lane insertion 200 ps off the model's went unreported"
  status=1
fi

# ----------------------------------------------------------------------------
# Lane clocked late: mean register arrival and pin budgets
# ----------------------------------------------------------------------------

top_spef=${TOP_SPEF:-build/signoff/vpu_top/parasitics/SS.spef}
python3 tests/checks/move_lane_clock.py "$top_netlist" "$out/vpu_top_late_lane.v" u_lane1 stop_top_reg
expect_failure flat_timing_lane_clock "u_lane1 mean register arrival" \
  env CORNER=SS MODE=func LANE_NETLIST="$lane_netlist" TOP_NETLIST="$out/vpu_top_late_lane.v" LANE_SPEF="$lane_spef" \
  TOP_SPEF="$top_spef" OUT="$out/flat_timing_lane_clock" \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl
if ! grep -q "u_lane1 functional output pin .* over the lane's side budget" "$out/flat_timing_lane_clock.log"; then
  echo "flat_timing: u_lane1's outputs, clocked late, went unreported over their budget"
  status=1
fi

# ----------------------------------------------------------------------------
# Boundary parasitics with an unreadable line
# ----------------------------------------------------------------------------

sed '0,/^\*CAP$/s//*CAP\nthis line is damaged/' "$top_spef" > "$out/top_damaged.spef"
expect_failure merge_boundary_spef "cannot read 'this line is damaged'" \
  scripts/merge_boundary_spef "$out/top_damaged.spef" "$lane_spef" "$out/boundary.spef" u_lane0 u_lane1 u_lane2 u_lane3

# ----------------------------------------------------------------------------
# Lane wire in a reserved band, sensor pins beyond their drop
# ----------------------------------------------------------------------------

LANE_DB="$lane_db" OUT="$out/vpu_lane_band.odb" \
  openroad -no_init -no_splash -threads 1 -exit tests/checks/route_across_band.tcl > "$out/route_across_band.log" 2>&1
python3 tests/checks/sensor_voltages.py "$out/ir" 2.6
expect_failure check_targets "FAIL  M6 reservation" \
  env LANE_DB="$out/vpu_lane_band.odb" LANE_CLOCK_DB="$lane_db" LANE_LEF="$lane_lef" TOP_DB="$top_db" \
  IR_DIR="$out/ir" openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl
if ! grep -q "FAIL  IR drop at sensor pins" "$out/check_targets.log"; then
  echo "check_targets: the drop at the sensor's pins went unreported"
  status=1
fi

# ----------------------------------------------------------------------------
# Lane with too many hold buffers and no spare cells
# ----------------------------------------------------------------------------

LANE_DB="$lane_db" HOLD_COUNT=800 OUT="$out/vpu_lane_hold.odb" \
  openroad -no_init -no_splash -threads 1 -exit tests/checks/hold_and_spares.tcl > "$out/hold_and_spares.log" 2>&1
expect_failure check_targets_hold "FAIL  hold buffers, lane" \
  env LANE_DB="$out/vpu_lane_hold.odb" LANE_CLOCK_DB="$lane_db" LANE_LEF="$lane_lef" TOP_DB="$top_db" \
  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl
if ! grep -q "FAIL  spare cells, lane" "$out/check_targets_hold.log"; then
  echo "check_targets: a lane without spare cells went unreported"
  status=1
fi

# ----------------------------------------------------------------------------
# Lane SDC with an output load below the top's
# ----------------------------------------------------------------------------

sed 's/^set_load 30 \[all_outputs\]/set_load 1 [all_outputs]/' flow/vpu_lane/func.sdc > "$out/vpu_lane_light.sdc"
expect_failure check_lane_loads "LANE LOADS FAIL" \
  env TOP_DB="$top_db" TOP_SPEF="$top_spef" LANE_SDC="$out/vpu_lane_light.sdc" \
  openroad -no_init -no_splash -threads 1 -exit scripts/check_lane_loads.tcl

# ----------------------------------------------------------------------------
# Bank pins off the tracks
# ----------------------------------------------------------------------------

mkdir -p "$out/macro_gate"
DB="${LANE_PLACED_DB:-build/vpu_lane/placed.odb}" MACRO='g_bank\[2\].u_bank.u_macro' OUT="$out/macro_gate/placed.odb" \
  openroad -no_init -no_splash -threads 1 -exit tests/checks/move_macro.tcl > "$out/move_macro.log" 2>&1
expect_failure flow_macro_gate "signal pins off the tracks" \
  env BLOCK=vpu_lane BLOCK_DIR="$out/macro_gate" MODE=func \
  openroad -no_init -no_splash -threads 1 -exit flow/lib/checks.tcl

# ----------------------------------------------------------------------------
# Top floorplan missing, sensor out of the middle third
# ----------------------------------------------------------------------------

lane_dir=$(realpath "${LANE_DIR:-build/vpu_lane}")
rm -rf "$out/no_top" "$out/sensor_moved"
mkdir -p "$out/no_top" "$out/sensor_moved/vpu_top"
ln -s "$lane_dir" "$out/no_top/vpu_lane"
ln -s "$lane_dir" "$out/sensor_moved/vpu_lane"
expect_failure check_floorplan_no_top "FAIL no top floorplan" \
  make --no-print-directory check-floorplan BUILD="$out/no_top" TOP_REQUIRED=1 NUM_THREADS=1

DB="${TOP_PLACED_DB:-build/vpu_top/placed.odb}" MACRO=u_sensor DX=-120000 DY=0 OUT="$out/sensor_moved/vpu_top/placed.odb" \
  openroad -no_init -no_splash -threads 1 -exit tests/checks/move_macro.tcl > "$out/move_sensor.log" 2>&1
expect_failure check_floorplan_sensor "FAIL sensor is outside the middle third" \
  make --no-print-directory check-floorplan BUILD="$out/sensor_moved" TOP_REQUIRED=1 NUM_THREADS=1

# ----------------------------------------------------------------------------
# Router report damaged or missing
# ----------------------------------------------------------------------------

printf 'violation type: Short\n\tsrcs: net:n1 net:n2\n\tbbox = (158.6650, 18.5400) - (158.7110, 18.5580) on Layer M2\n' \
  > "$out/route_left.rpt"
sed '2s/.*/\tthis line is damaged/' "$out/route_left.rpt" > "$out/route_damaged.rpt"
expect_failure route_report_damaged "unparsed line .*this line is damaged" \
  env REPORT="$out/route_damaged.rpt" openroad -no_init -no_splash -threads 1 -exit tests/checks/route_report.tcl
rm -f "$out/route_missing.rpt"
expect_failure route_report_missing "no detailed route report" \
  env REPORT="$out/route_missing.rpt" openroad -no_init -no_splash -threads 1 -exit tests/checks/route_report.tcl
if ! REPORT="$out/route_left.rpt" openroad -no_init -no_splash -threads 1 -exit tests/checks/route_report.tcl \
    > "$out/route_left.log" 2>&1 || ! grep -q "names 1 violations (1 Short)" "$out/route_left.log"; then
  echo "route_report_left: a report with one short was not read as one ($out/route_left.log)"
  status=1
fi

# ----------------------------------------------------------------------------
# Early Liberty view with one table 30% late
# ----------------------------------------------------------------------------

lane_views=${LANE_VIEWS:-build/views/vpu_lane}
lane_view_spef=${LANE_VIEW_SPEF:-build/vpu_lane/views/vpu_lane_SS.spef}
python3 tests/checks/scale_liberty_table.py "$lane_views/vpu_lane_SS_early.lib" "$out/vpu_lane_SS_early.lib" st_valid 1.3
expect_failure check_liberty_bounds "later than the shortest path .* st_valid rise" \
  env BLOCK=vpu_lane CORNER=SS CHECK_DB="$lane_db" CHECK_SPEF="$lane_view_spef" CHECK_SDC=flow/vpu_lane/func.sdc \
  EARLY_LIB="$out/vpu_lane_SS_early.lib" LATE_LIB="$lane_views/vpu_lane_SS_late.lib" OUT="$out/liberty_bounds" \
  openroad -no_init -no_splash -threads 1 -exit scripts/check_liberty_bounds.tcl

exit $status
