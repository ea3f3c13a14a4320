#!/usr/bin/env bash
# ============================================================
# gds.sh  Streams a level's final DEF to GDS
# ============================================================
set -euo pipefail

level=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/$level
platform=$FLOW_HOME/platforms/asap7
lefs=("$platform/lef/asap7_tech_1x_201209.lef" "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
      "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" "$@")

# Technology file for KLayout
# The LEF paths in the .lyt count from the DEF's folder, so the DEF and
# the .lyt sit side by side in the level's build folder.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$build"

# Stream
# The SRAM macros have no layout in the kit and stay empty cells; their
# pins and obstructions are checked against their LEF.
gds_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
if [ "$level" = tdec_cluster ]; then
  gds_files="$gds_files $root/build/tdec_engine/final.gds"
fi
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$build/final.def" \
  -rd in_files="$gds_files" \
  -rd seal_file="" \
  -rd out_file="$build/final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
