#!/usr/bin/env bash
# Strict antenna check of a GDS
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
  cat >&2 << 'EOF'
usage: scripts/check_strict_antenna.sh [--timeout SECONDS] [--threads N] [--work DIR] GDS TOPCELL
       scripts/check_strict_antenna.sh --fault
  --timeout SECONDS  limit of the klayout run (default 10800, or STRICT_ANTENNA_TIMEOUT)
  --threads N        klayout threads (default 4, or STRICT_ANTENNA_THREADS)
  --work DIR         output folder (default build/strict_antenna/TOPCELL)
  --fault            run the check on own small layouts: a gate on a large Metal1 plate must
                     fail, also with a diode that only Metal2 joins, a gate on a small plate
                     or at a ratio of 210 must pass, and a missing GDS must not run
Exit status: 0 no violation, 1 violations, 2 could not run.
EOF
  exit 2
}

timeout_seconds=${STRICT_ANTENNA_TIMEOUT:-10800}
threads=${STRICT_ANTENNA_THREADS:-4}
work=""
fault=0
positional=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --fault) fault=1 ;;
    --timeout) timeout_seconds=${2:-}; shift ;;
    --threads) threads=${2:-}; shift ;;
    --work) work=${2:-}; shift ;;
    -*) usage ;;
    *) positional+=("$1") ;;
  esac
  shift
done
[[ $timeout_seconds =~ ^[0-9]+$ && $threads =~ ^[1-9][0-9]*$ ]] || usage

cannot_run() {
  echo "strict_antenna: COULD NOT RUN: $*"
  echo "STRICT ANTENNA ERROR: could not run"
  exit 2
}

# Check the tools and the kit's deck
python=${PYTHON_EXE:-python3}
for tool in klayout timeout sed "$python"; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
kit_tech=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech
deck_dir=$kit_tech/drc/rule_decks
for file in "$deck_dir/antenna.drc" "$deck_dir/sg13g2_tech_default.json" "$kit_tech/sg13g2.lyp"; do
  [[ -f $file ]] || cannot_run "missing $file"
done

# Fault run: own layouts through this same script, each with its expected exit status
if ((fault)); then
  [[ ${#positional[@]} -eq 0 ]] || usage
  work=${work:-build/strict_antenna/fault}
  rm -rf "$work"
  mkdir -p "$work"
  for case in fault clean metal2_diode ratio_210; do
    "$python" scripts/strict_antenna_gds.py "$case" "$work/antenna_$case.gds" --layers "$kit_tech/sg13g2.lyp" \
      || cannot_run "could not write $work/antenna_$case.gds"
  done

  misses=0
  expect() {
    local wanted=$1 name=$2
    shift 2
    echo "strict_antenna: --- $name, expecting exit $wanted"
    "$0" --timeout 600 --threads 1 --work "$work/$name" "$@"
    local status=$?
    if [[ $status -eq $wanted ]]; then
      echo "strict_antenna: --- $name: exit $status as expected"
    else
      echo "strict_antenna: --- $name: exit $status, expected $wanted"
      misses=$((misses + 1))
    fi
  }
  expect 1 large-plate "$work/antenna_fault.gds" antenna_fault
  expect 1 metal2-diode "$work/antenna_metal2_diode.gds" antenna_metal2_diode
  expect 0 small-plate "$work/antenna_clean.gds" antenna_clean
  expect 0 ratio-210 "$work/antenna_ratio_210.gds" antenna_ratio_210
  expect 2 missing-gds "$work/no_such.gds" antenna_fault

  if ((misses)); then
    echo "strict_antenna: FAULT NOT CAUGHT: $misses of 5 runs ended otherwise than expected"
    exit 1
  fi
  echo "strict_antenna: fault caught: large plate fails with and without a diode on Metal2, small plate and" \
    "ratio 210 pass, missing GDS does not run"
  exit 0
fi

[[ ${#positional[@]} -eq 2 ]] || usage
gds=${positional[0]}
top_cell=${positional[1]}
[[ -s $gds ]] || cannot_run "missing or empty GDS $gds"
work=${work:-build/strict_antenna/$top_cell}
rm -rf "$work"
mkdir -p "$work"
deck=$work/antenna_strict.drc
report=$work/report.lyrdb
log=$work/klayout.log

# Make the strict deck. Every gate is held to the limits without a diode (Ant.b, Ant.d), and a layer's
# area counts unless the layers up to it already join a diode, because the kit's deck lets a diode that
# only a higher metal joins protect the whole net. The copy reads its rule values from the kit's folder.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck" \
  || cannot_run "could not write $deck"

# Check every edit took, since a changed kit deck would otherwise run as the lax original
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var}) / area" \
  "script_dir = '$deck_dir'"; do
  [[ $(grep -cF -- "$edit" "$deck") -eq 1 ]] || cannot_run "the kit's antenna.drc no longer takes the edit '$edit'"
done
echo "strict_antenna: strict deck $deck"

# Run the deck, with absolute paths since klayout takes a relative report path from the GDS's folder
echo "strict_antenna: klayout $(klayout -v | awk '{print $2}') on $gds, top cell $top_cell, $threads threads," \
  "time-out ${timeout_seconds} s"
start=$SECONDS
timeout --kill-after=60 "$timeout_seconds" klayout -b -r "$(realpath "$deck")" -rd input="$(realpath "$gds")" \
  -rd topcell="$top_cell" -rd report="$(realpath "$report")" -rd threads="$threads" 2>&1 \
  | tee "$log" \
  | grep --line-buffered -E 'Loading database|Total no\. of polygons|Evaluating [a-z0-9]+_drw ratio|Executing rule|ERROR' \
  | sed -u -E 's/^[0-9-]+ ([0-9:]+) [+0-9]+: Memory Usage \(([0-9]+)K\) : /\1 \2 kB  /; s/^/strict_antenna: /'
status=${PIPESTATUS[0]}
elapsed=$((SECONDS - start))
echo "strict_antenna: klayout ended with exit $status after ${elapsed} s"
if [[ $status -eq 124 || $status -eq 137 ]]; then
  cannot_run "klayout timed out after $timeout_seconds s, see $log"
fi
[[ $status -eq 0 ]] || cannot_run "klayout failed with exit $status, see $log"

# Check the log too, because klayout exits 0 when the deck fails to write its report
if grep -q '^ERROR' "$log"; then
  cannot_run "klayout reported an error, see $log"
fi
[[ -s $report ]] || cannot_run "klayout wrote no report $report"

# Read the report
"$python" scripts/strict_antenna_report.py "$report" "$top_cell" | tee "$work/summary.txt"
verdict=${PIPESTATUS[0]}
case $verdict in
  0 | 1) ;;
  *) cannot_run "the report $report could not be read" ;;
esac
echo "strict_antenna: $gds done in ${elapsed} s"
exit "$verdict"
