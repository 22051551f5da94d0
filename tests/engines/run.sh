#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the data-engine benches
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/topb
mkdir -p "$build"

rtl=(
  "$root/rtl/common/vpu_clock_gate.sv"
  "$root/rtl/top/vpu_layout_to_lane.sv"
  "$root/rtl/top/vpu_layout_to_memory.sv"
  "$root/rtl/top/vpu_layout_mask.sv"
  "$root/rtl/top/vpu_load_engine.sv"
  "$root/rtl/top/vpu_store_engine.sv"
  "$root/rtl/top/vpu_slide_engine.sv"
)

# Lint
for engine in vpu_load_engine vpu_store_engine vpu_slide_engine; do
  verilator --lint-only --quiet -Wall -Wno-UNUSEDSIGNAL --top-module "$engine" \
    "${rtl[@]}" "$root/tests/models/icg_cell.v" -Wno-DECLFILENAME -Wno-LATCH
done

# Elaboration with slang; the clock-gate cell comes from the kit as a black box
cells=${FLOW_HOME:?}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
for engine in vpu_load_engine vpu_store_engine vpu_slide_engine; do
  yosys -q -l "$build/$engine.yosys.log" \
    -p "read_liberty -lib $cells; read_slang ${rtl[*]}; hierarchy -top $engine; proc; check -assert"
done

status=0
for bench in load_tb store_tb slide_tb; do
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    "$root/tests/models/icg_cell.v" "${rtl[@]}" \
    "$root/tests/engines/engine_tb_pkg.sv" "$root/tests/engines/$bench.sv" \
    > "$build/$bench.build.log" 2>&1 || { echo "$bench: build failed, see $build/$bench.build.log"; status=1; continue; }

  for seed in ${SEEDS:-1 2 3}; do
    log=$build/$bench.$seed.log
    if "$build/$bench/$bench" +verilator+seed+"$seed" > "$log" 2>&1; then
      echo "seed $seed: $(grep -m 1 PASS "$log")"
    else
      grep -m 20 -E "ERROR|Fatal|Assertion" "$log" || tail -n 20 "$log"
      echo "$bench seed $seed: FAIL, see $log"
      status=1
    fi
  done
done

exit $status
