#!/usr/bin/env python3
# Scan chain tracer and bench setup

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"\\\S+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|`[^\n]*"
    r'|"[^"\n]*"'
    r"|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+(?:\.\d+)?"
    r"|\S",
    re.S,
)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
GATES = {"buf", "not", "and", "or", "nand", "nor", "xor", "xnor", "bufif0", "bufif1", "notif0", "notif1"}

# Expected chains of each level: clock port per chain and, at the top, the partition chain each port bit goes through
LEVELS = {
    "tkx_part": {
        "chains": 4,
        "clocks": ["clk"] * 4,
        "routes": {},
    },
    "tkx_top": {
        "chains": 18,
        "clocks": ["clk"] * 17 + ["hclk"],
        "routes": {4 * part + chain: (f"u_part{part}", chain) for part in range(4) for chain in range(4)},
    },
}
BENCH_SIGNALS = {"clk", "hclk", "rst_n", "hresetn", "test_mode", "scan_en", "scan_in", "scan_out"}
PHASE_MARGIN = 16


class NetlistError(Exception):
    pass


def log(message):
    print(f"scan chains: {message}", flush=True)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith(("//", "/*", "`")):
            continue
        yield token, match.start(), match.end()


def statements(text):
    statement = []
    for token in tokens(text):
        if token[0] == ";":
            yield statement
            statement = []
        elif token[0] in ("endmodule", "endspecify", "endtable", "endprimitive", "endcase"):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def net_name(token):
    if token.startswith("\\"):
        bare = token[1:]
        if PLAIN_NAME.match(bare):
            return bare
        return token
    return token


# Read an optional [msb:lsb] range, returning msb, lsb and the next index
def bit_range(words, index):
    if index < len(words) and words[index] == "[":
        close = words.index("]", index)
        msb, lsb = int(words[index + 1]), int(words[index + 3])
        return msb, lsb, close + 1
    return None, None, index


