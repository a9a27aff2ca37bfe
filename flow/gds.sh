#!/usr/bin/env bash
# Streams the final DEF into GDS with the kit's cell layouts. The fakeram and fakeregfile macros ship no layout,
# so their cells stay empty, as the kit gives them.
set -euo pipefail
build=$1
platform=$FLOW_HOME/platforms/asap7
work=$build/gds
mkdir -p "$work"

# The technology file lists its LEFs relative to the DEF's folder, so it is generated for that folder. KLayout
# also reads every LEF that lies beside the DEF, so the DEF is streamed from a copy in a folder of its own: the
# block's own abstract in the build folder gave a duplicate macro once the views had been written.
cp "$build/final.def" "$work/final.def"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    "$platform"/lef/{fakeram_256x128,fakeram7_64x256,fakeregfile_128x64}.lef \
  --reference-dir "$work"

export GDS_ALLOW_EMPTY='fake.*'
klayout -zz -rd design_name=rosalind_ilp \
  -rd in_def="$work/final.def" \
  -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)" \
  -rd seal_file="" \
  -rd out_file="$work/final.gds" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
mv "$work/final.gds" "$build/final.gds"
