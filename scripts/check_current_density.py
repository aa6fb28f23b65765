#!/usr/bin/env python3
# Current density of the supply grid

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
GRID_UM = 5.0
VIA_REACH_UM = 2.0
FAULT_EXCESS = 2.0
FAULT_SHIFT_UM = 1.26
# A segment that no one shape of its net holds is judged as the layer's narrowest wire or as one cut. On
# Metal1 most such segments are links from a cell's supply pin to its rail, with each end on a shape of the
# net: 10.0% of the partition's Metal1 segments and 10.1% of the top's (part_signoff_22, top_signoff_23).
# A segment with an end on no shape of its net is stray; more than a few mean that the layout is not the one
# solved. Neither level had one, and the fault run's layout moved by 1.26 um had 83% on Metal1.
MOST_STRAY = 0.01


class CannotRun(Exception):
    pass


def say(message):
    print(f"current density: {message}", flush=True)


# Technology LEF

class Layer:
    def __init__(self, name, order):
        self.name = name
        self.order = order
        self.kind = None
        self.width = None
        self.limit = None
        self.table = None
        self.table_key = None

    def allowed(self, size):
        """Limit in mA per um of width, or mA per cut, for a wire this wide or a cut this large."""
        if self.table is None:
            return self.limit
        keys, values = self.table
        if size <= keys[0]:
            return values[0]
        if size >= keys[-1]:
            return values[-1]
        # Between two entries take the lower value, so the check never leans on interpolation.
        for index in range(len(keys) - 1):
            if keys[index] <= size < keys[index + 1]:
                return min(values[index], values[index + 1])
        raise CannotRun(f"no entry of {self.name}'s table suits {size}")


def numbers(words, where):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise CannotRun(f"{where}: expected numbers, found {' '.join(words)}")


