#!/bin/sh
# ============================================================================
# gds.sh: stream a level's final DEF with its cells' layouts
# ============================================================================
# usage: gds.sh DEF TOP OUT.gds LEF... -- GDS...
set -eu
def=$1 top=$2 out=$3
shift 3
lefs=""
while [ "$1" != "--" ]; do lefs="$lefs $1"; shift; done
shift
gds="$*"

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning.
folder=$(dirname "$def")
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" --output "$folder/klayout.lyt" \
  --lef-files "$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef" $lefs --reference-dir "$folder"

# The register file model has no layout.
GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name="$top" -rd in_def="$def" \
  -rd in_files="$gds" -rd seal_file="" -rd out_file="${out%.gds}.tmp.gds" \
  -rd tech_file="$folder/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
mv "${out%.gds}.tmp.gds" "$out"
