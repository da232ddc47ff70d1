#!/usr/bin/env bash
# GDS merge of mcs_top
set -euo pipefail

# Write a layout technology with the kit's LEFs at full paths
# The kit's technology names its LEF relative to the DEF's folder, and a DEF read from elsewhere loses its vias.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$OUT_DIR/layout.lyt" --lef-files $TECH_LEF $SC_LEF $ADDITIONAL_LEFS --reference-dir "$OUT_DIR"

# Merge the cells' layouts into the final DEF
# The SRAM macros have an abstract only, so their cells stay empty in the GDS.
cell_gds=""
for flavour in L R SL; do
  cell_gds+="$PLATFORM_DIR/gds/asap7sc7p5t_28_${flavour}_220121a.gds "
done
GDS_ALLOW_EMPTY="$GDS_ALLOW_EMPTY" klayout -zz -rd design_name="$TOP" -rd in_def="$OUT_DIR/$TOP.def" \
  -rd in_files="$cell_gds" -rd seal_file="" -rd out_file="$OUT_DIR/$TOP.gds" \
  -rd tech_file="$OUT_DIR/layout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
test -s "$OUT_DIR/$TOP.gds"
