#!/bin/bash
# Streams a block's DEF to GDS with the kit's cell and SRAM layouts.
set -euo pipefail
build=$1
block=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
klayout_python=${PYTHON_EXE:-python3}

# TECHNOLOGY FILE
# The .lyt's LEF paths are taken relative to the DEF's folder, so it is generated with that folder as reference;
# streamed from elsewhere, the GDS would lose its vias with only a warning.
lefs=($kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef)
gds=($kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds)
for master in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  lefs+=($kit/sg13g2_sram/lef/$master.lef)
  gds+=($kit/sg13g2_sram/gds/$master.gds)
done
for file in "${lefs[@]}" "${gds[@]}" $platform/sg13g2.lyt $platform/sg13g2.map; do
  [ -f "$file" ] || { echo "gds: missing $file"; exit 1; }
done
$klayout_python $FLOW_HOME/util/generate_klayout_tech.py --template $platform/sg13g2.lyt --output $build/klayout.lyt \
  --lef-files "${lefs[@]}" --reference-dir $build --map-files $platform/sg13g2.map

# STREAM
# The SRAM layouts hold bit-cell views without shapes of their own; only those may stay empty.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=$block -rd in_def=$build/final.def -rd in_files="${gds[*]}" -rd seal_file="" \
  -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt -rd layer_map=$platform/sg13g2.map \
  -r $FLOW_HOME/util/def2stream.py > $build/gds.log 2>&1 || { tail -20 $build/gds.log; exit 1; }
if grep -q -i "error" $build/gds.log; then
  grep -i "error" $build/gds.log | head
  exit 1
fi
[ -s $build/final.gds ] || { echo "gds: $build/final.gds was not written"; exit 1; }
