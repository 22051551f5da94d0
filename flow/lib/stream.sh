#!/bin/sh
# ============================================================================
# stream.sh
# GDS of a routed block from its DEF
# ============================================================================

# Usage: stream.sh DIR BLOCK [STEM], with STREAM_LEFS, STREAM_GDS and
# STREAM_EMPTY naming a top's blocks. STEM.def becomes STEM.gds (final).
set -e
dir=$1
block=$2
stem=${3:-final}
platform=$FLOW_HOME/platforms/asap7

# KLayout technology
# The LEF paths in the .lyt are taken relative to the DEF's folder, so the
# file is written next to the DEF. Streamed from elsewhere, the GDS would
# lose its vias with only a warning.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$dir/klayout.lyt" \
  --reference-dir "$dir" \
  --lef-files \
    "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform/lef/fakeregfile_64x64.lef" \
    "$platform/lef/fakeregfile_128x64.lef" \
    ${STREAM_LEFS:-}

# Merge with the cell layouts
# The SRAMs have no layout in the kit and stay empty cells, which the
# merge must be told to accept. A top adds its blocks' LEFs and GDS.
cell_gds="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds ${STREAM_GDS:-}"
empty='fakeregfile.*'
if [ -n "${STREAM_EMPTY:-}" ]; then
  empty="$empty|$STREAM_EMPTY"
fi
GDS_ALLOW_EMPTY="$empty" QT_QPA_PLATFORM=offscreen klayout -zz \
  -rd design_name="$block" \
  -rd in_def="$dir/$stem.def" \
  -rd in_files="$cell_gds" \
  -rd seal_file="" \
  -rd layer_map="" \
  -rd tech_file="$dir/klayout.lyt" \
  -rd out_file="$dir/$stem.gds" \
  -r "$FLOW_HOME/util/def2stream.py"
