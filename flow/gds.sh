#!/bin/bash
# usage: flow/gds.sh BUILD PLATFORM
# Streams build/final.def with the platform's KLayout technology, merging the cell GDS. The
# technology's LEF paths are written relative to the DEF's folder, because KLayout resolves
# them from there and loses the vias of a DEF read from elsewhere with only a warning.
set -eo pipefail
build=$1
platform=$2
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_64x64.lef"
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files $lefs --reference-dir $build
# the macros are abstracts with no layout in the kit
export GDS_ALLOW_EMPTY='fake.*'
klayout -zz -rd design_name=rawson_dma -rd in_def=$build/final.def \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" -rd out_file=$build/final.partial.gds -rd tech_file=$build/klayout.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
mv $build/final.partial.gds $build/final.gds
