"""Reader of the strict antenna deck's report"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

# Ratio tag that the deck writes on each item of a cumulative rule
RATIO_TAGS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
REQUIRED = (["Ant.a", "Ant.c"] + [f"Ant.b_{metal}" for metal in METALS]
            + [f"Ant.d_{via}" for via in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])

# Ratios up to 220 on a rule whose limit is 200 may stand
TOLERATED = {200.0: 220.0}

SHOWN = 5
GEOMETRY = re.compile(r"(polygon|box|edge-pair|edge|path|text): \((.*)\)")
FLOAT = re.compile(r"\[#(\w+)\] float: (\S+)")
LIMIT = re.compile(r"(?:=|:)\s*(\d+(?:\.\d+)?)\.?\s*$")


class Unreadable(Exception):
    pass


def location(geometry):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", geometry)]
    if len(numbers) < 2:
        raise Unreadable(f"no coordinates in '{geometry}'")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path):
    top_cell = None
    limits = {}
    items = []
    try:
        for _, element in ElementTree.iterparse(path, events=("end",)):
            if element.tag == "top-cell":
                top_cell = (element.text or "").strip()
            elif element.tag == "category" and element.find("name") is not None:
                name = element.findtext("name").strip()
                description = element.findtext("description") or ""
                match = LIMIT.search(description)
                limits[name] = float(match.group(1)) if match else None
            elif element.tag == "item":
                items.append(read_item(element))
                element.clear()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{path} is not a complete report: {error}")
    if top_cell is None:
        raise Unreadable(f"{path} names no top cell")
    return top_cell, limits, items


def read_item(element):
    category = (element.findtext("category") or "").strip().strip("'")
    cell = (element.findtext("cell") or "").strip()
    geometry = None
    ratios = {}
    for value in element.iter("value"):
        text = (value.text or "").strip()
        if match := FLOAT.fullmatch(text):
            ratios[match.group(1)] = float(match.group(2))
        elif match := GEOMETRY.fullmatch(text):
            if geometry is not None:
                raise Unreadable(f"item of {category} has two shapes")
            geometry = match.group(2)
        else:
            raise Unreadable(f"cannot parse value '{text}' of an item of {category}")
    if not category or geometry is None:
        raise Unreadable(f"item without category or shape (category '{category}')")
    return {"rule": category, "cell": cell, "at": location(geometry), "ratios": ratios}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("top_cell")
    args = parser.parse_args()

    # Read the whole report before judging
    try:
        top_cell, limits, items = read_report(args.report)
        if top_cell != args.top_cell:
            raise Unreadable(f"report is of top cell '{top_cell}', not '{args.top_cell}'")
        missing = [rule for rule in REQUIRED if rule not in limits]
        if missing:
            raise Unreadable(f"report lacks the rules {', '.join(missing)}, so the deck did not finish")
        for item in items:
            if item["rule"] not in limits:
                raise Unreadable(f"item of unknown rule {item['rule']}")
    except (Unreadable, OSError, ValueError) as error:
        print(f"strict_antenna: COULD NOT READ: {error}")
        return 2
    print(f"strict_antenna: read {args.report}: top cell {top_cell}, {len(limits)} rules, {len(items)} items")

    # Judge each item by its ratio where the report gives one
    by_rule = defaultdict(list)
    unrated_rules = set()
    for item in items:
        rule = item["rule"]
        limit = limits[rule]
        layer = rule.split("_", 1)[1] if "_" in rule else None
        ratio = item["ratios"].get(RATIO_TAGS.get(layer, ""))
        if ratio is None:
            verdict = "violation"
            unrated_rules.add(rule)
        elif limit in TOLERATED and ratio <= TOLERATED[limit]:
            verdict = "tolerated"
        else:
            verdict = "violation"
        by_rule[rule].append(dict(item, ratio=ratio, verdict=verdict))

    # List each rule with its worst items
    violations = tolerated = 0
    bad_rules = 0
    places = set()
    for rule in sorted(by_rule, key=lambda name: (REQUIRED + [name]).index(name)):
        entries = sorted(by_rule[rule], key=lambda entry: -(float("inf") if entry["ratio"] is None else entry["ratio"]))
        bad = [entry for entry in entries if entry["verdict"] == "violation"]
        fine = [entry for entry in entries if entry["verdict"] == "tolerated"]
        violations += len(bad)
        tolerated += len(fine)
        bad_rules += bool(bad)
        places.update((entry["cell"], entry["at"]) for entry in bad)
        limit = "none" if limits[rule] is None else f"{limits[rule]:g}"
        print(f"{rule:<16} limit {limit}: {len(bad)} violations, {len(fine)} tolerated")
        for entry in bad[:SHOWN] + fine[:SHOWN]:
            ratio = "no ratio given" if entry["ratio"] is None else f"ratio {entry['ratio']:.1f}"
            x, y = entry["at"]
            print(f"    {entry['verdict']:<9}  {ratio:<16}  {entry['cell']} ({x:.3f}, {y:.3f})")
        if len(entries) > len(bad[:SHOWN] + fine[:SHOWN]):
            print(f"    ... {len(entries) - len(bad[:SHOWN]) - len(fine[:SHOWN])} more")
    if unrated_rules:
        print(f"strict_antenna: the report gives no ratio for {', '.join(sorted(unrated_rules))}, "
              "so every item of those rules counts as a violation")
    tolerance = ", ".join(f"{high:g} against {limit:g}" for limit, high in TOLERATED.items())
    if violations:
        print(f"STRICT ANTENNA FAIL: {violations} violations in {bad_rules} rules at {len(places)} places, "
              f"{tolerated} tolerated (ratio up to {tolerance})")
        return 1
    print(f"STRICT ANTENNA PASS: no violation, {tolerated} tolerated (ratio up to {tolerance})")
    return 0


if __name__ == "__main__":
    # A crash of the reader must never read as a verdict
    try:
        status = main()
    except Exception as error:
        print(f"strict_antenna: COULD NOT READ: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
