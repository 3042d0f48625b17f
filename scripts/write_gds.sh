#!/usr/bin/env bash
# ============================================================================
# write_gds.sh -- streams the final DEF of asw to GDS with the kit's cells
# ============================================================================
# Usage: scripts/write_gds.sh BUILD_DIR
# Uses the platform's KLayout technology, layer map and cell GDS in place.
set -euo pipefail
build=${1:-build/asw}
final=$build/final
platform=$FLOW_HOME/platforms/asap7

# The technology's LEF paths count from the DEF's folder
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$final/asw.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    "$platform/lef/fakeregfile_128x64.lef" "$platform/lef/fakeram_256x64.lef" \
  --reference-dir "$final"

# The SRAM models have no layout: they stay empty cells, black boxes to the
# decks, and every other cell must find its GDS
export GDS_ALLOW_EMPTY='fake(regfile_128x64|ram_256x64)$'
klayout -zz -rd design_name=asw \
  -rd in_def="$final/asw_final.def" \
  -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)" \
  -rd seal_file="" \
  -rd out_file="$final/asw_final.gds" \
  -rd tech_file="$final/asw.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$final/asw_final.gds"
