#!/usr/bin/env bash
# Trial: the partition's timing models with every clock arc timed again on the extracted layout, as the top's
# are (flow/scripts/model_arcs.tcl with model_retime_clock_arcs set, which flow/tkx_top/views.tcl sets for the
# top only). It runs in a scratch tree and changes neither the flow nor the committed views. Its figures are
# a trial's, not a verdict.
#   1. copy the partition's final database, extraction, settings and committed views into the scratch tree,
#      with a views.tcl for the partition that sets model_retime_clock_arcs;
#   2. one model_arcs session a corner there, on copies of the committed views;
#   3. the partition's timing-model check on the trial models;
#   4. the top's hold at the fast corner in functional mode, at the partitions' row inputs, once with the
#      committed fast view of the partition and once with the trial's;
#   5. with --signoff, signoff's timing groups on the built top with the trial views in place of the committed
#      ones, in a scratch checkout of HEAD whose build/ is this one's.
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
  cat >&2 << 'EOF'
usage: scripts/trial_part_model_retime.sh [--work DIR] [--signoff]
  --work DIR   scratch folder (default build/trial_part_retime), emptied first
  --signoff    also run 'signoff run signoff/tkx_top.toml --only timing' with the trial views
Needs build/tkx_part (6_final.odb, 6_final.v, 6_final{,_slow,_fast}.spef, vars.tcl) and build/tkx_top
(6_final.v, 6_final_fast.spef, vars.tcl) of the same commit as views/tkx_part.
Exit status: 0 every step ran, 2 a step could not run.
EOF
  exit 2
}

work=build/trial_part_retime
with_signoff=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --work) work=${2:-}; shift ;;
    --signoff) with_signoff=1 ;;
    *) usage ;;
  esac
  shift
done
[[ -n $work ]] || usage

cannot_run() {
  echo "trial_part_model_retime: COULD NOT RUN: $*"
  exit 2
}

for tool in openroad sta timeout; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
for file in build/tkx_part/6_final.odb build/tkx_part/6_final.v build/tkx_part/6_final.spef \
  build/tkx_part/6_final_slow.spef build/tkx_part/6_final_fast.spef build/tkx_part/vars.tcl \
  build/tkx_top/6_final.v build/tkx_top/6_final_fast.spef build/tkx_top/vars.tcl \
  views/tkx_part/tkx_part_slow.lib views/tkx_part/tkx_part_typ.lib views/tkx_part/tkx_part_fast.lib; do
  [[ -s $file ]] || cannot_run "missing or empty $file"
done

# 1. The scratch tree
rm -rf "$work"
root=$work/root
mkdir -p "$root/build/tkx_part/abstract" "$root/build/tkx_part/logs"
cp -r flow scripts "$root/" || cannot_run "could not copy flow and scripts"
cp build/tkx_part/6_final.odb build/tkx_part/6_final.v build/tkx_part/6_final.spef build/tkx_part/6_final_slow.spef \
  build/tkx_part/6_final_fast.spef build/tkx_part/vars.tcl "$root/build/tkx_part/" || cannot_run "could not copy the partition"
cp views/tkx_part/tkx_part_slow.lib views/tkx_part/tkx_part_typ.lib views/tkx_part/tkx_part_fast.lib \
  "$root/build/tkx_part/abstract/" || cannot_run "could not copy the partition's views"
cat > "$root/flow/tkx_part/views.tcl" << 'EOF'
# Written by scripts/trial_part_model_retime.sh in its scratch tree only: time every clock arc again
set ::model_retime_clock_arcs 1
EOF
echo "trial_part_model_retime: scratch tree $root"

# 2. One session a corner, side by side
pids=()
for corner in fast typ slow; do
  (cd "$root" && TKX_LEVEL=tkx_part TKX_CORNER=$corner timeout 1200 openroad -no_init -exit -threads 2 \
    flow/scripts/model_arcs.tcl > "build/tkx_part/logs/model_arcs_$corner.log" 2>&1) &
  pids+=($!)
done
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || cannot_run "a model_arcs session failed, see $root/build/tkx_part/logs"
done
for corner in fast typ slow; do
  line=$(grep -h '^model_arcs: ' "$root/build/tkx_part/logs/model_arcs_$corner.log" | tail -n 1)
  [[ -n $line ]] || cannot_run "model_arcs wrote nothing at $corner"
  echo "trial_part_model_retime: $corner: $line"
done

# 3. The check on the trial models, from the scratch tree
(cd "$root" && bash scripts/check_timing_model.sh --level tkx_part --out build/timing_model_part \
  build/tkx_part/abstract/tkx_part_slow.lib build/tkx_part/abstract/tkx_part_fast.lib) > "$work/check.log" 2>&1
