#!/usr/bin/env bash
# Timing with the metal fill's parasitics
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
  cat >&2 << 'EOF'
usage: scripts/fill_timing.sh [--fault] [--part-only] [--min-increase PERCENT] [--work DIR]
  Times each level alone at slow, typ and fast in func and shift mode, the top flat at slow and fast, and
  hold at the partitions' row inputs, once with build/LEVEL/6_final*.spef and once with the fill
  extraction build/LEVEL/6_fill*.spef (make part-fill-parasitics, top-fill-parasitics). The top's fill
  run reads partition views written from the partition's fill extraction into WORK/part_views.
  --part-only             the partition alone, without the top, flat and row-input runs
  --min-increase PERCENT  least increase of each level's total net capacitance at typ (default 1.0)
  --fault                 take 6_final*.spef as the fill extraction, which must fail the capacitance test
  --work DIR              output folder (default build/fill_timing, build/fill_timing_fault with --fault)
Exit status: 0 PASS, 1 FAIL (negative slack with fill, or too little capacitance added), 2 could not run.
EOF
  exit 2
}

fault=0
part_only=0
work=""
# Fill that OpenRCX ignores leaves every total as it was, to the last digit. The partition's first filled
# layout added 12.1%, so 1% tells the two apart with a wide margin.
min_increase=1.0
while [[ $# -gt 0 ]]; do
  case $1 in
    --fault) fault=1 ;;
    --part-only) part_only=1 ;;
    --min-increase) min_increase=${2:?}; shift ;;
    --work) work=${2:?}; shift ;;
    *) usage ;;
  esac
  shift
done
[[ $min_increase =~ ^[0-9]+(\.[0-9]+)?$ ]] || usage
# Keep the fault run out of the real run's folder, which every run empties first
if [[ -z $work ]]; then
  work=build/fill_timing
  ((fault)) && work=build/fill_timing_fault
fi
jobs_at_once=4
session_timeout=${FILL_TIMEOUT:-3600}

cannot_run() {
  echo "fill_timing: COULD NOT RUN: $*"
  echo "FILL TIMING ERROR: could not run"
  exit 2
}

# Check the tools and inputs
for tool in sta openroad timeout awk sort; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
[[ -x /usr/bin/time ]] || cannot_run "/usr/bin/time not found"
levels=(tkx_part tkx_top)
((part_only)) && levels=(tkx_part)
fill=6_fill
if ((fault)); then
  fill=6_final
  echo "fill_timing: FAULT RUN: 6_final*.spef stands in for the fill extraction"
fi
for level in "${levels[@]}"; do
  for file in 6_final.v vars.tcl 6_final.spef 6_final_slow.spef 6_final_fast.spef $fill.spef ${fill}_slow.spef \
    ${fill}_fast.spef; do
    [[ -s build/$level/$file ]] || cannot_run "missing or empty build/$level/$file"
  done
done
for corner in slow typ fast; do
  [[ -s build/tkx_part/abstract/tkx_part_$corner.lib ]] || cannot_run "missing build/tkx_part/abstract/tkx_part_$corner.lib"
done
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Compare the total capacitance of every net in two SPEF files of one level and corner
# $1: no-fill SPEF, $2: fill SPEF, $3: output prefix; writes PREFIX.nets (net, both totals in pF, increase)
compare_capacitance() {
  awk -v nets="$3.nets" '
    FNR == 1 { file++; in_map = 0 }
    /^\*NAME_MAP/ { in_map = 1; next }
    /^\*(PORTS|D_NET)/ { in_map = 0 }
    in_map && /^\*[0-9]+ / { name[file, $1] = $2; next }
    /^\*D_NET / {
      net = (file SUBSEP $2) in name ? name[file, $2] : $2
      gsub(/\\/, "", net)
      if ($3 !~ /^[0-9.eE+-]+$/) { bad = 1; exit }
      total[file, net] = $3
      if (file == 1) order[++count] = net
      else seen++
    }
    END {
      if (bad || file != 2 || count == 0) { print "UNPARSED"; exit 1 }
      for (i = 1; i <= count; i++) {
        net = order[i]
        if (!((2 SUBSEP net) in total)) { print "MISSING " net; exit 1 }
        printf "%s %.9g %.9g %.9g\n", net, total[1, net], total[2, net], total[2, net] - total[1, net] > nets
      }
      if (seen != count) { print "MISSING nets only in the fill SPEF"; exit 1 }
    }' "$1" "$2"
}

# Summarize one comparison: nets, both totals, increase in percent, median and worst increase in fF
summarize_capacitance() {
  local nets=$1 median
  median=$(sort -g -k 4 "$nets" | awk '{ value[NR] = $4 } END { print NR % 2 ? value[(NR + 1) / 2] : (value[NR / 2] + value[NR / 2 + 1]) / 2 }')
  awk -v median="$median" '
    { before += $2; after += $3; if (NR == 1 || $4 > worst) { worst = $4; where = $1 } }
    END { printf "%d %.4f %.4f %.6g %.4f %.4f %s\n", NR, before, after, (after - before) / before * 100, median * 1000, worst * 1000, where }' "$nets"
}

