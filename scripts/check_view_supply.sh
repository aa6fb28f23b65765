#!/usr/bin/env bash
# Supply pins, footprint and leakage of the timing views
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
  cat >&2 << 'EOF'
usage: scripts/check_view_supply.sh [--views DIR | --commit REV] [--out DIR]
  --views DIR   folder with LEVEL/LEVEL.lef and LEVEL/LEVEL_{slow,typ,fast}.lib of both levels
                (default views)
  --commit REV  the committed views of both levels at git revision REV, in place of --views
  --out DIR     output folder (default build/view_supply)
Exit status: 0 every view passes, 1 a view fails, 2 could not run.
EOF
  exit 2
}

# The view's leakage must agree with the layout's report within this fraction. The view holds the same
# report, written to 0.1 pW. The func constants move the partition's figure by 0.08% at the slow corner, and
# the figure of a wrong corner, or one without the SRAMs or the partitions, is off by 10% or more.
leakage_tolerance=0.001

views=views
commit=""
out=build/view_supply
while [[ $# -gt 0 ]]; do
  case $1 in
    --views) views=${2:-}; shift ;;
    --commit) commit=${2:-}; shift ;;
    --out) out=${2:-}; shift ;;
    *) usage ;;
  esac
  shift
done
[[ -n $views && -n $out ]] || usage

levels=(tkx_part tkx_top)
corners=(slow typ fast)
declare -A verdicts

cannot_run() {
  echo "check_view_supply: COULD NOT RUN: $*"
  for level in "${levels[@]}"; do
    echo "check_view_supply: $level ${verdicts[$level]:-FAIL could not run}"
  done
  exit 2
}

# Check the tools
for tool in openroad sta timeout awk git; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
rm -rf "$out"
mkdir -p "$out"

# Take the views of a revision from git
if [[ -n $commit ]]; then
  views=$out/views_$commit
  for level in "${levels[@]}"; do
    mkdir -p "$views/$level"
    for name in $level.lef ${level}_slow.lib ${level}_typ.lib ${level}_fast.lib; do
      git show "$commit:views/$level/$name" > "$views/$level/$name" 2> /dev/null \
        || cannot_run "no views/$level/$name at $commit"
    done
  done
  echo "check_view_supply: views of $commit in $views"
fi

# Check the inputs
for level in "${levels[@]}"; do
  for file in $views/$level/$level.lef $views/$level/${level}_{slow,typ,fast}.lib build/$level/6_final.odb \
    build/$level/vars.tcl; do
    [[ -s $file ]] || cannot_run "missing or empty $file"
  done
done

# Total the layout's leakage at each corner in sessions of their own, three at a time
for level in "${levels[@]}"; do
  pids=()
  for corner in "${corners[@]}"; do
    libs=$(sed -n "s/^set ::env(${corner^^}_LIB_FILES) {\(.*\)}\$/\1/p" build/$level/vars.tcl)
    [[ -n $libs ]] || cannot_run "build/$level/vars.tcl has no ${corner^^}_LIB_FILES"
    for file in $libs; do
      [[ -f $file ]] || cannot_run "missing Liberty $file"
    done
    VIEW_SUPPLY_MODE=layout VIEW_SUPPLY_LIBS=$libs VIEW_SUPPLY_ODB=build/$level/6_final.odb \
      VIEW_SUPPLY_RESULT=$out/${level}_${corner}_layout.txt \
      timeout 900 openroad -no_init -exit -threads 1 scripts/check_view_supply.tcl > "$out/${level}_${corner}_layout.log" 2>&1 &
    pids+=($!)
  done
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || cannot_run "layout session of $level ${corners[$index]} failed, see $out/${level}_${corners[$index]}_layout.log"
  done
  echo "check_view_supply: $level layout leakage read at ${corners[*]} from build/$level/6_final.odb"
done

# Read the LEF's footprint and supply pins of a level: "size X Y" and "supply NAME USE" lines
lef_facts() {
  awk -v level="$1" '
    $1 == "MACRO" { macros++; inside = ($2 == level) }
    inside && $1 == "SIZE" && $3 == "BY" { print "size", $2, $4; sizes++ }
    inside && $1 == "PIN" { pin = $2 }
    inside && $1 == "USE" && ($2 == "POWER" || $2 == "GROUND") { print "supply", pin, $2 }
    inside && $1 == "END" && $2 == level { inside = 0 }
    END { if (macros != 1 || sizes != 1) exit 1 }' "$2"
}