def bits_of(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ranges = {}
        self.primitives = []
        self.body = None
        self.cached_kind = None

    def add_pins(self, direction, words):
        msb, lsb, index = bit_range(words, 1)
        for word in words[index:]:
            if word in (",", "wire", "reg", "logic"):
                continue
            name = net_name(word)
            self.ranges[name] = (msb, lsb)
            for bit in bits_of(name, msb, lsb):
                self.pins[bit] = direction

    def pin_bits(self, pin):
        if pin not in self.ranges:
            raise NetlistError(f"{self.name} has no pin {pin}")
        msb, lsb = self.ranges[pin]
        return bits_of(pin, msb, lsb)

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def kind(self):
        if self.cached_kind is None:
            self.cached_kind = self.classify()
        return self.cached_kind

    def classify(self):
        if self.body is not None:
            return "module"
        if any(name.startswith("ihp_dff") for name in self.primitives):
            return "scan_flop" if "SCD" in self.pins and "SCE" in self.pins else "flop"
        if "GCLK" in self.pins and "CLK" in self.pins:
            return "clock_gate"
        if len(self.inputs()) == 1 and len(self.outputs()) == 1:
            if self.primitives == ["buf"]:
                return "buffer"
            if self.primitives == ["not"]:
                return "inverter"
        return "logic"


# Read port directions and gate primitives of the cell models
def read_models(paths, cells):
    for path in paths:
        current = None
        in_specify = False
        for statement in statements(Path(path).read_text(errors="replace")):
            words = [token for token, _, _ in statement]
            head = words[0]
            if head == "module":
                current = Cell(net_name(words[1]))
                in_specify = False
            elif current is None:
                continue
            elif head == "endmodule":
                cells.setdefault(current.name, current)
                current = None
            elif head == "specify" or (len(words) > 1 and words[0] == "specify"):
                in_specify = True
            elif head == "endspecify":
                in_specify = False
            elif in_specify:
                continue
            elif head in ("input", "output", "inout"):
                current.add_pins(head, words)
            elif head in GATES or head.startswith("ihp_"):
                current.primitives.append(head)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.spans = {}


# One netlist module, flattened to bit-level nets
class Module:
    def __init__(self, name, path, text):
        self.name = name
        self.path = path
        self.text = text
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.parent = {}

    # Merge nets joined by assign statements
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    # Expand a connection to its bits, MSB first, each with its character span in the file
    def expression(self, words, start, end):
        items = []
        index = start
        while index < end:
            token, begin, _ = words[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            name = net_name(token)
            if "'" in token:
                size, literal = token.replace(" ", "").split("'")
                literal = literal.lstrip("sS")
                if literal[0] not in "bB":
                    raise NetlistError(f"{self.path}: only binary constants are read, found {token}")
                value = literal[1:].replace("_", "")
                width = int(size) if size else len(value)
                value = value.rjust(width, "0")[-width:]
                for digit in value:
                    items.append((f"1'b{digit.lower()}", begin, words[index][2]))
                index += 1
            elif index + 1 < end and words[index + 1][0] == "[":
                close = index + 1
                while words[close][0] != "]":
                    close += 1
                inner = [word[0] for word in words[index + 2 : close]]
                if len(inner) == 1:
                    selected = [f"{name}[{inner[0]}]"]
                else:
                    selected = bits_of(name, int(inner[0]), int(inner[2]))
                for bit in selected:
                    items.append((bit, begin, words[close][2]))
                index = close + 1
            else:
                if name in self.ranges:
                    for bit in bits_of(name, *self.ranges[name]):
                        items.append((bit, begin, words[index][2]))
                else:
                    items.append((name, begin, words[index][2]))
                index += 1
        return items

    def add_instance(self, words, cells):
        cell_name, name = net_name(words[0][0]), net_name(words[1][0])
        if cell_name not in cells:
            raise NetlistError(f"{self.path}: no model for cell {cell_name} of {name}")
        cell = cells[cell_name]
        instance = Instance(name, cell)
        index = 3
        while index < len(words) - 1:
            if words[index][0] != ".":
                index += 1
                continue
            pin = net_name(words[index + 1][0])
            open_index = index + 2
            depth, close = 0, open_index
            while True:
                token = words[close][0]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            items = self.expression(words, open_index + 1, close)
            if items:
                pin_bits = cell.pin_bits(pin)
                if len(pin_bits) != len(items):
                    raise NetlistError(f"{self.path}: {name}.{pin} has {len(items)} bits for {len(pin_bits)}")
                for bit, (net, begin, finish) in zip(pin_bits, items):
                    instance.pins[bit] = net
                    instance.spans[bit] = (begin, finish)
            index = close + 1
        self.instances[name] = instance

    # Find the driver and loads of every merged net
    def connect(self, cells):
        for left, right in self.assigns:
            self.union(left, right)
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        for port, direction in self.ports.items():
            net = self.find(port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.outputs.setdefault(net, []).append(port)
        for instance in self.instances.values():
            for pin, net in list(instance.pins.items()):
                net = self.find(net)
                instance.pins[pin] = net
                if instance.cell.pins[pin] == "output":
                    if net in self.drivers and not net.startswith("1'b"):
                        raise NetlistError(f"{self.path}: net {net} has more than one driver")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))


def read_netlist(path, cells):
    text = Path(path).read_text(errors="replace")
    modules = []
    module = None
    statement = []
    for token in tokens(text):
        word = token[0]
        if word == "endmodule":
            if module is None:
                raise NetlistError(f"{path}: endmodule without module")
            modules.append(module)
            module = None
            statement = []
            continue
        if word != ";":
            statement.append(token)
            continue
        words = [item[0] for item in statement]
        if not words:
            continue
        head = words[0]
        if head == "module":
            module = Module(net_name(words[1]), path, text)
        elif module is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(words[:6])}")
        elif head in ("input", "output", "inout"):
            msb, lsb, index = bit_range(words, 1)
            for word_ in words[index:]:
                if word_ == ",":
                    continue
                name = net_name(word_)
                module.ranges[name] = (msb, lsb)
                module.port_order.append(name)
                for bit in bits_of(name, msb, lsb):
                    module.ports[bit] = head
        elif head in ("wire", "tri", "supply0", "supply1"):
            msb, lsb, index = bit_range(words, 1)
            for word_ in words[index:]:
                if word_ != ",":
                    module.ranges[net_name(word_)] = (msb, lsb)
        elif head == "assign":
            equals = words.index("=")
            left = module.expression(statement, 1, equals)
            right = module.expression(statement, equals + 1, len(statement))
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths: {' '.join(words)}")
            module.assigns.extend((a[0], b[0]) for a, b in zip(left, right))
        elif len(words) >= 3 and words[2] == "(":
            module.add_instance(statement, cells)
        else:
            raise NetlistError(f"{path}: cannot read statement: {' '.join(words[:8])}")
        statement = []
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


