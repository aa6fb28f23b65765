#!/usr/bin/env bash
# Fill stage against the kit's filler rules
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat >&2 << 'USAGE'
usage: scripts/check_fill_rules.sh [--fault PATCH] [--out DIR]
  --fault PATCH  fill with a copy of flow/scripts/fill.py under PATCH, which must fail
  --out DIR      output folder (default build/fill_rules, or build/fill_rules_fault)
Exit status: 0 no filler rule broken (with --fault: the faulty fill was caught), 1 a rule broken (with --fault:
the faulty fill passed), 2 could not run.
USAGE
  exit 2
}

fault=""
out=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --fault) fault=${2:-}; shift ;;
    --out) out=${2:-}; shift ;;
    *) usage ;;
  esac
  shift
done
[[ -n $out ]] || out=build/fill_rules$([[ -n $fault ]] && echo _fault)

cannot_run() {
  echo "check_fill_rules: COULD NOT RUN: $*"
  exit 2
}

# Check the tools and the kit's decks
for tool in klayout python3 patch; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc
for file in "$decks/rule_decks/sg13g2_maximal.drc" "$decks/run_drc.py"; do
  [[ -f $file ]] || cannot_run "missing $file"
done
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# Take the fill script, or its faulty copy
fill=flow/scripts/fill.py
if [[ -n $fault ]]; then
  fill=$out/fill.py
  cp flow/scripts/fill.py "$fill"
  patch -s "$fill" "$fault" || cannot_run "$fault does not apply"
  echo "check_fill_rules: filling with $fill, under $fault"
fi

# Draw the test layout and fill it
echo "check_fill_rules: drawing the test layout"
klayout -zz -rd out_file="$out/nofill.gds" -r tests/fill/make_layout.py > "$out/layout.log" 2>&1 \
  || cannot_run "tests/fill/make_layout.py failed, see $out/layout.log"
echo "check_fill_rules: filling it"
klayout -zz -rd level=tkx_fill_test -rd block_names="" -rd in_file="$out/nofill.gds" -rd out_file="$out/filled.gds" \
  -r "$fill" > "$out/fill.log" 2>&1 || cannot_run "the fill failed, see $out/fill.log"
grep -E '^fill: .*round' "$out/fill.log"

# Every layer must take fill, or the rules would judge nothing
layers=(Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 GatPoly Activ)
for layer in "${layers[@]}"; do
  pieces=$(sed -nE "s/^fill: $layer: ([0-9]+) pieces.*/\1/p" "$out/fill.log")
  [[ -n $pieces && $pieces -gt 0 ]] || cannot_run "no $layer fill in $out/fill.log"
done

# Run the kit's extra rules, which hold the filler width and space, and the filler and grid tables of its main
# deck, which exits with status 1 on any marker
echo "check_fill_rules: the kit's extra rules"
klayout -b -r "$decks/rule_decks/sg13g2_maximal.drc" -rd input="$out/filled.gds" -rd topcell=tkx_fill_test \
  -rd report="$out/extra.lyrdb" -rd run_mode=flat > "$out/extra.log" 2>&1 || cannot_run "the extra rules failed, see $out/extra.log"
echo "check_fill_rules: the filler and grid tables of the kit's main deck"
python3 "$decks/run_drc.py" --path="$out/filled.gds" --topcell=tkx_fill_test --run_dir="$out/main" --run_mode=flat \
  --table=metalnfiller --table=topmetal1filler --table=topmetal2filler --table=activfiller --table=gatpolyfiller \
  --table=offgrid \
  > "$out/main.log" 2>&1
grep -q "completed in" "$out/main.log" || cannot_run "the main deck's filler tables did not finish, see $out/main.log"
main_report=$(ls "$out"/main/*.lyrdb 2> /dev/null | head -1)
[[ -n $main_report ]] || cannot_run "no report of the main deck in $out/main"

# Count the markers of every filler rule, and require the rules that the fill is drawn to
python3 - "$out/extra.lyrdb" "$main_report" > "$out/markers.txt" << 'COUNT' || cannot_run "$(tail -1 "$out/markers.txt")"
import re
import sys
import xml.etree.ElementTree as tree

required = [f"M{n}Fil.{rule}" for n in range(1, 6) for rule in ("a1", "b", "c", "d")]
required += [f"TM{n}Fil.{rule}" for n in (1, 2) for rule in ("a", "b", "c", "d")]
required += ["AFil.a1", "AFil.b", "AFil.c", "GFil.b", "GFil.c", "GFil.d"]
required += [f"{layer}_filler_Offgrid" for layer in ("activ", "gatpoly", "metal1", "metal2", "metal3", "metal4", "metal5",
                                                     "topmetal1", "topmetal2")]
judged = set()
counts = {}
for report in sys.argv[1:]:
    root = tree.parse(report).getroot()
    for category in root.iter("category"):
        judged.add(category.findtext("name", "").strip())
    for item in root.iter("item"):
        name = item.findtext("category", "").strip().strip("'").split("'.'")[-1]
        if re.search(r"Fil\.|_filler_", name):
            counts[name] = counts.get(name, 0) + 1
missing = [name for name in required if name not in judged]
if missing:
    print(f"the reports judge no {' '.join(missing)}")
    sys.exit(1)
for name, count in sorted(counts.items()):
    print(f"{name} {count}")
COUNT
broken=$(wc -l < "$out/markers.txt")
pieces=$(sed -nE 's/^fill: [A-Za-z0-9]+: ([0-9]+) pieces.*/\1/p' "$out/fill.log" | awk '{total += $1} END {print total}')
if [[ $broken -eq 0 ]]; then
  verdict=0
  echo "check_fill_rules: no filler rule broken by $pieces pieces of fill on ${#layers[@]} layers"
else
  verdict=1
  sed 's/^/check_fill_rules: /' "$out/markers.txt"
  echo "check_fill_rules: $broken filler rules broken, markers in $out/extra.lyrdb and $main_report"
fi

# A faulty fill must fail
if [[ -n $fault ]]; then
  if [[ $verdict -eq 1 ]]; then
    echo "check_fill_rules: the faulty fill failed, as it must"
    exit 0
  fi
  echo "check_fill_rules: the faulty fill was not caught"
  exit 1
fi
[[ $verdict -eq 0 ]] && echo "check_fill_rules: PASS" || echo "check_fill_rules: FAIL"
exit $verdict
