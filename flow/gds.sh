#!/bin/bash
# Streams a level's final DEF with the kit's cell layouts, and at the top the partition's stream, through
# the flow's merge script. The technology file is made beside the DEF, since KLayout finds its LEFs
# relative to the DEF's folder and a stream made elsewhere silently loses its vias.
set -euo pipefail
level="$LEVEL"
out="build/$level"
platform="$FLOW_HOME/platforms/asap7"

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for flavour in R L SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds")
done
if [ "$level" = scupper_fcb ]; then
  for macro in fakeram_256x64 fakeram7_256x256 fakeram7_2048x39; do
    lefs+=("$platform/lef/$macro.lef")
  done
  lefs+=(build/fcb_port/views/fcb_port.lef)
  gds+=(build/fcb_port/6_final.gds)
fi

"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$out/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$out"

# the kit ships no layout for its SRAMs, so their cells stay empty in the stream
rm -f "$out/6_final.gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$level" -rd in_def="$out/6_final.def" \
  -rd in_files="${gds[*]}" -rd seal_file= -rd layer_map= -rd tech_file="$out/klayout.lyt" \
  -rd out_file="$out/6_final.gds" -r "$FLOW_HOME/util/def2stream.py"
test -s "$out/6_final.gds"
echo "wrote: $out/6_final.gds"