# Compare the capacitance of each level at each corner
echo "fill_timing: capacitance of build/LEVEL/6_final*.spef against $fill*.spef"
declare -A spef_name=([slow]=_slow.spef [typ]=.spef [fast]=_fast.spef)
capacitance_table=$work/capacitance.txt
{
  echo "# written by scripts/fill_timing.sh"
  printf '%-9s %-5s %6s %12s %12s %9s %11s %11s  %s\n' level corner nets "no fill/pF" "fill/pF" "increase" \
    "median/fF" "worst/fF" "worst net"
} > "$capacitance_table"
capacitance_failures=0
for level in "${levels[@]}"; do
  for corner in slow typ fast; do
    prefix=$work/capacitance_${level}_$corner
    printed=$(compare_capacitance build/$level/6_final${spef_name[$corner]} build/$level/$fill${spef_name[$corner]} "$prefix")
    [[ -z $printed ]] || cannot_run "$level $corner SPEF comparison: $printed"
    read -r count before after percent median worst where <<< "$(summarize_capacitance "$prefix.nets")"
    printf '%-9s %-5s %6d %12s %12s %8.3f%% %11s %11s  %s\n' $level $corner $count $before $after $percent $median \
      $worst "$where" >> "$capacitance_table"
    if [[ $corner == typ ]] && ! awk -v p="$percent" -v m="$min_increase" 'BEGIN { exit !(p >= m) }'; then
      echo "fill_timing: $level: the fill extraction adds $percent% to the total net capacitance, below $min_increase%"
      capacitance_failures=$((capacitance_failures + 1))
    fi
  done
done
sed '1d; s/^/fill_timing: /' "$capacitance_table"
if ((capacitance_failures)); then
  echo "fill_timing: timing not run, since the fill extraction does not add the fill's capacitance"
  echo "FILL TIMING FAIL: $capacitance_failures level(s) below the least capacitance increase of $min_increase%"
  exit 1
fi

# Libraries of one level and corner, with the partition's view of the given folder in place of the flow's
libraries() {
  local level=$1 corner=$2 view_dir=$3 files file list="" swapped=0
  files=$(sed -n "s/^set ::env(${corner^^}_LIB_FILES) {\(.*\)}\$/\1/p" build/$level/vars.tcl)
  [[ -n $files ]] || return 1
  for file in $files; do
    if [[ $(basename "$file") == tkx_part_$corner.lib ]]; then
      file=$view_dir/tkx_part_$corner.lib
      swapped=1
    fi
    [[ -f $file ]] || return 1
    list+="$file "
  done
  [[ $level == tkx_part || $swapped == 1 ]] || return 1
  echo "$list"
}

# Start a session in the background, at most jobs_at_once at a time
# $1: name, then the command; the session's environment is passed in front of it by the caller
declare -a session_names
run_session() {
  local name=$1
  shift
  while (($(jobs -rp | wc -l) >= jobs_at_once)); do
    wait -n
  done
  session_names+=("$name")
  echo "fill_timing: start $name"
  (
    /usr/bin/time -f '%e %M' -o "$work/$name.time" timeout "$session_timeout" "$@" > "$work/$name.log" 2>&1
    echo $? > "$work/$name.exit"
  ) &
}

# Write the partition's views from its fill extraction, in a tree of its own so that the flow's views stay
if ((!part_only)); then
  views=$work/part_views
  view_dir=$views/build/tkx_part/abstract
  mkdir -p "$views/build/tkx_part"
  ln -s "$PWD/flow" "$views/flow"
  ln -s "$PWD/constraints" "$views/constraints"
  for file in vars.tcl 6_final.odb $fill.spef ${fill}_slow.spef ${fill}_fast.spef; do
    ln -s "$(realpath build/tkx_part/$file)" "$views/build/tkx_part/$file"
  done
  echo "fill_timing: writing the partition's views from build/tkx_part/$fill*.spef into $view_dir"
  for corner in slow typ fast; do
    (
      cd "$views" || exit 2
      for script in abstract model_arcs; do
        TKX_LEVEL=tkx_part TKX_CORNER=$corner TKX_SPEF_PREFIX=$fill /usr/bin/time -f '%e %M' -o "${script}_$corner.time" \
          timeout "$session_timeout" openroad -no_init -exit -threads 1 flow/scripts/$script.tcl \
          > "${script}_$corner.log" 2>&1 || exit 1
      done
    ) &
  done
  wait
  for corner in slow typ fast; do
    grep -q '^model_arcs: .* written into' "$views/model_arcs_$corner.log" && [[ -s $view_dir/tkx_part_$corner.lib ]] \
      || cannot_run "the partition's $corner view was not written, see $views/abstract_$corner.log and model_arcs_$corner.log"
    echo "fill_timing: wrote $view_dir/tkx_part_$corner.lib"
  done
