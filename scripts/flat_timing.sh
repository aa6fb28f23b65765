#!/usr/bin/env bash
# Flat timing of tkx_top through its partitions
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
  cat >&2 << 'EOF'
usage: scripts/flat_timing.sh [--placed] [--fault] [--build DIR] [--work DIR] [PART_OUT [TOP_OUT]]
  PART_OUT, TOP_OUT  signoff output folders (default build/signoff/tkx_part, build/signoff/tkx_top)
  --placed           time netlists written from BUILD/LEVEL/place.odb, without parasitics
  --fault            plant two faults and pass only if both are caught
  --build DIR        the flow's level folders (default build)
  --work DIR         output folder (default build/flat_timing)
Exit status: 0 all slack met, 1 negative slack, 2 could not run.
EOF
  exit 2
}

top=tkx_top
block=tkx_part
placed=0
fault=0
build=build
work=build/flat_timing
session_timeout=${FLAT_TIMEOUT:-3600}
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --placed) placed=1 ;;
    --fault) fault=1 ;;
    --build) build=${2:?}; shift ;;
    --work) work=${2:?}; shift ;;
    *) usage ;;
  esac
  shift
done
[[ $# -le 2 ]] || usage
part_out=${1:-build/signoff/$block}
top_out=${2:-build/signoff/$top}

# Each level's own signoff needs every loaded net of that level annotated. Here the count guards
# against a SPEF that is missing, misfit or not stitched at the partition pins, which leaves
# thousands (one partition's SPEF left out gave 45,510). The routed partition left none, and a few
# are let through so that a net the extractor skipped does not block the run; each is listed.
unannotated_limit=${FLAT_UNANNOTATED_LIMIT:-5}

cannot_run() {
  echo "flat: COULD NOT RUN: $*"
  echo "FLAT TIMING ERROR: could not run"
  exit 2
}

# Check the tools
command -v sta > /dev/null || cannot_run "sta not found"
command -v timeout > /dev/null || cannot_run "timeout not found"
if ((placed)); then
  command -v openroad > /dev/null || cannot_run "openroad not found"
fi
rm -rf "$work"
mkdir -p "$work"

# Take the libraries of both levels from their synthesis settings, without the partition's abstract
declare -A libraries
for corner in SLOW FAST; do
  for level in $block $top; do
    vars=$build/$level/vars.tcl
    [[ -f $vars ]] || cannot_run "missing $vars"
    files=$(sed -n "s/^set ::env(${corner}_LIB_FILES) {\(.*\)}\$/\1/p" "$vars")
    [[ -n $files ]] || cannot_run "$vars has no ${corner}_LIB_FILES"
    for file in $files; do
      [[ $(basename "$file") == ${block}_* ]] && continue
      [[ -f $file ]] || cannot_run "missing Liberty $file"
      [[ " ${libraries[$corner]:-} " == *" $file "* ]] || libraries[$corner]+="$file "
    done
  done
done

# Pick each level's netlist and parasitics: signoff's first, else the flow's final ones
declare -A netlist spef
pick_level() {
  local level=$1 out=$2
  if ((placed)); then
    local odb=$build/$level/place.odb
    [[ -f $odb ]] || cannot_run "missing $odb"
    netlist[$level]=$work/placed/$level.v
    mkdir -p "$work/placed"
    echo "flat: writing ${netlist[$level]} from $odb"
    printf '%s\n' 'read_db $::env(FLAT_ODB)' 'write_verilog $::env(FLAT_NETLIST)' > "$work/placed/write_netlist.tcl"
    FLAT_ODB=$odb FLAT_NETLIST=${netlist[$level]} timeout 1800 openroad -no_init -exit -threads 4 \
      "$work/placed/write_netlist.tcl" > "$work/placed/$level.log" 2>&1 \
      || cannot_run "openroad could not write ${netlist[$level]}, see $work/placed/$level.log"
    [[ -s ${netlist[$level]} ]] || cannot_run "openroad wrote no ${netlist[$level]}"
    spef[$level,slow]=""
    spef[$level,fast]=""
    return
  fi

  # Keep a level's netlist and parasitics from one source, because signoff renames escaped names
  local slow=("$out"/parasitics/slow_*.spef) fast=("$out"/parasitics/fast_*.spef)
  if [[ ${#slow[@]} -gt 1 || ${#fast[@]} -gt 1 ]]; then
    cannot_run "several SPEF files of one corner in $out/parasitics"
  fi
  if [[ -f $out/layout/final.v && -f ${slow[0]} && -f ${fast[0]} ]]; then
    netlist[$level]=$out/layout/final.v
    spef[$level,slow]=${slow[0]}
    spef[$level,fast]=${fast[0]}
    if [[ $build/$level/6_final.odb -nt $out/layout/final.v ]]; then
      echo "flat: note: $out is older than $build/$level/6_final.odb, so this times the layout that signoff saw"
    fi
  elif [[ -f $build/$level/6_final.v && -f $build/$level/6_final.spef ]]; then
    netlist[$level]=$build/$level/6_final.v
    spef[$level,slow]=$build/$level/6_final.spef
    spef[$level,fast]=$build/$level/6_final.spef
    echo "flat: note: $out has no final.v with slow and fast SPEF; $level is timed from the flow's" \
      "6_final.v with its single typical extraction at both corners"
  else
    cannot_run "no netlist with parasitics for $level: neither $out/layout/final.v with" \
      "$out/parasitics/{slow,fast}_*.spef nor $build/$level/6_final.v with 6_final.spef"
  fi
}
pick_level $block "$part_out"
pick_level $top "$top_out"
for level in $block $top; do
  echo "flat: $level netlist ${netlist[$level]}"
  if ((!placed)); then
    echo "flat: $level parasitics slow ${spef[$level,slow]}, fast ${spef[$level,fast]}"
  fi
done
if ((placed)); then
  echo "flat: placed netlists without parasitics: wires are not timed, so this is no signoff result"
fi

figure() {
  awk -v key="$2" '$1 == key { print $2 }' "$work/$1.result" 2> /dev/null
}

# Time one mode at one corner in an sta session of its own
# $1: mode, $2: corner, $3: name of the run; FLAT_SKIP_SPEF and FLAT_HOOK pass through
session() {
  local mode=$1 corner=$2 name=$3
  echo "flat: $name: $mode mode, $corner corner"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=$top FLAT_BLOCK=$block \
  FLAT_LIBERTY=${libraries[${corner^^}]} FLAT_NETLISTS="${netlist[$block]} ${netlist[$top]}" \
  FLAT_TOP_SPEF=${spef[$top,$corner]} FLAT_BLOCK_SPEF=${spef[$block,$corner]} FLAT_SKIP_SPEF=${FLAT_SKIP_SPEF:-} \
  FLAT_SDC=constraints/$top.$mode.sdc FLAT_HOOK=${FLAT_HOOK:-} FLAT_UNANNOTATED_LIMIT=$unannotated_limit \
  FLAT_REPORT=$work/$name.rpt FLAT_RESULT=$work/$name.result \
    timeout "$session_timeout" sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl 2>&1 \
    | tee "$work/$name.log" | grep --line-buffered -E '^(flat:|Error)'
  local status=${PIPESTATUS[0]} expected
  case $status in
    0) expected=met ;;
    1) expected=misses ;;
    2) expected=could_not_run ;;
    124) echo "flat: $name: COULD NOT RUN: timed out after $session_timeout s"; return 2 ;;
    *) echo "flat: $name: COULD NOT RUN: sta ended with status $status, see $work/$name.log"; return 2 ;;
  esac
  # A Tcl error outside the script's own checks also ends sta with status 1
  if [[ $(figure "$name" status) != "$expected" ]]; then
    echo "flat: $name: COULD NOT RUN: sta ended with status $status before its verdict, see $work/$name.log"
    return 2
  fi
  return $status
}

