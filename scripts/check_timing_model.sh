#!/usr/bin/env bash
# Timing model check of the top, or with --level tkx_part of the partition
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
  cat >&2 << 'EOF'
usage: scripts/check_timing_model.sh [--level LEVEL] [--out DIR] [SLOW_MODEL FAST_MODEL]
       scripts/check_timing_model.sh [--level LEVEL] --fault [SLOW_MODEL FAST_MODEL]
  --level LEVEL          tkx_top (default) or tkx_part, whose routed netlist and extraction are
                         build/LEVEL/6_final.v and 6_final_{slow,fast}.spef
  SLOW_MODEL FAST_MODEL  the level's models (default views/LEVEL/LEVEL_{slow,fast}.lib if both
                         exist, else build/LEVEL/abstract/LEVEL_{slow,fast}.lib)
  --out DIR              output folder (default build/timing_model, build/timing_model_part for
                         the partition)
  --loads "L A"          top only, a probe run: output loads of L pF, and A pF on the AHB outputs, on
                         both sides, in place of the constraints' 0.010 and 0.020 (the report says so)
  --fault                two planted faults, each in a copy of one model, and pass only if the check
                         fails on each copy with the planted figure as its only failure: 0.2 ns added
                         to the slow setup (rise) of the level's setup port, and the fast shortest-path
                         rise table of the level's early port given its longest path's values
Exit status: 0 every figure within tolerance, 1 a figure outside it or an arc missing, 2 could not run.
EOF
  exit 2
}

# Figures of the model and of the routed top must agree within this many ps. The scalar arcs are
# written to 0.01 ps. A trial model of layout top_final_14 written without the flow's output loads
# came within 1.08 ps of the netlist on every table arc at the placed loads, which is the error of
# the table's interpolation and of its lumped load against the extracted wire. 2 ps leaves about
# twice that.
tolerance_ps=2.0

level=tkx_top
out=""
probe_loads=""
fault=0
positional=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --fault) fault=1 ;;
    --level) level=${2:-}; shift ;;
    --out) out=${2:-}; shift ;;
    --loads) probe_loads=${2:-}; shift ;;
    -*) usage ;;
    *) positional+=("$1") ;;
  esac
  shift
done
# Settings of each level: output folder, clocks as the report gives them, the input of the setup fault and the
# output of the early fault
case $level in
  tkx_top)
    default_out=build/timing_model
    clocks_text="clk 8.474 ns and hclk 12.5 ns on their ports, propagated; test_mode and scan_en at 0;"
    setup_port='west_data[7]'
    early_port='west_ready'
    ;;
  tkx_part)
    default_out=build/timing_model_part
    clocks_text="clk 8.474 ns on its port, propagated; test_mode and scan_en at 0; every other port timed;"
    setup_port='in_data[7]'
    early_port='north_row_out[93]'
    ;;
  *) usage ;;
esac
out=${out:-$default_out}
if [[ -n $probe_loads ]]; then
  [[ $probe_loads =~ ^[0-9.]+\ [0-9.]+$ ]] || usage
  [[ $level == tkx_top ]] || usage
  ((fault == 0)) || usage
fi

cannot_run() {
  echo "check_timing_model: COULD NOT RUN: $*"
  echo "check_timing_model: FAIL could not run"
  exit 2
}

# Tell whether a fault run failed on the planted figure and on nothing else
fault_caught() {
  local name=$1 status=$2 port=$3 corner=$4 quantity=$5 pattern planted others
  pattern="^$(printf '%s' "$port" | sed 's/[][]/\\&/g') +$corner +$quantity +rise .* FAIL\$"
  planted=$(grep -cE "$pattern" "$work/$name/report.txt" 2> /dev/null)
  others=$(grep ' FAIL$' "$work/$name/report.txt" 2> /dev/null | grep -cvE "$pattern")
  if [[ $status -eq 1 && $planted -eq 1 && $others -eq 0 ]]; then
    echo "check_timing_model: fault $name caught: the check fails on $port $corner $quantity rise alone"
    return 0
  fi
  echo "check_timing_model: FAULT $name NOT CAUGHT ALONE: exit $status, $port $corner $quantity rise failing" \
    "${planted:-0} time(s), other failures ${others:-0}"
  return 1
}

