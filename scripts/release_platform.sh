#!/usr/bin/env bash
# Platform copy with the memory release
set -euo pipefail

cd "$(dirname "$0")/.."

kit_platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_views=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
target=build/platform/ihp-sg13g2
stamp=build/platform/ihp-sg13g2.stamp
withdrawn=RM_IHPSG13_1P_512x64_c2_bm_bist
released=(
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
)
corners=(slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C)

# List every released view as kit path and place in the copy
released_views() {
  local shape corner
  for shape in "${released[@]}"; do
    printf '%s\t%s\n' "$sram_views/lef/$shape.lef" "lef/$shape.lef"
    printf '%s\t%s\n' "$sram_views/gds/$shape.gds" "gds/$shape.gds"
    printf '%s\t%s\n' "$sram_views/cdl/$shape.cdl" "cdl/$shape.cdl"
    printf '%s\t%s\n' "$sram_views/verilog/$shape.v" "verilog/$shape.v"
    for corner in "${corners[@]}"; do
      printf '%s\t%s\n' "$sram_views/lib/${shape}_$corner.lib" "lib/${shape}_$corner.lib"
    done
  done
}

mkdir -p build/platform
exec 9>build/platform/.lock
flock 9

# Hash the content of every input, this script included
echo "release_platform: hashing inputs"
input_hash=$(
  {
    sha256sum "$0" | cut -d' ' -f1
    (cd "$kit_platform" && find . \( -type f -o -type l \) -print0 | sort -z | xargs -0 sha256sum)
    released_views | cut -f1 | xargs sha256sum
  } | sha256sum | cut -d' ' -f1
)

# Keep the copy when its inputs and its own content are unchanged
if [[ -d $target && -f $stamp ]] && [[ $(head -n1 "$stamp") == "inputs $input_hash" ]]; then
  if tail -n +2 "$stamp" | (cd "$target" && sha256sum --quiet --strict -c - 2>/dev/null) &&
     [[ $(tail -n +2 "$stamp" | wc -l) -eq $(cd "$target" && find . -type f | wc -l) ]]; then
    echo "release_platform: $target is up to date"
    exit 0
  fi
  echo "release_platform: $target was changed since its release, rebuilding"
fi

staging=$(mktemp -d build/platform/ihp-sg13g2.staging.XXXXXX)
trap 'rm -rf "$staging"' EXIT

echo "release_platform: copying $kit_platform"
cp -a "$kit_platform/." "$staging/"
chmod -R u+w "$staging"

# Remove the withdrawn shape from every view
echo "release_platform: withdrawing $withdrawn"
find "$staging" -name "$withdrawn*" -print -delete

# Drop it from every list, such as the platform's own macro list
grep -rIl -- "$withdrawn" "$staging" | while read -r listing; do
  echo "  removing $withdrawn from ${listing#"$staging"/}"
  sed -i "/$withdrawn/d" "$listing"
done

# Take the released shapes from the kit
# The platform's own 64x64 and 256x64 Liberty give A_DOUT a max_capacitance of 6.4e-14 pF, which no
# load meets. The kit's views give 0.064 pF and are the ones sign-off reads, so all three shapes come from there.
echo "release_platform: adding the released shapes from $sram_views"
released_views | while IFS=$'\t' read -r source place; do
  install -m 0644 "$source" "$staging/$place"
  echo "  $place"
done

# Check that the withdrawn shape is gone and the released ones are whole
if grep -ral -- "$withdrawn" "$staging"; then
  echo "release_platform: $withdrawn is still named in the files above" >&2
  exit 1
fi
released_views | while IFS=$'\t' read -r source place; do
  cmp -s "$source" "$staging/$place" || { echo "release_platform: $place differs from the kit" >&2; exit 1; }
done

# Note the corner mismatch of the fast views
cat >"$staging/RELEASE" <<EOF
Memory release of the ihp-sg13g2 platform

Withdrawn: $withdrawn (every view removed)
Released from the kit: ${released[*]}

The SRAMs' fast Liberty is characterised at fast_1p32V_m55C, while the
standard cells' is fast_1p32V_m40C. The fast corner pairs the two as shipped.
EOF
echo "release_platform: note: SRAM fast Liberty is fast_1p32V_m55C, standard cells fast_1p32V_m40C"

# Replace the copy and record its stamp
rm -rf "$target"
mv "$staging" "$target"
trap - EXIT
{
  echo "inputs $input_hash"
  (cd "$target" && find . -type f -print0 | sort -z | xargs -0 sha256sum)
} >"$stamp.new"
mv "$stamp.new" "$stamp"
echo "release_platform: released $target"