# Plant the faults in copies of the run and expect each to be caught
if ((fault)); then
  caught=0
  planted=0
  if ((!placed)); then
    planted=$((planted + 1))
    echo "flat: fault 1: u_part2 without its parasitics, expecting COULD NOT RUN"
    FLAT_SKIP_SPEF=u_part2 session func slow fault_dropped_spef
    status=$?
    if ((status == 2)) && grep -q 'lack parasitics' "$work/fault_dropped_spef.log"; then
      echo "flat: fault 1 caught"
      caught=$((caught + 1))
    else
      echo "flat: fault 1 MISSED (status $status)"
    fi
  fi

  planted=$((planted + 1))
  mkdir -p "$work/fault"
  cat > "$work/fault/crossing_delay.tcl" << 'EOF'
# Add 20 ns to the wire where the worst crossing setup path leaves its level
set boundary [get_pins [lmap instance $::block_instances {string cat $instance /*}]]
set end [lindex [find_timing_paths -path_delay max -through $boundary -group_path_count 1 -sort_by_slack] 0]
result fault_before [format %.3f [get_property $end slack]]
set pins [lmap point [get_property $end points] {get_property $point pin}]
foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
  if {[level_of [get_full_name $from]] ne [level_of [get_full_name $to]]} {
    set_assigned_delay -net -from $from -to $to 20.0
    say "fault: 20 ns on the wire from [get_full_name $from] to [get_full_name $to]"
    return
  }
}
error "fault: no wire of the worst crossing path crosses a boundary"
EOF
  echo "flat: fault 2: 20 ns on a crossing wire, expecting negative slack"
  FLAT_HOOK=$work/fault/crossing_delay.tcl session func slow fault_crossing_delay
  status=$?
  before=$(figure fault_crossing_delay fault_before)
  after=$(figure fault_crossing_delay crossing_setup_wns)
  if ((status == 1)) && [[ -n $before && -n $after ]] && awk -v b="$before" -v a="$after" 'BEGIN { exit !(a < b - 10) }'; then
    echo "flat: fault 2 caught: crossing setup slack $before ns before, $after ns after"
    caught=$((caught + 1))
  else
    echo "flat: fault 2 MISSED (status $status, crossing setup slack ${before:-?} ns before, ${after:-?} ns after)"
  fi

  if ((caught == planted)); then
    echo "FLAT TIMING FAULTS: all $planted caught"
    exit 0
  fi
  echo "FLAT TIMING FAULTS: $caught of $planted caught"
  exit 1
fi

# Time func at both corners, and shift at the fast corner for its hold
runs=(func_slow func_fast shift_fast)
declare -A statuses
for run in "${runs[@]}"; do
  session "${run%_*}" "${run#*_}" "$run"
  statuses[$run]=$?
done

# Summarize
echo
printf '%-11s %-14s %9s %10s %9s %10s %10s %10s %6s %6s\n' run result "setup" "setup tns" "hold" "hold tns" \
  "x setup" "x hold" unann unconst
errors=0
misses=0
for run in "${runs[@]}"; do
  case ${statuses[$run]} in
    0) result=met ;;
    1) result="NEGATIVE SLACK"; misses=$((misses + 1)) ;;
    *) result="COULD NOT RUN"; errors=$((errors + 1)) ;;
  esac
  printf '%-11s %-14s %9s %10s %9s %10s %10s %10s %6s %6s\n' "$run" "$result" \
    "$(figure $run setup_wns)" "$(figure $run setup_tns)" "$(figure $run hold_wns)" "$(figure $run hold_tns)" \
    "$(figure $run crossing_setup_wns)" "$(figure $run crossing_hold_wns)" \
    "$(figure $run unannotated)" "$(figure $run unconstrained)"
done
echo "flat: slack in ns; x: through a partition boundary; reports in $work"
if ((placed)); then
  echo "flat: placed netlists without parasitics, no signoff result"
fi
if ((errors)); then
  echo "FLAT TIMING ERROR: $errors of ${#runs[@]} runs could not run"
  exit 2
fi
if ((misses)); then
  echo "FLAT TIMING FAIL: negative slack in $misses of ${#runs[@]} runs"
  exit 1
fi
echo "FLAT TIMING PASS"