fi

# Time each level alone, without and with fill
for level in "${levels[@]}"; do
  for corner in slow typ fast; do
    for side in nofill fill; do
      prefix=6_final
      folder=build/tkx_part/abstract
      if [[ $side == fill ]]; then
        prefix=$fill
        folder=${view_dir:-}
      fi
      list=$(libraries $level $corner "$folder") || cannot_run "no $corner libraries of $level with views in $folder"
      for mode in func shift; do
        FILL_LEVEL=$level FILL_CORNER=$corner FILL_MODE=$mode FILL_LIBERTY=$list FILL_NETLIST=build/$level/6_final.v \
        FILL_SPEF=build/$level/$prefix${spef_name[$corner]} FILL_UNANNOTATED_LIMIT=5 \
        FILL_RESULT=$work/${level}_${mode}_${corner}_$side.result FILL_REPORT=$work/${level}_${mode}_${corner}_$side.rpt \
          run_session ${level}_${mode}_${corner}_$side sta -no_init -no_splash -threads 1 -exit scripts/fill_timing.tcl
      done
    done
  done
done

if ((!part_only)); then
  # Time the top flat at slow and fast, each partition with the partition's extraction
  for corner in slow fast; do
    top_list=$(libraries tkx_top $corner build/tkx_part/abstract) || cannot_run "no $corner libraries of tkx_top"
    part_list=$(libraries tkx_part $corner -) || cannot_run "no $corner libraries of tkx_part"
    flat_libraries=$(printf '%s\n' $top_list $part_list | grep -v "/tkx_part_$corner.lib\$" | sort -u | tr '\n' ' ')
    for side in nofill fill; do
      prefix=6_final
      [[ $side == fill ]] && prefix=$fill
      for mode in func shift; do
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=tkx_top FLAT_BLOCK=tkx_part FLAT_LIBERTY=$flat_libraries \
        FLAT_NETLISTS="build/tkx_part/6_final.v build/tkx_top/6_final.v" \
        FLAT_TOP_SPEF=build/tkx_top/${prefix}_$corner.spef FLAT_BLOCK_SPEF=build/tkx_part/${prefix}_$corner.spef \
        FLAT_SKIP_SPEF="" FLAT_SDC=constraints/tkx_top.$mode.sdc FLAT_HOOK="" FLAT_UNANNOTATED_LIMIT=5 \
        FLAT_REPORT=$work/flat_${mode}_${corner}_$side.rpt FLAT_RESULT=$work/flat_${mode}_${corner}_$side.result \
          run_session flat_${mode}_${corner}_$side sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl
      done

      # Time hold at the row inputs through the views and flat
      for row_side in views flat; do
        if [[ $row_side == views ]]; then
          folder=build/tkx_part/abstract
          [[ $side == fill ]] && folder=$view_dir
          row_libraries=$(libraries tkx_top $corner "$folder") || cannot_run "no $corner libraries of tkx_top with views in $folder"
          netlists=build/tkx_top/6_final.v
        else
          row_libraries=$flat_libraries
          netlists="build/tkx_part/6_final.v build/tkx_top/6_final.v"
        fi
        ROW_HOLD_SIDE=$row_side ROW_HOLD_CORNER=$corner ROW_HOLD_LIBERTY=$row_libraries ROW_HOLD_NETLISTS=$netlists \
        ROW_HOLD_SPEF_PREFIX=$prefix ROW_HOLD_RESULT=$work/row_${row_side}_${corner}_$side.txt \
          run_session row_${row_side}_${corner}_$side sta -no_init -exit -threads 1 scripts/row_input_hold.tcl
      done
    done
  done
fi
wait

# Check that every session ran to its end
failed=0
for name in "${session_names[@]}"; do
  status=$(cat "$work/$name.exit" 2> /dev/null)
  case $name in
    row_*) ok=$([[ $status == 0 && $(tail -n 1 "$work/$name.txt" 2> /dev/null) == done ]] && echo 1) ;;
    flat_*) ok=$([[ $status =~ ^[01]$ ]] && grep -qE '^status (met|misses)$' "$work/$name.result" 2> /dev/null && echo 1) ;;
    *) ok=$([[ $status == 0 ]] && grep -q '^status ran$' "$work/$name.result" 2> /dev/null && echo 1) ;;
  esac
  if [[ $ok != 1 ]]; then
    echo "fill_timing: $name COULD NOT RUN (exit ${status:-none}), see $work/$name.log"
    grep -m 3 'COULD NOT RUN\|ERROR\|Error' "$work/$name.log" | sed 's/^/fill_timing:   /'
    failed=$((failed + 1))
  fi
