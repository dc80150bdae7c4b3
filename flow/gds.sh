#!/bin/bash
# usage: flow/gds.sh DEF GDS PLATFORM
# Streams the DEF with the platform's KLayout technology, merging the cell GDS. The
# technology's LEF paths are written relative to the DEF's folder, because KLayout resolves
# them from there and loses the vias of a DEF read from elsewhere with only a warning.
set -eo pipefail
def=$1
gds=$2
platform=$3
folder=$(dirname "$def")
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_64x64.lef"
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $folder/klayout.lyt --lef-files $lefs --reference-dir $folder
# the macros are abstracts with no layout in the kit
export GDS_ALLOW_EMPTY='fake.*'
klayout -zz -rd design_name=rawson_dma -rd in_def=$def \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" -rd out_file=${gds%.gds}.partial.gds -rd tech_file=$folder/klayout.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
mv ${gds%.gds}.partial.gds $gds