class Design:
    def __init__(self, netlists, models):
        self.cells = {}
        read_models(models, self.cells)
        self.modules = {}
        for path in netlists:
            self.declare_modules(path)
        for path in netlists:
            for module in read_netlist(path, self.cells):
                self.modules[module.name] = module
        for module in self.modules.values():
            module.connect(self.cells)
        self.traced = {}

    # Enter the netlists' modules as cells first, since the top may use the partition before it is read
    def declare_modules(self, path):
        current = None
        for statement in statements(Path(path).read_text(errors="replace")):
            words = [token for token, _, _ in statement]
            if words[0] == "module":
                current = Cell(net_name(words[1]))
                current.body = path
            elif current is None:
                continue
            elif words[0] == "endmodule":
                self.cells[current.name] = current
                current = None
            elif words[0] in ("input", "output", "inout"):
                current.add_pins(words[0], words)

    # Clock source of a net: the port it is buffered or gated from
    def clock_source(self, module, net, cache):
        if net in cache:
            return cache[net]
        start = net
        for _ in range(10000):
            driver = module.drivers.get(net)
            if driver is None:
                source = f"undriven net {net}"
                break
            instance, pin = driver
            if instance == "port":
                source = pin
                break
            kind = instance.cell.kind
            if kind in ("buffer", "inverter"):
                net = instance.pins.get(instance.cell.inputs()[0])
            elif kind == "clock_gate":
                net = instance.pins.get("CLK")
            elif kind == "module":
                source = f"output {pin} of {instance.name}"
                break
            else:
                source = f"{instance.cell.name} {instance.name}"
                break
        else:
            source = f"loop at {start}"
        cache[start] = source
        return source

    # Scan loads reachable from a net through buffers and inverters
    def scan_loads(self, module, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in module.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for instance, pin in module.loads.get(net, []):
                kind = instance.cell.kind
                if kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif kind == "buffer":
                    stack.append((instance.pins.get(instance.cell.outputs()[0]), inverted))
                elif kind == "inverter":
                    stack.append((instance.pins.get(instance.cell.outputs()[0]), inverted ^ 1))
                elif kind == "module" and pin.startswith("scan_in["):
                    found.append(("module", (instance, pin), inverted))
        return found

    # Trace every chain of a module from its scan_in bits
    def trace_module(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        inputs = sorted((port for port in module.ports if port.startswith("scan_in[")), key=port_index)
        clock_cache = {}
        chains = []
        for scan_in in inputs:
            chains.append(self.trace_chain(module, scan_in, clock_cache))
        self.traced[name] = chains
        return chains

    def trace_chain(self, module, scan_in, clock_cache):
        chain = {
            "input": scan_in,
            "output": None,
            "length": 0,
            "inverted": 0,
            "clocks": [],
            "routes": [],
            "hops": [],
            "error": None,
        }
        clocks = set()
        net = module.find(scan_in)
        visited = set()
        while True:
            found = self.scan_loads(module, net)
            if not found:
                chain["error"] = f"ends at net {net} after {chain['length']} flops"
                break
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                chain["error"] = f"forks at net {net} after {chain['length']} flops into {names}"
                break
            kind, target, inverted = found[0]
            chain["inverted"] ^= inverted
            if kind == "port":
                chain["output"] = target
                break
            if kind == "flop":
                if target.name in visited:
                    chain["error"] = f"loops back to {target.name}"
                    break
                visited.add(target.name)
                chain["hops"].append((target.name, "SCD"))
                chain["length"] += 1
                clocks.add(self.clock_source(module, target.pins.get("CLK"), clock_cache))
                net = target.pins.get("Q")
                if net is None:
                    chain["error"] = f"{target.name} has no Q net"
                    break
                continue
            instance, pin = target
            chain["hops"].append((instance.name, pin))
            inner = self.trace_module(instance.cell.name)[port_index(pin)]
            if inner["error"]:
                chain["error"] = f"through {instance.name}/{pin}: {inner['error']}"
                break
            chain["routes"].append([instance.name, port_index(pin), port_index(inner["output"])])
            chain["length"] += inner["length"]
            chain["inverted"] ^= inner["inverted"]
            for clock in inner["clocks"]:
                if clock not in instance.cell.pins:
                    clocks.add(f"{instance.name}: {clock}")
                elif instance.pins.get(clock) is None:
                    clocks.add(f"unconnected {instance.name}/{clock}")
                else:
                    clocks.add(self.clock_source(module, instance.pins[clock], clock_cache))
            net = instance.pins.get(inner["output"])
            if net is None:
                chain["error"] = f"{instance.name}/{inner['output']} is unconnected"
                break
        chain["clocks"] = sorted(clocks)
        return chain

    def off_chain_flops(self, name):
        module = self.modules[name]
        chained = set()
        for chain in self.trace_module(name):
            chained.update(hop for hop, _ in chain["hops"])
        missing = [
            instance.name
            for instance in module.instances.values()
            if instance.cell.kind in ("scan_flop", "flop") and instance.name not in chained
        ]
        for instance in module.instances.values():
            if instance.cell.kind == "module":
                missing.extend(f"{instance.name}/{flop}" for flop in self.off_chain_flops(instance.cell.name))
        return missing


def describe(item):
    kind, target, _ = item
    if kind == "flop":
        return target.name
    if kind == "module":
        return f"{target[0].name}/{target[1]}"
    return target


def port_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


# Compare the level's chains with the chains it must have
def check_level(design, level):
    expected = LEVELS[level]
    if level not in design.modules:
        raise NetlistError(f"no module {level} in the netlists")
    chains = design.trace_module(level)
    if len(chains) != expected["chains"]:
        raise NetlistError(f"{level} has {len(chains)} scan inputs, expected {expected['chains']}")
    results = []
    for index, chain in enumerate(chains):
        problems = []
        if chain["error"]:
            problems.append(chain["error"])
        elif chain["output"] != f"scan_out[{index}]":
            problems.append(f"ends at {chain['output']}")
        if not chain["error"]:
            if len(chain["clocks"]) != 1:
                problems.append(f"clocks {', '.join(chain['clocks']) or 'none'}")
            elif chain["clocks"][0] != expected["clocks"][index]:
                problems.append(f"clocked from {chain['clocks'][0]}, expected {expected['clocks'][index]}")
            if chain["length"] == 0 and index not in expected["routes"]:
                problems.append("holds no flop")
        route = expected["routes"].get(index)
        if route and not chain["error"]:
            instance, inner = route
            if chain["routes"] != [[instance, inner, inner]]:
                taken = "; ".join(f"{name} chain {a} to {b}" for name, a, b in chain["routes"]) or "no partition"
                problems.append(f"goes through {taken}, expected {instance} chain {inner}")
        results.append(
            {
                "chain": index,
                "length": chain["length"] if not chain["error"] else -1,
                "inverted": chain["inverted"],
                "clocks": chain["clocks"],
                "problems": problems,
                "hops": chain["hops"],
            }
        )
    return results


def dut_instance(module):
    lines = [f"  {module.name} dut ("]
    connections = []
    for port in module.port_order:
        direction = module.ports[bits_of(port, *module.ranges[port])[0]]
        if port in BENCH_SIGNALS:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def write_bench_setup(design, level, results, work):
    module = design.modules[level]
    for port in ("clk", "test_mode", "scan_en", "scan_in", "scan_out"):
        if port not in module.ranges:
            raise NetlistError(f"{level} has no {port} port")
    lengths = [result["length"] for result in results]
    phase = max(lengths + [0]) + PHASE_MARGIN
    chains = [
        "localparam int CHAINS = %d;" % len(results),
        "localparam int PHASE = %d;" % phase,
        "",
        "function automatic int chain_length(int chain);",
        "  case (chain)",
    ]
    chains += [f"    {result['chain']}: return {result['length']};" for result in results]
    chains += ["    default: return -1;", "  endcase", "endfunction", ""]
    chains += ["function automatic logic chain_inverted(int chain);", "  case (chain)"]
    chains += [f"    {result['chain']}: return 1'b{result['inverted']};" for result in results]
    chains += ["    default: return 1'b0;", "  endcase", "endfunction", ""]
    (work / "scan_chains.svh").write_text("\n".join(chains))
    (work / "scan_dut.svh").write_text(dut_instance(module))


# Write a copy of the level's netlist with one scan connection of a chain left open
def cut_chain(design, level, results, chain, work, netlists):
    module = design.modules[level]
    hops = results[chain]["hops"]
    if not hops:
        raise NetlistError(f"chain {chain} has no connection to cut")
    name, pin = hops[len(hops) // 2]
    instance = module.instances[name]
    begin, finish = instance.spans[pin]
    text = module.text
    faulty = text[:begin] + "1'bz" + text[finish:]
    target = work / ("faulty_" + Path(module.path).name)
    target.write_text(faulty)
    log(f"fault: {name}/{pin} of chain {chain} left open in {target}")
    return [str(target) if path == module.path else path for path in netlists]


def trace(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.level not in LEVELS:
        raise NetlistError(f"unknown level {args.level}, expected one of {', '.join(LEVELS)}")
    for path in args.netlists + args.models:
        if not Path(path).is_file():
            raise NetlistError(f"missing file {path}")

    log(f"reading {len(args.netlists)} netlist(s) and {len(args.models)} model file(s)")
    design = Design(args.netlists, args.models)
    log(f"tracing {args.level}")
    results = check_level(design, args.level)
    off_chain = design.off_chain_flops(args.level)
    report_trace(results, off_chain)
    write_bench_setup(design, args.level, results, work)
    summary = {"level": args.level, "chains": results, "off_chain": off_chain, "netlists": args.netlists}

    # Cut a chain in a copy and trace the copy too; the bench keeps the clean netlist's lengths
    if args.fault is not None:
        if not 0 <= args.fault < len(results):
            raise NetlistError(f"no chain {args.fault} to break")
        if results[args.fault]["problems"]:
            raise NetlistError(f"chain {args.fault} is already broken, pick a good chain for the fault")
        faulty = cut_chain(design, args.level, results, args.fault, work, args.netlists)
        log("tracing the faulty copy")
        faulty_design = Design(faulty, args.models)
        faulty_results = check_level(faulty_design, args.level)
        report_trace(faulty_results, faulty_design.off_chain_flops(args.level))
        summary.update({"fault": args.fault, "faulty_chains": faulty_results, "netlists": faulty})

    (work / "chains.json").write_text(json.dumps(summary, indent=1))
    (work / "netlists.txt").write_text("\n".join(summary["netlists"]) + "\n")
    return 0


def report_trace(results, off_chain):
    for result in results:
        state = "; ".join(result["problems"]) or "ok"
        clocks = ", ".join(result["clocks"]) or "-"
        log(f"chain {result['chain']:2d}: {result['length']:5d} flops, clock {clocks}, {state}")
    if off_chain:
        log(f"{len(off_chain)} flop(s) on no chain, first {', '.join(off_chain[:5])}")


SIM_LINE = re.compile(
    r"^scan shift: chain (\d+) length (-?\d+) marker (-?\d+) mismatches (\d+) unknown (\d+) first (-?\d+) (PASS|FAIL)$"
)


def report(args):
    work = Path(args.work)
    summary = json.loads((work / "chains.json").read_text())
    lines = Path(args.sim_log).read_text(errors="replace").splitlines()
    simulated = {}
    for line in lines:
        if line.startswith("scan shift: chain "):
            match = SIM_LINE.match(line)
            if not match:
                raise NetlistError(f"cannot read bench line: {line}")
            chain, length, marker, mismatches, unknown, first, verdict = match.groups()
            simulated[int(chain)] = {
                "marker": int(marker),
                "mismatches": int(mismatches),
                "unknown": int(unknown),
                "first": int(first),
                "pass": verdict == "PASS",
            }
    if not any(line.startswith("scan shift: done") for line in lines):
        raise NetlistError(f"{args.sim_log} has no end line, the simulation did not finish")

    structure = summary.get("faulty_chains", summary["chains"])
    rows = []
    failed = []
    for result in structure:
        index = result["chain"]
        clean = summary["chains"][index]
        sim = simulated.get(index)
        if sim is None:
            raise NetlistError(f"no bench result for chain {index}")
        notes = list(result["problems"])
        if not sim["pass"]:
            if sim["marker"] < 0:
                notes.append("marker never seen")
            elif sim["marker"] != clean["length"]:
                notes.append(f"marker after {sim['marker']} cycles")
            if sim["unknown"] or sim["mismatches"]:
                notes.append(f"{sim['mismatches']} wrong and {sim['unknown']} unknown bits from cycle {sim['first']}")
            if not notes:
                notes.append("bench failure")
        passed = not result["problems"] and sim["pass"]
        if not passed:
            failed.append(index)
        clocks = ",".join(clean["clocks"]) or "-"
        rows.append((index, clean["length"], sim["marker"], clocks, "PASS" if passed else "FAIL", "; ".join(notes)))

    print(f"{'chain':>5}  {'length':>6}  {'marker':>6}  {'clock':<6}  result")
    for index, length, marker, clocks, verdict, notes in rows:
        print(f"{index:>5}  {length:>6}  {marker:>6}  {clocks:<6}  {verdict}" + (f"  {notes}" if notes else ""))
    off_chain = summary["off_chain"]
    if off_chain:
        print(f"scan shift: {len(off_chain)} flop(s) on no chain, first {', '.join(off_chain[:5])}")

    # In a fault run, pass only when the bench failed the broken chain and nothing else failed
    if "fault" in summary:
        fault = summary["fault"]
        others = [index for index in failed if index != fault]
        if simulated[fault]["pass"]:
            print(f"scan shift: FAILED, the bench missed the fault on chain {fault}")
            return 1
        if others or off_chain:
            print(f"scan shift: FAILED, chains {others} or flops off the chains failed besides the faulted chain")
            return 1
        by_trace = "and the trace" if structure[fault]["problems"] else "but not the trace"
        print(f"scan shift: fault on chain {fault} caught by the bench {by_trace}, other chains pass")
        return 0

    if failed or off_chain:
        print(f"scan shift: FAILED, {len(failed)} of {len(rows)} chains failed")
        return 1
    print(f"scan shift: all {len(rows)} chains passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains of a netlist and set up the shift bench")
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--level", required=True)
    tracing.add_argument("--work", required=True)
    tracing.add_argument("--fault", type=int)
    tracing.add_argument("--model", dest="models", action="append", default=[])
    tracing.add_argument("netlists", nargs="+")
    reporting = commands.add_parser("report")
    reporting.add_argument("--work", required=True)
    reporting.add_argument("sim_log")
    args = parser.parse_args()
    try:
        return trace(args) if args.command == "trace" else report(args)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan chains: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