done
((failed)) && cannot_run "$failed of ${#session_names[@]} sessions did not run to their end"
echo "fill_timing: ${#session_names[@]} sessions in $((SECONDS - start)) s"

figure() {
  awk -v key="$2" '$1 == key { print $2 }' "$work/$1.result"
}

# Worst row-input hold slack of a session
row_worst() {
  awk '$1 != "done" && $2 != "none" { if (!n++ || $2 < worst) worst = $2 } END { if (n) printf "%.3f\n", worst }' "$work/$1.txt"
}

# Difference of two figures, or - where either is missing by design
difference() {
  [[ $1 == - || $2 == - ]] && { echo -; return; }
  awk -v a="$1" -v b="$2" 'BEGIN { printf "%+.3f\n", b - a }'
}

# Print one row of the table, and count the figures with fill below zero
negative=0
row() {
  local name=$1 corner=$2 mode=$3 setup_before=$4 setup_after=$5 hold_before=$6 hold_after=$7 value
  for value in "$setup_before" "$setup_after" "$hold_before" "$hold_after"; do
    [[ $value == - || $value =~ ^-?[0-9]+\.[0-9]+$ ]] || cannot_run "$name $corner $mode: unread figure '$value'"
  done
  for value in "$setup_after" "$hold_after"; do
    [[ $value != - ]] && awk -v v="$value" 'BEGIN { exit !(v < 0) }' && negative=$((negative + 1))
  done
  printf '%-20s %-5s %-5s %8s %8s %8s %8s %8s %8s\n' "$name" $corner $mode "$setup_before" "$setup_after" \
    "$(difference "$setup_before" "$setup_after")" "$hold_before" "$hold_after" "$(difference "$hold_before" "$hold_after")"
}

# Tabulate
table=$work/table.txt
{
  echo "# written by scripts/fill_timing.sh; worst slack in ns without and with fill"
  printf '%-20s %-5s %-5s %8s %8s %8s %8s %8s %8s\n' level corner mode "setup" "fill" "diff" "hold" "fill" "diff"
  for level in "${levels[@]}"; do
    for corner in slow typ fast; do
      for mode in func shift; do
        before=${level}_${mode}_${corner}_nofill
        after=${level}_${mode}_${corner}_fill
        row $level $corner $mode "$(figure $before setup_wns)" "$(figure $after setup_wns)" \
          "$(figure $before hold_wns)" "$(figure $after hold_wns)"
      done
    done
  done
  for corner in slow typ fast; do
    for mode in func shift; do
      before=tkx_part_${mode}_${corner}_nofill
      after=tkx_part_${mode}_${corner}_fill
      row "north_row_out[41]" $corner $mode "$(figure $before port_setup)" "$(figure $after port_setup)" \
        "$(figure $before port_hold)" "$(figure $after port_hold)"
    done
  done
  if ((!part_only)); then
    for corner in slow fast; do
      for mode in func shift; do
        before=flat_${mode}_${corner}_nofill
        after=flat_${mode}_${corner}_fill
        row flat $corner $mode "$(figure $before setup_wns)" "$(figure $after setup_wns)" \
          "$(figure $before hold_wns)" "$(figure $after hold_wns)"
      done
    done
    for row_side in views flat; do
      for corner in slow fast; do
        row "row inputs, $row_side" $corner func - - "$(row_worst row_${row_side}_${corner}_nofill)" \
          "$(row_worst row_${row_side}_${corner}_fill)"
      done
    done
  fi
} > "$table" || exit 2
sed '1d; s/^/fill_timing: /' "$table"

# Show the capacitance of the nets on the setup path to north_row_out[41]
echo "fill_timing: nets of the setup path to north_row_out[41] (func, slow), total capacitance in fF without and with fill"
for net in $(awk '$1 == "port_nets" { $1 = ""; print }' "$work/tkx_part_func_slow_fill.result"); do
  for corner in slow typ fast; do
    awk -v net="$net" -v corner=$corner '$1 == net { printf "fill_timing:   %-28s %-4s %8.3f %8.3f %+8.3f\n", net, corner, $2 * 1000, $3 * 1000, $4 * 1000; found = 1 }
      END { exit !found }' "$work/capacitance_tkx_part_$corner.nets" || echo "fill_timing:   $net $corner not in the SPEF"
  done
done
echo "fill_timing: table in $table, capacitance in $capacitance_table, reports in $work"

# Verdict
if ((negative)); then
  echo "FILL TIMING FAIL: $negative slack(s) below zero with fill"
  exit 1
fi
echo "FILL TIMING PASS: every slack with fill met; fill adds at least $min_increase% to each level's total net capacitance"