status=$?
((status == 2)) && cannot_run "the check could not run on the trial models, see $work/check.log"
grep -E '^check_timing_model: (PASS|FAIL)' "$work/check.log" | sed 's/^/trial_part_model_retime: trial models: /'
cp "$root/build/timing_model_part/report.txt" "$work/check_report.txt"

# 4. The top's hold at the partitions' row inputs
cat > "$work/row_hold.tcl" << 'EOF'
# Written by scripts/trial_part_model_retime.sh: fast-corner hold at the partitions' row inputs of the top
foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_verilog build/tkx_top/6_final.v
link_design tkx_top
read_spef build/tkx_top/6_final_fast.spef
set ::clock_tree_built 1
read_sdc constraints/tkx_top.func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
foreach part {u_part0 u_part1 u_part2 u_part3} {
  foreach row {north_row_in south_row_in} {
    set worst ""
    set where ""
    foreach pin [get_pins -quiet $part/$row*] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set where [get_full_name $pin]
      }
    }
    if {$worst ne ""} {
      puts [format "row_hold: %-22s worst %.4f ns at %s" $part/$row $worst $where]
    }
  }
}
report_checks -path_delay min -through [get_pins u_part*/*_row_in*] -fields {cap slew} -digits 4
puts "row_hold: done"
EOF
libraries=$(sed -n 's/^set ::env(FAST_LIB_FILES) {\(.*\)}$/\1/p' build/tkx_top/vars.tcl)
[[ -n $libraries ]] || cannot_run "build/tkx_top/vars.tcl has no FAST_LIB_FILES"
committed_libs=""
trial_libs=""
for lib in $libraries; do
  if [[ $(basename "$lib") == tkx_part_fast.lib ]]; then
    committed_libs+=" views/tkx_part/tkx_part_fast.lib"
    trial_libs+=" $root/build/tkx_part/abstract/tkx_part_fast.lib"
  else
    [[ -f $lib ]] || cannot_run "missing Liberty $lib"
    committed_libs+=" $lib"
    trial_libs+=" $lib"
  fi
done
[[ $committed_libs != "$trial_libs" ]] || cannot_run "the top's fast libraries do not name tkx_part_fast.lib"
TRIAL_LIBS=$committed_libs timeout 1200 sta -no_init -exit -threads 2 "$work/row_hold.tcl" > "$work/row_hold_committed.log" 2>&1 &
first=$!
TRIAL_LIBS=$trial_libs timeout 1200 sta -no_init -exit -threads 2 "$work/row_hold.tcl" > "$work/row_hold_trial.log" 2>&1 &
second=$!
wait $first || cannot_run "the top hold session with the committed view failed, see $work/row_hold_committed.log"
wait $second || cannot_run "the top hold session with the trial view failed, see $work/row_hold_trial.log"
for side in committed trial; do
  grep -q '^row_hold: done' "$work/row_hold_$side.log" || cannot_run "$work/row_hold_$side.log is incomplete"
  grep '^row_hold: u_part' "$work/row_hold_$side.log" | sed "s/^row_hold:/trial_part_model_retime: top hold, $side view:/"
done

# 5. signoff's timing groups with the trial views
if ((with_signoff)); then
  command -v signoff > /dev/null || cannot_run "signoff not found"
  command -v git > /dev/null || cannot_run "git not found"
  checkout=$work/checkout
  mkdir -p "$checkout"
  git archive HEAD | tar -x -C "$checkout" || cannot_run "could not write a checkout of HEAD"
  ln -s "$(realpath build)" "$checkout/build"
  cp "$root/build/tkx_part/abstract/tkx_part_slow.lib" "$root/build/tkx_part/abstract/tkx_part_typ.lib" \
    "$root/build/tkx_part/abstract/tkx_part_fast.lib" "$checkout/views/tkx_part/" || cannot_run "could not place the trial views"
  signoff_out=$(realpath -m "$work/signoff")
  (cd "$checkout" && timeout 3600 signoff run signoff/tkx_top.toml --only timing -j 2 --out "$signoff_out") \
    > "$work/signoff.log" 2>&1
  grep -q '^SIGNOFF ' "$work/signoff.log" || cannot_run "signoff gave no verdict, see $work/signoff.log"
  grep -E '^(PASS |FAIL |figures: |SIGNOFF )' "$work/signoff.log" | sed 's/^/trial_part_model_retime: signoff with the trial views: /'
fi
echo "trial_part_model_retime: done, in $work"
exit 0
