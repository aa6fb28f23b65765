#!/usr/bin/env bash
# GDS of a level from its final DEF
set -euo pipefail

level=$1
shift
blocks=("$@")
build=build/$level
source_vars() { grep -E "^set ::env\($1\)" "$build/vars.tcl" | sed -E 's/^set ::env\([A-Z_]+\) \{(.*)\}$/\1/'; }
platform=$(source_vars PLATFORM_DIR)
tech_lef=$(source_vars TECH_LEF)
cell_lefs=$(source_vars SC_LEF)
macro_lefs=$(source_vars ADDITIONAL_LEFS)
macro_gds=$(source_vars ADDITIONAL_GDS)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# The SRAMs' LEFs name bit-cell views that their GDS leaves empty, as the platform allows
allow_empty=$(sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' "$platform/config.mk")
[[ -n $allow_empty ]] || { echo "gds: no GDS_ALLOW_EMPTY in $platform/config.mk" >&2; exit 1; }
python=${PYTHON_EXE:-python3}

# Write a KLayout technology whose LEF paths count from the DEF's folder, or the vias are lost
echo "gds: technology for $level"
mkdir -p "$build/klayout"
cp "$tech_lef" "$build/klayout/tech.lef"
"$python" "$flow_home/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" \
  --output "$build/klayout/klayout.lyt" \
  --lef-files "$build/klayout/tech.lef" $cell_lefs $macro_lefs \
  --reference-dir "$build" \
  --map-files "$platform/sg13g2.map"

# Merge the cells', the macros' and the blocks' GDS under the DEF
echo "gds: merging $level"
rm -f "$build/6_nofill.gds"
merged=$build/klayout/$level.gds
GDS_ALLOW_EMPTY=$allow_empty klayout -zz -rd design_name="$level" \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds $macro_gds ${blocks[*]}" \
  -rd seal_file="" \
  -rd out_file="$merged" \
  -rd tech_file="$build/klayout/klayout.lyt" \
  -rd layer_map="$platform/sg13g2.map" \
  -r "$flow_home/util/def2stream.py"
if [[ ! -s $merged ]]; then
  echo "gds: $merged was not written" >&2
  exit 1
fi

# Write the merged layout again with the GDS time stamps off (zero). def2stream.py puts the write time in the
# library and structure headers and takes no writer options, and a rebuild must give the same bytes.
echo "gds: clearing the write times"
klayout -zz -rd in_file="$merged" -rd out_file="$build/6_nofill.gds" -r flow/scripts/clear_gds_time.py
rm -f "$merged"
if [[ ! -s $build/6_nofill.gds ]]; then
  echo "gds: $build/6_nofill.gds was not written" >&2
  exit 1
fi
echo "gds: wrote $build/6_nofill.gds"
