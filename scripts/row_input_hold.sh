#!/usr/bin/env bash
# Hold at the partitions' row inputs, through the partition's views and flat
set -uo pipefail

cd "$(dirname "$0")/.."
out=${1:-build/row_input_hold}

cannot_run() {
  echo "row_input_hold: COULD NOT RUN: $*"
  exit 2
}

command -v sta > /dev/null || cannot_run "sta not found"
for file in build/tkx_top/6_final.v build/tkx_top/vars.tcl build/tkx_part/6_final.v build/tkx_part/vars.tcl \
  build/tkx_top/6_final_slow.spef build/tkx_top/6_final_fast.spef build/tkx_part/6_final_slow.spef \
  build/tkx_part/6_final_fast.spef constraints/tkx_top.func.sdc; do
  [[ -s $file ]] || cannot_run "missing or empty $file"
done
rm -rf "$out"
mkdir -p "$out"

# Take each corner's libraries from both levels' settings: the top's with the partition's view, and for flat
# timing every library but the view
declare -A view_libraries flat_libraries
for corner in slow fast; do
  top_files=$(sed -n "s/^set ::env(${corner^^}_LIB_FILES) {\(.*\)}\$/\1/p" build/tkx_top/vars.tcl)
  part_files=$(sed -n "s/^set ::env(${corner^^}_LIB_FILES) {\(.*\)}\$/\1/p" build/tkx_part/vars.tcl)
  [[ -n $top_files && -n $part_files ]] || cannot_run "no ${corner^^}_LIB_FILES in the levels' vars.tcl"
  grep -q "tkx_part_$corner.lib" <<< "$top_files" || cannot_run "the top's $corner libraries have no partition view"
  view_libraries[$corner]=$top_files
  flat_libraries[$corner]=$(printf '%s\n' $top_files $part_files | grep -v "tkx_part_$corner.lib" | sort -u | tr '\n' ' ')
  for file in ${view_libraries[$corner]} ${flat_libraries[$corner]}; do
    [[ -f $file ]] || cannot_run "missing Liberty $file"
  done
done

# Time each side at each corner in an sta session of its own
pids=()
names=()
for side in views flat; do
  for corner in slow fast; do
    if [[ $side == views ]]; then
      libraries=${view_libraries[$corner]}
      netlists=build/tkx_top/6_final.v
    else
      libraries=${flat_libraries[$corner]}
      netlists="build/tkx_part/6_final.v build/tkx_top/6_final.v"
    fi
    ROW_HOLD_SIDE=$side ROW_HOLD_CORNER=$corner ROW_HOLD_LIBERTY=$libraries ROW_HOLD_NETLISTS=$netlists \
      ROW_HOLD_RESULT=$out/${side}_$corner.txt timeout 1800 sta -no_init -exit -threads 2 scripts/row_input_hold.tcl \
      > "$out/${side}_$corner.log" 2>&1 &
    pids+=($!)
    names+=(${side}_$corner)
  done
done
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || cannot_run "session ${names[$index]} failed, see $out/${names[$index]}.log"
  [[ $(tail -n 1 "$out/${names[$index]}.txt") == done ]] || cannot_run "$out/${names[$index]}.txt is incomplete"
done

# Print the table
{
  printf '%-22s %12s %12s %12s %12s\n' "row input" "view slow" "flat slow" "view fast" "flat fast"
  for bus in $(awk '$1 != "done" { print $1 }' "$out/views_slow.txt"); do
    printf '%-22s' "$bus"
    for name in views_slow flat_slow views_fast flat_fast; do
      printf ' %12s' "$(awk -v bus="$bus" '$1 == bus { print $2 }' "$out/$name.txt")"
    done
    printf '\n'
  done
} | tee "$out/table.txt" | sed 's/^/row_input_hold: /'
echo "row_input_hold: worst paths in $out/{views,flat}_{slow,fast}.txt"
