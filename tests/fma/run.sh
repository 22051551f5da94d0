#!/bin/sh
# ============================================================================
# run.sh
# Build and run the FMA unit test
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/fma"
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -j 2 --top-module fma_tb -Mdir "$build/obj" -o fma_tb \
  "$root/tests/models/icg_cell.v" \
  "$root/rtl/common/vpu_clock_gate.sv" \
  "$root/rtl/lane/vpu_fma_adder.sv" \
  "$root/rtl/lane/vpu_fma_lzc.sv" \
  "$root/rtl/lane/vpu_fma_multiplier.sv" \
  "$root/rtl/lane/vpu_fma_unpack.sv" \
  "$root/rtl/lane/vpu_fma_unit.sv" \
  "$root/rtl/lane/vpu_fma.sv" \
  "$root/tests/fma/fma_tb.sv" > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

vectors="$root/tests/cases"
if [ -n "$1" ]; then
  vectors="$build/vectors"
  python3 "$root/tests/fma/gen_vectors.py" --count "$1" --seed "${2:-1}" --output "$vectors"
fi

status=0
for file in "$vectors"/fma_*.hex; do
  "$build/obj/fma_tb" +vectors="$file" +seed="${2:-1}" || status=1
done
exit $status