# Fault runs, each on a copy of one model
if ((fault)); then
  [[ ${#positional[@]} -le 2 ]] || usage
  work=$default_out/fault
  rm -rf "$work"
  mkdir -p "$work"
  slow=${positional[0]:-}
  fast=${positional[1]:-}
  if [[ -z $slow ]]; then
    slow=views/$level/${level}_slow.lib
    fast=views/$level/${level}_fast.lib
    [[ -f $slow && -f $fast ]] || { slow=build/$level/abstract/${level}_slow.lib; fast=build/$level/abstract/${level}_fast.lib; }
  fi
  [[ -f $slow && -f $fast ]] || cannot_run "missing $slow or $fast"

  # Raise the rise constraint of the setup port's setup arc
  faulty_slow=$work/${level}_slow_setup.lib
  awk -v pin="pin(\"$setup_port\") {" '
    index($0, pin) { inside = 1 }
    inside && /timing_type : setup_rising/ { setup = 1 }
    inside && setup && /rise_constraint/ { rise = 1 }
    inside && setup && rise && /values\("/ {
      match($0, /"[-0-9.]+"/)
      value = substr($0, RSTART + 1, RLENGTH - 2)
      sub(/"[-0-9.]+"/, sprintf("\"%.5f\"", value + 0.2))
      inside = 0; setup = 0; rise = 0; changed++
    }
    { print }
    END { exit changed == 1 ? 0 : 1 }' "$slow" > "$faulty_slow" || cannot_run "could not raise the setup of $setup_port in $faulty_slow"
  echo "check_timing_model: fault setup: $faulty_slow has the slow setup (rise) of $setup_port 0.2 ns above $slow"
  diff "$slow" "$faulty_slow" | sed 's/^/check_timing_model: fault setup: /'

  # Give the early port's shortest-path rise table its longest path's values, as a view of one table an arc does
  faulty_fast=$work/${level}_fast_early.lib
  awk -v pin="pin(\"$early_port\") {" '
    index($0, pin) { inside = 1 }
    inside && /timing_type : rising_edge/ { groups++ }
    inside && /cell_rise\(/ { rise = 1 }
    inside && rise && /values\("/ {
      if (groups == 1) late = $0
      if (groups == 2) { if ($0 != late) changed++; $0 = late; inside = 0 }
      rise = 0
    }
    { print }
    END { exit changed == 1 ? 0 : 1 }' "$fast" > "$faulty_fast" \
    || cannot_run "could not give the shortest-path rise table of $early_port its longest path's values in $faulty_fast"
  echo "check_timing_model: fault early: $faulty_fast has the fast shortest-path rise table of $early_port equal to its longest"
  diff "$fast" "$faulty_fast" | sed 's/^/check_timing_model: fault early: /'

  # Check each copy
  bash "$0" --level "$level" --out "$work/setup" "$faulty_slow" "$fast"
  setup_status=$?
  bash "$0" --level "$level" --out "$work/early" "$slow" "$faulty_fast"
  early_status=$?
  ((setup_status == 2 || early_status == 2)) && cannot_run "a fault run could not run"
  caught=0
  fault_caught setup $setup_status "$setup_port" slow setup && caught=$((caught + 1))
  fault_caught early $early_status "$early_port" fast clock_to_output_min && caught=$((caught + 1))
  if ((caught == 2)); then
    echo "check_timing_model: both faults caught"
    exit 0
  fi
  echo "check_timing_model: FAIL: $((2 - caught)) of 2 faults not caught alone"
  exit 1
fi

if [[ ${#positional[@]} -eq 2 ]]; then
  slow=${positional[0]}
  fast=${positional[1]}
elif [[ ${#positional[@]} -eq 0 ]]; then
  slow=views/$level/${level}_slow.lib
  fast=views/$level/${level}_fast.lib
  if [[ ! -f $slow || ! -f $fast ]]; then
    slow=build/$level/abstract/${level}_slow.lib
    fast=build/$level/abstract/${level}_fast.lib
  fi
else
  usage
fi

# Check the tools and inputs
for tool in sta timeout awk; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
netlist=build/$level/6_final.v
vars=build/$level/vars.tcl
for file in "$slow" "$fast" "$netlist" "$vars" build/$level/6_final_slow.spef build/$level/6_final_fast.spef; do
  [[ -s $file ]] || cannot_run "missing or empty $file"
done
# Clear this run's own files only, since the fault run keeps its copy in a folder below
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log "$out"/*.lines "$out"/*.v "$out"/*.sdc
report=$out/report.txt

# Take the level's libraries from its synthesis settings
declare -A libraries
for corner in slow fast; do
  files=$(sed -n "s/^set ::env(${corner^^}_LIB_FILES) {\(.*\)}\$/\1/p" "$vars")
  [[ -n $files ]] || cannot_run "$vars has no ${corner^^}_LIB_FILES"
  for file in $files; do
    [[ -f $file ]] || cannot_run "missing Liberty $file"
  done
  libraries[$corner]=$files
done

# Write a wrapper around the model cell with the netlist's own ports
wrapper=$out/${level}_wrapper.v
awk -v level="$level" '$1 == "module" && ($2 == level || index($2, level "(") == 1) { inside = 1 }
  inside && /^endmodule/ { exit } inside && /^ *(input|output) .*;$/ { print }' \
  "$netlist" > "$out/ports.txt"
[[ -s $out/ports.txt ]] || cannot_run "no port declarations of $level in $netlist"
{
  echo "module ${level}_wrapper ("
  awk '{ name = $NF; sub(/;$/, "", name); print "  " name }' "$out/ports.txt" | paste -sd, | sed 's/,/,\n/g'
  echo ");"
  cat "$out/ports.txt"
  echo "  $level u_model ("
  awk '{ name = $NF; sub(/;$/, "", name); printf "    .%s(%s)\n", name, name }' "$out/ports.txt" | paste -sd, | sed 's/),/),\n/g'
  echo "  );"
  echo "endmodule"
} > "$wrapper"
echo "check_timing_model: wrapper $wrapper with $(wc -l < "$out/ports.txt") port declarations"

# Time one side at one corner in an sta session of its own
session() {
  local side=$1 corner=$2 name=$3 extra=${4:-}
  local model=$slow
  [[ $corner == fast ]] && model=$fast
  if [[ $side == netlist ]]; then
    TIMING_MODEL_LIBS=${libraries[$corner]} TIMING_MODEL_NETLIST=$netlist TIMING_MODEL_TOP=$level \
      TIMING_MODEL_SPEF=build/$level/6_final_$corner.spef TIMING_MODEL_LEVEL=$level \
      TIMING_MODEL_SIDE=$side TIMING_MODEL_CORNER=$corner TIMING_MODEL_RESULT=$out/$name.txt TIMING_MODEL_EXTRA_SDC=$extra \
      timeout 600 sta -no_init -exit -threads 2 scripts/check_timing_model.tcl > "$out/$name.log" 2>&1
  else
    TIMING_MODEL_LIBS=$model TIMING_MODEL_NETLIST=$wrapper TIMING_MODEL_TOP=${level}_wrapper TIMING_MODEL_LEVEL=$level \
      TIMING_MODEL_SIDE=$side TIMING_MODEL_CORNER=$corner TIMING_MODEL_RESULT=$out/$name.txt TIMING_MODEL_EXTRA_SDC=$extra \
      timeout 600 sta -no_init -exit -threads 2 scripts/check_timing_model.tcl > "$out/$name.log" 2>&1
  fi
}

# Run the sessions side by side
echo "check_timing_model: slow model $slow, fast model $fast"
echo "check_timing_model: netlist $netlist with build/$level/6_final_{slow,fast}.spef"
echo 'set_load 0 [all_outputs]' > "$out/unloaded.sdc"
probe_sdc=""
if [[ -n $probe_loads ]]; then
  probe_sdc=$out/probe_loads.sdc
  printf 'set_load %s [all_outputs]\nset_load %s [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]\n' \
    ${probe_loads% *} ${probe_loads#* } > "$probe_sdc"
fi
start=$SECONDS
names=(netlist_slow netlist_fast model_slow model_fast model_slow_unloaded model_fast_unloaded)
pids=()
session netlist slow netlist_slow "$probe_sdc" &
pids+=($!)
session netlist fast netlist_fast "$probe_sdc" &
pids+=($!)
session model slow model_slow "$probe_sdc" &
pids+=($!)
session model fast model_fast "$probe_sdc" &
pids+=($!)
session model slow model_slow_unloaded "$out/unloaded.sdc" &
pids+=($!)
session model fast model_fast_unloaded "$out/unloaded.sdc" &
pids+=($!)
failed=0
for index in "${!pids[@]}"; do
  if ! wait "${pids[$index]}"; then
    echo "check_timing_model: session ${names[$index]} failed, see $out/${names[$index]}.log"
    grep -E 'ERROR|Error' "$out/${names[$index]}.log" | head -n 5 | sed 's/^/check_timing_model:   /'
    failed=1
  fi
done
((failed)) && cannot_run "an sta session failed"
for name in "${names[@]}"; do
  grep -h '^timing_model: ' "$out/$name.log" | grep -v ': wrote ' | sed 's/^timing_model/check_timing_model/'
  [[ $(tail -n 1 "$out/$name.txt" 2> /dev/null) == done ]] || cannot_run "$out/$name.txt is incomplete"
done
echo "check_timing_model: six sessions in $((SECONDS - start)) s"

# Compare the figures of each corner, both sides in the same order
compare() {
  local corner=$1 netlist_file=$2 model_file=$3 quantities=$4
  paste -d ' ' "$netlist_file" "$model_file" | awk -v corner="$corner" -v quantities="$quantities" -v tolerance="$tolerance_ps" '
    BEGIN { split(quantities, list, ","); for (i in list) wanted[list[i]] = 1 }
    $1 == "done" { if ($2 != "done") bad = 1; next }
    {
      if (NF != 8 || $1 != $5 || $2 != $6 || $3 != $7) { bad = 1; exit }
      if (!($1 in wanted)) next
      if ($4 == "none" && $8 == "none") next
      if ($4 == "none" || $8 == "none") {
        printf "%-18s %-4s %-20s %-4s %10s %10s %10s FAIL\n", $2, corner, $1, $3, \
          ($8 == "none" ? "no_arc" : $8), ($4 == "none" ? "no_path" : $4), "-"
        next
      }
      if ($4 !~ /^-?[0-9.]+$/ || $8 !~ /^-?[0-9.]+$/) { bad = 1; exit }
      difference = ($8 - $4) * 1000
      magnitude = difference < 0 ? -difference : difference
      printf "%-18s %-4s %-20s %-4s %10.5f %10.5f %10.2f %s\n", $2, corner, $1, $3, $8, $4, difference, \
        (magnitude > tolerance ? "FAIL" : "ok")
    }
    END { if (bad) { print "UNPARSED"; exit 1 } }'
}

# Keep the worst difference of each quantity and corner
summarize() {
  awk '$NF == "FAIL" || $NF == "ok" {
         key = $2 " " $3
         count[key]++
         if ($NF == "FAIL") failures[key]++
         if ($7 == "-") { missing[key]++; next }
         magnitude = $7 < 0 ? -$7 : $7
         if (!(key in worst) || magnitude > worst[key]) { worst[key] = magnitude; where[key] = $1 " " $4 " (" $7 " ps)" }
       }
       END {
         for (key in count) {
           printf "%-26s %4d figures %4d outside %3d without arc or path   worst %s\n", key, count[key], \
             failures[key] + 0, missing[key] + 0, (key in worst) ? where[key] : "-"
         }
       }' "$@" | sort
}

{
  echo "Timing model of $level against the routed netlist"
  echo "slow model $slow"
  echo "fast model $fast"
  echo "netlist $netlist with build/$level/6_final_slow.spef and 6_final_fast.spef"
  echo "Both sides: $clocks_text"
  if [[ -n $probe_loads ]]; then
    echo "PROBE RUN: output loads of ${probe_loads% *} pF, and ${probe_loads#* } pF on the AHB outputs, in place of the"
    echo "constraints' loads that the lines below name."
  fi
  echo "port delays 0 against the port's own clock; output loads of constraints/$level.common.sdc; no driving cell,"
  echo "clock uncertainty or derate. Inputs and outputs are timed in turns, and the paths from inputs to outputs"
  echo "on a clock of their own (through). Both sides of each corner are compared: setup, hold, the longest and"
  echo "the shortest path to each output. Difference = model - netlist."
  echo "Tolerance ${tolerance_ps} ps: the scalar arcs are written to 0.01 ps, and a trial model of top_final_14 written without"
  echo "the flow's output loads came within 1.08 ps of the netlist on every table arc (interpolation and lumped load);"
  echo "2 ps leaves about twice that."
  echo
  printf "%-18s %-4s %-20s %-4s %10s %10s %10s %s\n" port corner quantity edge model netlist "diff/ps" result
} > "$report"
both_sides=setup,hold,clock_to_output_max,clock_to_output_min,through_max_to,through_min_to,through_max_from,through_min_from
compare slow "$out/netlist_slow.txt" "$out/model_slow.txt" $both_sides > "$out/slow.lines" \
  || cannot_run "could not parse the slow figures"
compare fast "$out/netlist_fast.txt" "$out/model_fast.txt" $both_sides > "$out/fast.lines" \
  || cannot_run "could not parse the fast figures"
cat "$out/slow.lines" "$out/fast.lines" >> "$report"

# Compare once more with the loads taken once, to show what the output arcs already hold
unloaded=clock_to_output_max,clock_to_output_min,through_max_to,through_min_to
compare slow "$out/netlist_slow.txt" "$out/model_slow_unloaded.txt" $unloaded > "$out/slow_unloaded.lines" \
  || cannot_run "could not parse the unloaded slow figures"
compare fast "$out/netlist_fast.txt" "$out/model_fast_unloaded.txt" $unloaded > "$out/fast_unloaded.lines" \
  || cannot_run "could not parse the unloaded fast figures"
{
  echo
  echo "Summary"
  summarize "$out/slow.lines" "$out/fast.lines"
  echo
  echo "Not in the verdict: model with its outputs unloaded against the netlist with the loads. Agreement here means"
  echo "that the model's output arcs already hold the output loads of the flow's constraints."
  summarize "$out/slow_unloaded.lines" "$out/fast_unloaded.lines"
} >> "$report"

# Verdict
total=$(cat "$out/slow.lines" "$out/fast.lines" | wc -l)
failures=$(cat "$out/slow.lines" "$out/fast.lines" | grep -c ' FAIL$')
[[ $total -gt 0 ]] || cannot_run "no figures compared"
sed -n '/^Summary/,$p' "$report" | sed 's/^/check_timing_model: /'
if [[ $failures -gt 0 ]]; then
  grep ' FAIL$' "$out/slow.lines" "$out/fast.lines" -h | head -n 10 | sed 's/^/check_timing_model: /'
  verdict="check_timing_model: ${probe_loads:+PROBE at loads $probe_loads: }FAIL $failures of $total outside $tolerance_ps ps"
  echo "$verdict" | tee -a "$report"
  echo "check_timing_model: report $report"
  exit 1
fi
verdict="check_timing_model: ${probe_loads:+PROBE at loads $probe_loads: }PASS $total comparisons"
echo "$verdict" | tee -a "$report"
echo "check_timing_model: report $report"
exit 0