def lef_tokens(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                yield number, word


# Top-level blocks that end with END and their keyword, and those that end with END and their name
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"}
NAMED_BLOCKS = {"VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY"}


def read_lef(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing technology LEF {path}")
    tokens = list(lef_tokens(path))
    layers = {}
    position = 0

    def skip_to_end(name):
        nonlocal position
        while position + 1 < len(tokens):
            if tokens[position][1].upper() == "END" and tokens[position + 1][1] == name:
                position += 2
                return
            position += 1
        raise CannotRun(f"{path}: {name} has no END")

    while position < len(tokens):
        line, word = tokens[position]
        word = word.upper()
        if word == "LAYER" and position + 1 < len(tokens):
            layer = Layer(tokens[position + 1][1], len(layers))
            layers[layer.name] = layer
            position += 2
            position = read_layer(path, tokens, position, layer)
        elif word in KEYWORD_BLOCKS:
            position += 1
            skip_to_end(word)
        elif word in NAMED_BLOCKS and position + 1 < len(tokens):
            name = tokens[position + 1][1]
            position += 2
            skip_to_end(name)
        elif word == "BEGINEXT":
            while position < len(tokens) and tokens[position][1].upper() != "ENDEXT":
                position += 1
            position += 1
        elif word == "END":
            position += 2
        else:
            while position < len(tokens) and tokens[position][1] != ";":
                position += 1
            position += 1
    if not any(layer.kind == "ROUTING" for layer in layers.values()):
        raise CannotRun(f"{path}: no routing layer found")
    return layers


def read_layer(path, tokens, position, layer):
    """Reads one LAYER block's statements and returns the position after its END."""
    pending_table = None
    statement = []
    while position < len(tokens):
        line, word = tokens[position]
        position += 1
        if not statement and word.upper() == "END":
            if position >= len(tokens) or tokens[position][1] != layer.name:
                raise CannotRun(f"{path} line {line}: layer {layer.name} has no END of its own")
            if pending_table is not None:
                raise CannotRun(f"{path} line {line}: {layer.name}'s DCCURRENTDENSITY table has no TABLEENTRIES")
            return position + 1
        if word != ";":
            statement.append(word)
            continue
        words, statement = statement, []
        where = f"{path} line {line}"
        if not words:
            continue
        words[0] = words[0].upper()
        if words[0] == "TYPE" and len(words) == 2:
            layer.kind = words[1]
        elif words[0] == "WIDTH" and len(words) == 2:
            layer.width = numbers(words[1:], where)[0]
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1] != "AVERAGE":
                raise CannotRun(f"{where}: cannot read {' '.join(words)}")
            if words[2] in ("WIDTH", "CUTAREA"):
                keys = numbers(words[3:], where)
                if not keys or keys != sorted(keys):
                    raise CannotRun(f"{where}: {layer.name}'s {words[2]} values are missing or out of order")
                pending_table = (words[2], keys)
            elif len(words) == 3:
                layer.limit = numbers(words[2:], where)[0]
            else:
                raise CannotRun(f"{where}: cannot read {' '.join(words)}")
        elif words[0] == "TABLEENTRIES" and pending_table is not None:
            values = numbers(words[1:], where)
            key, keys = pending_table
            if len(values) != len(keys):
                raise CannotRun(f"{where}: {layer.name} has {len(keys)} {key} values and {len(values)} entries")
            layer.table = (keys, values)
            layer.table_key = key
            pending_table = None
    raise CannotRun(f"{path}: layer {layer.name} has no END")


def cut_between(layers, lower, upper):
    """The cut layer between two adjacent routing layers."""
    first, second = sorted((layers[lower], layers[upper]), key=lambda layer: layer.order)
    between = [layer for layer in layers.values() if first.order < layer.order < second.order]
    cuts = [layer for layer in between if layer.kind == "CUT"]
    if len(cuts) != 1 or any(layer.kind == "ROUTING" for layer in between):
        raise CannotRun(f"{lower} and {upper} are not adjacent routing layers")
    return cuts[0]


# Layout shapes of the supply nets, from OpenROAD

DUMP = r"""
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set out [open $::env(DENSITY_SHAPES) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
foreach name $::env(DENSITY_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "missing $name"
    continue
  }
  set via 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        incr via
        set definition [$box getBlockVia]
        if {$definition eq "NULL"} {
          set definition [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach cut [$definition getBoxes] {
          set layer [$cut getTechLayer]
          if {[$layer getType] eq "CUT"} {
            puts $out "via $name $via [$layer getName] [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}]\
              [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]"
          }
        }
      } else {
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $out "wire $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
}
close $out
puts "dump: done"
"""


class Shapes:
    def __init__(self, dbu):
        self.dbu = dbu
        self.step = round(GRID_UM * dbu)
        self.reach = round(VIA_REACH_UM * dbu)
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.missing = []

    def cell(self, point):
        return point[0] // self.step, point[1] // self.step

    def add_wire(self, net, layer, box):
        x0, y0, x1, y1 = box
        for gx in range(x0 // self.step, x1 // self.step + 1):
            for gy in range(y0 // self.step, y1 // self.step + 1):
                self.wires[(net, layer)][(gx, gy)].append(box)

    def add_via(self, net, layer, box, cuts, cut_area):
        x0, y0, x1, y1 = box
        for gx in range((x0 - self.reach) // self.step, (x1 + self.reach) // self.step + 1):
            for gy in range((y0 - self.reach) // self.step, (y1 + self.reach) // self.step + 1):
                self.vias[(net, layer)][(gx, gy)].append((box, cuts, cut_area))


def dump_shapes(odb, nets, work):
    if shutil.which("openroad") is None:
        raise CannotRun("openroad not found")
    if not os.path.isfile(odb):
        raise CannotRun(f"missing layout {odb}")
    script = os.path.join(work, "dump_shapes.tcl")
    shapes_file = os.path.join(work, "shapes.txt")
    with open(script, "w") as stream:
        stream.write(DUMP)
    environment = dict(os.environ, DENSITY_ODB=odb, DENSITY_SHAPES=shapes_file, DENSITY_NETS=" ".join(nets))
    say(f"reading the supply shapes of {' '.join(nets)} from {odb}")
    try:
        run = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment, capture_output=True,
                             text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CannotRun("openroad timed out while reading the layout")
    if run.returncode != 0 or "dump: done" not in run.stdout:
        raise CannotRun(f"openroad could not read {odb}:\n{(run.stdout + run.stderr)[-2000:]}")

    shapes = None
    via_cuts = defaultdict(list)
    with open(shapes_file) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if number == 1:
                if words[0] != "dbu" or len(words) != 2:
                    raise CannotRun(f"{shapes_file} gives no database units")
                shapes = Shapes(int(words[1]))
            elif words[0] == "missing":
                shapes.missing.append(words[1])
            elif words[0] == "wire" and len(words) == 7:
                shapes.add_wire(words[1], words[2], tuple(int(word) for word in words[3:]))
            elif words[0] == "via" and len(words) == 8:
                via_cuts[(words[1], words[2], words[3])].append(tuple(int(word) for word in words[4:]))
            else:
                raise CannotRun(f"{shapes_file} line {number}: cannot read {line.strip()}")
    if shapes is None:
        raise CannotRun(f"{shapes_file} is empty")
    for (net, _, layer), cuts in via_cuts.items():
        box = (min(cut[0] for cut in cuts), min(cut[1] for cut in cuts),
               max(cut[2] for cut in cuts), max(cut[3] for cut in cuts))
        area = min((cut[2] - cut[0]) * (cut[3] - cut[1]) for cut in cuts) / shapes.dbu ** 2
        shapes.add_via(net, layer, box, len(cuts), area)
    if shapes.missing:
        raise CannotRun(f"the layout has no net {', '.join(shapes.missing)}")
    return shapes


# Segments of the current files

class Worst:
    def __init__(self):
        self.segments = 0
        self.on_shape = 0
        self.assumed = 0
        self.stray = 0
        self.ratio = -1.0
        self.shaped_ratio = 0.0
        self.density = 0.0
        self.limit = 0.0
        self.where = ""


def wire_width(shapes, net, layer, start, end):
    """Width in database units of the widest shape that holds the segment, or None."""
    middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
    widest = None
    for x0, y0, x1, y1 in shapes.wires[(net, layer)].get(shapes.cell(middle), ()):
        if not all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in (start, end)):
            continue
        if start[1] == end[1] and start[0] != end[0]:
            width = y1 - y0
        elif start[0] == end[0] and start[1] != end[1]:
            width = x1 - x0
        else:
            width = min(x1 - x0, y1 - y0)
        widest = width if widest is None else max(widest, width)
    return widest


def on_some_shape(shapes, net, layer, point):
    """Whether a shape of the net on the layer holds the point."""
    return any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1
               for x0, y0, x1, y1 in shapes.wires[(net, layer)].get(shapes.cell(point), ()))


def via_cuts(shapes, net, layer, start, end):
    """Cuts and cut area of the via nearest the segment, the fewest cuts where several are as near, or None."""
    found = []
    for point in (start, end):
        for (x0, y0, x1, y1), cuts, area in shapes.vias[(net, layer)].get(shapes.cell(point), ()):
            distance = math.hypot(max(x0 - point[0], 0, point[0] - x1), max(y0 - point[1], 0, point[1] - y1))
            if distance <= shapes.reach:
                found.append((distance, cuts, area))
    if not found:
        return None
    nearest = min(distance for distance, _, _ in found)
    return min((cuts, area) for distance, cuts, area in found if distance == nearest)


def check_file(path, net, layers, shapes, results, units):
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise CannotRun(f"{path} is empty")
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise CannotRun(f"{path} lacks the columns {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for row in reader:
            line = reader.line_num
            if len(row) != len(header):
                raise CannotRun(f"{path} line {line}: {len(row)} fields, not {len(header)}")
            try:
                lower, x0, y0, upper, x1, y1, amperes = (row[position].strip() for position in index)
                start = (round(float(x0) * units), round(float(y0) * units))
                end = (round(float(x1) * units), round(float(y1) * units))
                milliamperes = abs(float(amperes)) * 1e3
            except ValueError:
                raise CannotRun(f"{path} line {line}: cannot read {','.join(row)}")
            if not math.isfinite(milliamperes):
                raise CannotRun(f"{path} line {line}: current {amperes} is not a number")
            for name in (lower, upper):
                if name not in layers or layers[name].kind != "ROUTING":
                    raise CannotRun(f"{path} line {line}: {name} is no routing layer of the technology LEF")
            rows += 1

            # Judge a wire by its width, and a via by its cuts
            if lower == upper:
                layer = layers[lower]
                width = wire_width(shapes, net, lower, start, end)
                on_shape = width is not None
                stray = not on_shape and not all(on_some_shape(shapes, net, lower, point) for point in (start, end))
                size = width / units if on_shape else layer.width
                if size is None or size <= 0:
                    raise CannotRun(f"{lower} has no width in the technology LEF")
                density = milliamperes / size
            else:
                layer = cut_between(layers, lower, upper)
                via = via_cuts(shapes, net, layer.name, start, end)
                on_shape = via is not None
                stray = not on_shape
                count, size = via if on_shape else (1, (layer.width or 0) ** 2)
                density = milliamperes / count
            if layer.limit is None and layer.table is None:
                raise CannotRun(f"{layer.name} has no DCCURRENTDENSITY in the technology LEF")
            limit = layer.allowed(size)
            if limit <= 0:
                raise CannotRun(f"{layer.name} allows no current")
            ratio = density / limit

            worst = results[layer.name]
            worst.segments += 1
            worst.on_shape += on_shape
            worst.assumed += not on_shape
            worst.stray += stray
            if on_shape:
                worst.shaped_ratio = max(worst.shaped_ratio, ratio)
            if ratio > worst.ratio:
                worst.ratio = ratio
                worst.density = density
                worst.limit = limit
                worst.where = f"{net} ({float(x0):g}, {float(y0):g}) to ({float(x1):g}, {float(y1):g})" \
                              + ("" if on_shape else ", judged as the narrowest wire or one cut")
    if rows == 0:
        raise CannotRun(f"{path} has no segment")
    return rows


def check(args):
    layers = read_lef(args.lef)
    limited = sorted(name for name, layer in layers.items() if layer.limit is not None or layer.table is not None)
    say(f"{args.lef}: DC limits on {', '.join(limited)}")

    if not os.path.isdir(args.ir):
        raise CannotRun(f"missing folder {args.ir}")
    files = sorted(name for name in os.listdir(args.ir) if name.endswith(".current.csv"))
    if not files:
        raise CannotRun(f"{args.ir} has no NET.current.csv")
    nets = [name[:-len(".current.csv")] for name in files]

    os.makedirs(args.work, exist_ok=True)
    shapes = dump_shapes(args.odb, nets, args.work)

    results = defaultdict(Worst)
    for name, net in zip(files, nets):
        path = os.path.join(args.ir, name)
        rows = check_file(path, net, layers, shapes, results, shapes.dbu)
        say(f"{path}: {rows} segments")

    print(f"{'layer':<10} {'segments':>9} {'assumed':>8} {'stray':>7} {'worst':>10} {'limit':>8} {'use %':>7} "
          f"{'':<4} {'shaped %':>8}  where")
    failed = []
    for name in sorted(results, key=lambda name: layers[name].order):
        worst = results[name]
        unit = "mA/um" if layers[name].kind == "ROUTING" else "mA/cut"
        verdict = "OVER" if worst.ratio > 1 else "ok"
        print(f"{name:<10} {worst.segments:>9} {worst.assumed:>8} {worst.stray:>7} {worst.density:>10.4g} {worst.limit:>8g} "
              f"{100 * worst.ratio:>7.2f} {verdict:<4} {100 * worst.shaped_ratio:>8.2f}  {unit}, {worst.where}")
        if worst.ratio > 1:
            failed.append(name)
    for name, worst in results.items():
        if worst.stray > MOST_STRAY * worst.segments:
            raise CannotRun(f"{worst.stray} of {worst.segments} segments on {name} have an end on no shape of their net, "
                            f"so {args.odb} is not the layout of {args.ir}")
    say("assumed: segments that no one shape of their net holds, judged as the layer's narrowest wire or as one "
        "cut; stray: those of them with an end on no shape of their net; shaped: the worst use among the others")
    return failed, results


def main():
    parser = argparse.ArgumentParser(description="Checks the supply grid's current density against the DC "
                                                 "limits of the technology LEF.")
    parser.add_argument("--ir", default="build/signoff/tkx_part/ir", help="signoff's ir folder")
    parser.add_argument("--odb", help="the layout the currents were found on (default: IR/../layout/final.odb, "
                                      "which signoff does not always keep)")
    parser.add_argument("--lef", default="build/platform/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--work", default="build/current_density")
    parser.add_argument("--fault", action="store_true", help="check doctored copies, which must fail")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if args.odb is None:
        args.odb = os.path.join(os.path.dirname(os.path.normpath(args.ir)), "layout", "final.odb")

    if args.fault:
        try:
            sys.exit(fault(args))
        except CannotRun as error:
            say(f"COULD NOT RUN: {error}")
            print("CURRENT DENSITY FAULTS: could not run")
            sys.exit(2)
    try:
        failed, _ = check(args)
    except CannotRun as error:
        say(f"COULD NOT RUN: {error}")
        print("CURRENT DENSITY ERROR: could not run")
        sys.exit(2)
    if failed:
        print(f"CURRENT DENSITY FAIL: over the limit on {', '.join(failed)}")
        sys.exit(1)
    print("CURRENT DENSITY PASS")


def fault(args):
    """Check three doctored copies of the ir folder. All must be caught."""
    try:
        _, results = check(args)
    except CannotRun as error:
        say(f"COULD NOT RUN on the clean files, so no fault can be judged: {error}")
        return 1
    worst = max(results, key=lambda name: results[name].ratio)
    factor = FAULT_EXCESS / results[worst].ratio
    faults = [
        # Scale every current so that the worst layer is twice over its limit
        (f"currents scaled by {factor:.4g}, expecting a FAIL on {worst}",
         lambda row: row[:-1] + [f"{float(row[-1]) * factor:.6e}"], None,
         lambda code, output: code == 1 and re.search(rf"CURRENT DENSITY FAIL: over the limit on .*\b{worst}\b",
                                                      output)),
        # Drop the current column of one row
        ("one row without its current, expecting COULD NOT RUN", lambda row: row, 5,
         lambda code, output: code == 2 and "line 6: 6 fields" in output),
        # Move every node off the layout by a third of a row (1.26 um) upward, as currents solved on another layout
        (f"every node moved {FAULT_SHIFT_UM} um up, expecting COULD NOT RUN on stray segments", shifted, None,
         lambda code, output: code == 2 and "is not the layout of" in output),
    ]
    caught = 0
    for number, (description, change, cut_row, is_caught) in enumerate(faults, 1):
        say(f"fault {number}: {description}")
        with tempfile.TemporaryDirectory(dir=args.work) as folder:
            copy_ir(args.ir, folder, change, cut_row=cut_row)
            code, output = rerun(args, folder)
        if is_caught(code, output):
            say(f"fault {number} caught")
            caught += 1
        else:
            say(f"fault {number} MISSED (exit {code})")

    print(f"CURRENT DENSITY FAULTS: {caught} of {len(faults)} caught")
    return 0 if caught == len(faults) else 1


def shifted(row):
    """The row with both nodes moved FAULT_SHIFT_UM up; the columns are in signoff's order (COLUMNS)."""
    row = list(row)
    for position in (COLUMNS.index("Node0 Y location"), COLUMNS.index("Node1 Y location")):
        row[position] = f"{float(row[position]) + FAULT_SHIFT_UM:.4f}"
    return row


def copy_ir(source, target, change, cut_row=None):
    for name in sorted(os.listdir(source)):
        if not name.endswith(".current.csv"):
            continue
        with open(os.path.join(source, name), newline="") as stream, \
                open(os.path.join(target, name), "w", newline="") as copy:
            reader = csv.reader(stream)
            writer = csv.writer(copy, lineterminator="\n")
            header = next(reader)
            if [column.strip() for column in header] != COLUMNS:
                raise CannotRun(f"{name} has the columns {','.join(header)}, not {','.join(COLUMNS)}")
            writer.writerow(header)
            for number, row in enumerate(reader, 1):
                row = change(row)
                if number == cut_row:
                    row = row[:-1]
                writer.writerow(row)
        cut_row = None


def rerun(args, folder):
    command = [sys.executable, os.path.abspath(__file__), "--ir", folder, "--odb", args.odb, "--lef", args.lef,
               "--work", os.path.join(folder, "work")]
    run = subprocess.run(command, capture_output=True, text=True)
    for line in (run.stdout + run.stderr).splitlines():
        if line.startswith(("CURRENT DENSITY", "current density: COULD")):
            say(f"  {line}")
    return run.returncode, run.stdout + run.stderr


if __name__ == "__main__":
    main()