# Parse a view line by line and judge area, supplies and leakage against the LEF and the layout. Every line
# must be a group, an attribute, a closing brace or blank, so the parse stops on anything else.
judge_view() {
  local level=$1 corner=$2 view=$3 facts=$4 layout_w=$5
  awk -v level="$level" -v corner="$corner" -v facts="$facts" -v layout_w="$layout_w" -v tolerance="$leakage_tolerance" '
    BEGIN {
      while ((getline line < facts) > 0) {
        split(line, field, " ")
        if (field[1] == "size") { lef_x = field[2]; lef_y = field[3] }
        if (field[1] == "supply") { lef_use[field[2]] = field[3]; lef_supplies++ }
      }
      close(facts)
      prefix["pW"] = 1e-12; prefix["nW"] = 1e-9; prefix["uW"] = 1e-6; prefix["mW"] = 1e-3; prefix["W"] = 1
    }
    function unquote(text) { gsub(/^[ "]+|[ "]+$/, "", text); return text }
    {
      text = $0
      sub(/^[ \t]+/, "", text); sub(/[ \t]+$/, "", text)
      if (text == "" || text ~ /^\/\*.*\*\/$/) next
      if (text == "}") {
        kind = stack[depth]; name = names[depth]
        if (kind == "pin" || kind == "bus") {
          signals++
          if (name in lef_use) supply_as_signal = supply_as_signal " " name
          if (!(depth in power) || !(depth in ground)) missing = missing " " name
          else if (!(power[depth] in pg_type) || !(ground[depth] in pg_type) || pg_type[power[depth]] != "primary_power" \
            || pg_type[ground[depth]] != "primary_ground") wrong = wrong " " name
        }
        delete power[depth]; delete ground[depth]
        depth--
        if (depth < 0) { print "UNPARSED " NR ": " $0; stopped = 1; exit 3 }
        next
      }
      if (match(text, /^[A-Za-z_][A-Za-z0-9_]* *\(.*\) *\{$/)) {
        kind = text; sub(/ *\(.*$/, "", kind)
        name = text; sub(/^[^(]*\(/, "", name); sub(/\) *\{$/, "", name); name = unquote(name)
        depth++; stack[depth] = kind; names[depth] = name
        if (kind == "cell") { cells++; cell = name }
        if (kind == "pg_pin") pg_pins++
        next
      }
      if (match(text, /^[A-Za-z_][A-Za-z0-9_]* *\(.*\) *;$/)) {
        kind = text; sub(/ *\(.*$/, "", kind)
        if (kind == "voltage_map" && depth == 1) {
          value = text; sub(/^[^(]*\(/, "", value); sub(/\) *;$/, "", value)
          split(value, pair, ","); voltage[unquote(pair[1])] = unquote(pair[2])
        }
        next
      }
      if (match(text, /^[A-Za-z_][A-Za-z0-9_]* *:.*[^ ;] *;?$/)) {
        attribute = text; sub(/ *:.*$/, "", attribute)
        value = text; sub(/^[^:]*: */, "", value); sub(/ *;$/, "", value); value = unquote(value)
        parent = stack[depth]
        if (depth == 1 && attribute == "leakage_power_unit") unit = value
        if (parent == "cell" && attribute == "area") area = value
        if (parent == "cell" && attribute == "cell_leakage_power") leakage = value
        if (parent == "pg_pin" && attribute == "pg_type") pg_type[names[depth]] = value
        if (parent == "pg_pin" && attribute == "voltage_name") voltage_name[names[depth]] = value
        if ((parent == "pin" || parent == "bus") && attribute == "related_power_pin") power[depth] = value
        if ((parent == "pin" || parent == "bus") && attribute == "related_ground_pin") ground[depth] = value
        next
      }
      print "UNPARSED " NR ": " $0
      stopped = 1
      exit 3
    }
    END {
      if (stopped) exit 3
      if (depth != 0 || cells != 1 || cell != level || lef_x == "" || lef_supplies == 0) { print "UNPARSED structure"; exit 3 }

      footprint = lef_x * lef_y
      difference = area - footprint
      result = (area != "" && (difference < 0 ? -difference : difference) <= 0.01) ? "ok" : "FAIL"
      printf "area %s %s um2, LEF SIZE %s x %s = %.3f um2 %s\n", corner, (area == "" ? "none" : area), lef_x, lef_y, footprint, result
      failures += result == "FAIL"

      problems = ""
      for (supply in lef_use) {
        wanted = lef_use[supply] == "POWER" ? "primary_power" : "primary_ground"
        if (!(supply in pg_type)) problems = problems "; no pg_pin " supply
        else if (pg_type[supply] != wanted) problems = problems "; pg_pin " supply " is " pg_type[supply]
        else if (!(voltage_name[supply] in voltage)) problems = problems "; pg_pin " supply " has no voltage_map"
      }
      for (supply in pg_type) if (!(supply in lef_use)) problems = problems "; pg_pin " supply " not in the LEF"
      if (supply_as_signal != "") problems = problems "; signal pins" supply_as_signal
      if (missing != "") { split(missing, list, " "); problems = problems "; " length(list) " signal pin(s) without related supplies, first " list[1] }
      if (wrong != "") { split(wrong, list, " "); problems = problems "; " length(list) " signal pin(s) with the wrong related supplies, first " list[1] }
      printf "supplies %s %d pg_pin(s), %d signal pin and bus groups, %s %s\n", corner, pg_pins, signals, \
        (problems == "" ? "every one with related power and ground" : substr(problems, 3)), (problems == "" ? "ok" : "FAIL")
      failures += problems != ""

      scale = ""
      if (match(unit, /^(1|10|100)(pW|nW|uW|mW|W)$/)) { multiple = unit; sub(/[a-zA-Z]+$/, "", multiple); scale = multiple * prefix[substr(unit, length(multiple) + 1)] }
      if (leakage == "" || scale == "") {
        printf "leakage %s none in the view (unit %s), layout %.6e W FAIL\n", corner, (unit == "" ? "none" : unit), layout_w
        failures++
      } else {
        view_w = leakage * scale
        ratio = layout_w > 0 ? view_w / layout_w - 1 : 1
        result = (view_w > 0 && (ratio < 0 ? -ratio : ratio) <= tolerance) ? "ok" : "FAIL"
        printf "leakage %s %s x %s = %.6e W, layout %.6e W, %+.4f%% %s\n", corner, leakage, unit, view_w, layout_w, ratio * 100, result
        failures += result == "FAIL"
      }
      exit failures > 0 ? 1 : 0
    }' "$view"
}

# Judge every view of each level, then read it with OpenSTA
for level in "${levels[@]}"; do
  facts=$out/${level}_lef.txt
  lef_facts $level "$views/$level/$level.lef" > "$facts" || cannot_run "no single MACRO $level with a SIZE in $views/$level/$level.lef"
  failed=()
  for corner in "${corners[@]}"; do
    view=$views/$level/${level}_$corner.lib
    layout_w=$(awk '$1 == "leakage_w" { print $2 }' "$out/${level}_${corner}_layout.txt" 2> /dev/null)
    [[ $layout_w =~ ^[0-9.]+([eE][-+]?[0-9]+)?$ ]] || cannot_run "no leakage in $out/${level}_${corner}_layout.txt"
    echo "check_view_supply: $level $corner: $view"
    judge_view $level $corner "$view" "$facts" "$layout_w" > "$out/${level}_${corner}.txt"
    status=$?
    if ((status == 3)); then
      cannot_run "$view: $(grep UNPARSED "$out/${level}_${corner}.txt")"
    fi
    grep -E '^(area|supplies|leakage) ' "$out/${level}_${corner}.txt" | sed "s/^/check_view_supply: $level /"
    for item in area supplies leakage; do
      grep -qE "^$item .* FAIL\$" "$out/${level}_${corner}.txt" && failed+=("$item $corner")
    done
    [[ $(grep -cE '^(area|supplies|leakage) .* (ok|FAIL)$' "$out/${level}_${corner}.txt") -eq 3 ]] \
      || cannot_run "$view: an item was not judged"

    # Read the view and require the supplies as power and ground ports, with no warning or error
    names=$(awk '$1 == "supply" { print $2 }' "$facts" | paste -sd ' ')
    VIEW_SUPPLY_MODE=read VIEW_SUPPLY_VIEW=$view VIEW_SUPPLY_CELL=$level VIEW_SUPPLY_NAMES=$names \
      VIEW_SUPPLY_RESULT=$out/${level}_${corner}_read.txt \
      timeout 300 sta -no_init -exit -threads 1 scripts/check_view_supply.tcl > "$out/${level}_${corner}_read.log" 2>&1 \
      || cannot_run "sta could not read $view, see $out/${level}_${corner}_read.log"
    messages=$(grep -ciE 'warning|error' "$out/${level}_${corner}_read.log")
    ports=$(awk '$1 == "port" { printf " %s %s", $2, $3 }' "$out/${level}_${corner}_read.txt" 2> /dev/null)
    [[ -n $ports ]] || cannot_run "sta listed no supply port of $view"
    expected=$(awk '$1 == "supply" { printf " %s %s", $2, ($3 == "POWER" ? "power" : "ground") }' "$facts")
    if [[ $messages -eq 0 && $ports == "$expected" ]]; then
      echo "check_view_supply: $level read $corner sta read_liberty with no warning,$ports ok"
    else
      echo "check_view_supply: $level read $corner sta read_liberty with $messages warning or error line(s), ports$ports FAIL"
      grep -iE 'warning|error' "$out/${level}_${corner}_read.log" | head -n 3 | sed "s/^/check_view_supply: $level   /"
      failed+=("read $corner")
    fi
  done
  if [[ ${#failed[@]} -eq 0 ]]; then
    verdicts[$level]="PASS area, supplies, leakage and sta read at ${corners[*]}"
  else
    verdicts[$level]="FAIL ${#failed[@]} item(s): $(printf '%s, ' "${failed[@]}" | sed 's/, $//')"
  fi
done

# Verdict of each level
status=0
for level in "${levels[@]}"; do
  echo "check_view_supply: $level ${verdicts[$level]}"
  [[ ${verdicts[$level]} == PASS* ]] || status=1
done
exit $status
