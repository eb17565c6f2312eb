#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys
import textwrap
from collections import defaultdict

# Chains of each level: its own, and those that pass through partitions
LEVELS = {
    "rm_part": {"own": 8, "through": 0, "end_lockup": True},
    "olivine_rm": {"own": 6, "through": 8, "end_lockup": False},
}
PARTITION = "rm_part"
BALANCE = 0.02

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}

NOTES = {
    "chains": "one entry for each scan_in port, in port order",
    "kind": "own: stitched at this level; through: passes the partitions in series",
    "length": "scan flops between input and output; lockup latches are not counted",
    "parity": "inversions from the input port to the output port, modulo 2: the bit shifted in "
              "comes out after length clocks, inverted when parity is 1",
    "cells": "scan order from the input: [instance, flop or latch, clock port and edge, "
             "inversions from the input port to this cell's scan input, modulo 2]; "
             "a partition's cells are named INSTANCE/CELL",
    "lockup_latches": "every latch on the chain with the clock it is open on (low or high) "
                      "and the flop it follows",
}

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>\S)
""", re.X)


def cell_kind(cell, modules):
    if cell in modules:
        return "partition" if cell == PARTITION else "module"
    patterns = [
        (r"SDF[HL]x", "flop"),
        (r"DFF", "plain"),
        (r"D[LH]Lx", "latch"),
        (r"(BUF|HB\d)", "buffer"),
        (r"(INV|CKINV)", "inverter"),
        (r"ICG", "gate"),
    ]
    for pattern, kind in patterns:
        if re.match(pattern, cell):
            return kind
    return "partition" if cell == PARTITION else "cell"


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        yield kind, match.group(kind)


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(char * 4 if char in "xXzZ" else f"{int(char, 16):04b}" for char in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, items, module):
        self.items = items
        self.position = 0
        self.module = module

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} in {self.module.name}")
        self.position += 1
        return value

    def number(self):
        return int(self.take())

    def expression(self):
        value = self.peek()
        if value == "{":
            self.take("{")
            first = self.expression()
            if self.peek() == "{":
                repeated = self.expression()
                self.take("}")
                return repeated * int("".join(bit[-1] for bit in first), 2)
            bits = list(first)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value) if "'" in value else constant_bits(f"32'd{value}")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return self.module.bits(value)


def read_netlist(path, modules):
    statements = []
    current = []
    for kind, value in tokens(open(path).read()):
        if kind == "name" and value == "endmodule" and not current:
            statements.append([(kind, value)])
            continue
        current.append((kind, value))
        if kind == "symbol" and value == ";":
            statements.append(current[:-1])
            current = []

    module = None
    order = []
    for statement in statements:
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
            order.append(module.name)
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            parser = Parser(statement, module)
            parser.take()
            span = None
            if parser.peek() == "[":
                parser.take("[")
                high = parser.number()
                parser.take(":")
                low = parser.number()
                parser.take("]")
                span = (high, low)
            while parser.position < len(statement):
                name = parser.take()
                if name == ",":
                    continue
                if span:
                    module.ranges[name] = span
                if head != "wire":
                    module.directions[name] = head
        elif head == "assign":
            parser = Parser(statement, module)
            parser.take()
            left = parser.expression()
            parser.take("=")
            right = parser.expression()
            module.assigns.append((left, right))
        else:
            parser = Parser(statement, module)
            cell = parser.take()
            if parser.peek() == "#":
                parser.take("#")
                depth = 0
                while True:
                    value = parser.take()
                    depth += value == "("
                    depth -= value == ")"
                    if depth == 0:
                        break
            name = parser.take()
            parser.take("(")
            connections = {}
            while parser.peek() != ")":
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                connections[pin] = [] if parser.peek() == ")" else parser.expression()
                parser.take(")")
            module.instances[name] = (cell, connections)
    return order


class Level:
    """One module with its nets joined through assigns"""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)

        self.kinds = {}
        self.cells = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, connections) in module.instances.items():
            kind = cell_kind(cell, modules)
            self.kinds[name] = kind
            self.cells[name] = cell
            child = modules.get(cell)
            for pin, bits in connections.items():
                if child is not None:
                    names = child.bits(pin)
                    direction = child.directions.get(pin, "input")
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                    direction = "output" if pin in OUTPUT_PINS else "input"
                for pin_bit, bit in zip(names, bits):
                    net = self.find(bit)
                    self.pins[name][pin_bit] = net
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))

        self.inputs = {}
        self.outputs = defaultdict(list)
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.inputs[self.find(bit)] = bit
                elif direction == "output":
                    self.outputs[self.find(bit)].append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def port_bits(self, port):
        return self.module.bits(port) if port in self.module.directions else []

    def root(self, net):
        """Input port at the root of a clock net, through buffers, inverters and
        clock gates, and the number of inversions on the way"""
        inversions = 0
        for _ in range(256):
            if net is None:
                return "?", inversions
            if net in self.inputs:
                return self.inputs[net], inversions
            driver = self.driver.get(net)
            if driver is None:
                break
            source = driver[0]
            kind = self.kinds[source]
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.pins[source].get("A")
            elif kind == "gate":
                net = self.pins[source].get("CLK")
            else:
                break
        return f"?{net}", inversions

    def clock(self, instance):
        """Clock root of a flop with its active edge, or of a latch with its open level"""
        root, inversions = self.root(self.pins[instance].get("CLK"))
        cell = self.cells[instance]
        if self.kinds[instance] == "latch":
            low = cell.startswith("DLL") != bool(inversions % 2)
            return root, "low" if low else "high"
        falling = cell.startswith("SDFL") != bool(inversions % 2)
        return root, "fall" if falling else "rise"

    def successors(self, net, parity):
        found = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                kind = self.kinds[instance]
                if (kind, pin) in (("flop", "SI"), ("latch", "D")):
                    found.append((instance, pin, parity))
                elif kind == "partition" and pin.startswith("scan_in["):
                    found.append((instance, pin, parity))
                elif kind in ("buffer", "inverter") and pin == "A" and "Y" in self.pins[instance]:
                    stack.append((self.pins[instance]["Y"], parity ^ (kind == "inverter")))
            for port in self.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append((None, port, parity))
        return found


def index_of(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def trace(level, port, partition_chains, label):
    """Follow one chain from its input port; return the chain and its faults"""
    chain = {"input": port, "output": None, "kind": "own", "cells": [], "segments": []}
    faults = []
    net = level.find(port)
    parity = 0
    visited = set()
    while True:
        found = level.successors(net, parity)
        if not found:
            last = chain["cells"][-1][0] if chain["cells"] else port
            faults.append(f"{label} {port}: chain stops after {last}, it does not reach scan_out")
            break
        if len(found) > 1:
            names = ", ".join(item[0] or item[1] for item in found[:4])
            faults.append(f"{label} {port}: chain forks into {names}")
            break
        instance, pin, parity = found[0]
        if instance is None:
            chain["output"] = pin
            break
        if instance in visited:
            faults.append(f"{label} {port}: chain loops back to {instance}")
            break
        visited.add(instance)
        kind = level.kinds[instance]
        if kind == "partition":
            chain["kind"] = "through"
            index = index_of(pin)
            inner = partition_chains.get(index) if partition_chains is not None else None
            segment = {"instance": instance, "chain": index}
            if inner is not None:
                for name, inner_kind, clock, inner_parity in inner["cells"]:
                    root, edge = clock.split(" ")
                    if root in level.pins[instance]:
                        root = level.root(level.pins[instance][root])[0]
                    chain["cells"].append([f"{instance}/{name}", inner_kind, f"{root} {edge}", inner_parity ^ parity])
                segment["length"] = inner["length"]
                segment["parity"] = inner["parity"]
                parity ^= inner["parity"]
            chain["segments"].append(segment)
            net = level.pins[instance].get(f"scan_out[{index}]")
            if net is None:
                faults.append(f"{label} {port}: {instance} has no scan_out[{index}]")
                break
            continue
        root, edge = level.clock(instance)
        chain["cells"].append([instance, kind, f"{root} {edge}", parity])
        if kind == "flop":
            net = level.pins[instance].get("QN")
            parity ^= 1
        else:
            net = level.pins[instance].get("Q")
        if net is None:
            faults.append(f"{label} {port}: {instance} has no output net")
            break
    chain["parity"] = parity
    return chain, faults


def is_sync_first_stage(name):
    return re.search(r"(^|[./])stage1(\$|$)", name) is not None


def check_chain(chain, end_lockup, label):
    """Lockup latches at clock changes and at the end, and no synchronizer at an end"""
    faults = []
    cells = chain["cells"]
    latches = []
    previous = None
    for position, (name, kind, clock, _) in enumerate(cells):
        if kind == "latch":
            if previous is None:
                faults.append(f"{label}: lockup latch {name} has no flop before it")
            else:
                flop_root, flop_edge = previous[2].split(" ")
                latch_root, latch_open = clock.split(" ")
                wanted = "low" if flop_edge == "rise" else "high"
                if latch_root != flop_root or latch_open != wanted:
                    faults.append(f"{label}: lockup latch {name} is open on {clock}, "
                                  f"the flop before it ({previous[0]}) needs {flop_root} {wanted}")
                if is_sync_first_stage(previous[0]):
                    faults.append(f"{label}: synchronizer first stage {previous[0]} ends a run before latch {name}")
            latches.append({"cell": name, "clock": clock, "after": previous[0] if previous else None})
            continue
        if previous is not None and cells[position - 1][1] != "latch":
            if previous[2] != clock:
                faults.append(f"{label}: no lockup latch between {previous[0]} ({previous[2]}) "
                              f"and {name} ({clock})")
        previous = (name, kind, clock)
    if cells and chain["output"]:
        last = cells[-1]
        if last[1] != "latch":
            if end_lockup:
                faults.append(f"{label}: chain ends on {last[0]}, not on a lockup latch")
            if is_sync_first_stage(last[0]):
                faults.append(f"{label}: chain ends on synchronizer first stage {last[0]}")
    chain["lockup_latches"] = latches
    return faults


def check_balance(chains, label):
    lengths = [chain["length"] for chain in chains if chain.get("length") is not None]
    if len(lengths) < 2 or max(lengths) == 0:
        return []
    spread = (max(lengths) - min(lengths)) / max(lengths)
    if spread > BALANCE:
        return [f"{label} chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.1%}, "
                f"more than {BALANCE:.0%}"]
    return []


def analyse(level, expected, partition_chains, label):
    faults = []
    chains = []
    for port in sorted(level.port_bits("scan_in"), key=index_of):
        chain, chain_faults = trace(level, port, partition_chains, label)
        chain["chain"] = index_of(port)
        faults += chain_faults
        wanted = f"scan_out[{chain['chain']}]"
        if chain["output"] is not None and chain["output"] != wanted:
            faults.append(f"{label} {port}: chain reaches {chain['output']}, not {wanted}")
        if chain["kind"] == "through":
            lengths = [segment.get("length") for segment in chain["segments"]]
            if None in lengths:
                chain["length"] = None
            else:
                chain["length"] = sum(cell[1] == "flop" for cell in chain["cells"])
        else:
            chain["length"] = sum(cell[1] == "flop" for cell in chain["cells"])
        faults += check_chain(chain, expected["end_lockup"] and chain["kind"] == "own", f"{label} {port}")
        chains.append(chain)

    own = [chain for chain in chains if chain["kind"] == "own"]
    through = [chain for chain in chains if chain["kind"] == "through"]
    if len(own) != expected["own"]:
        faults.append(f"{label}: {len(own)} chains of its own, expected {expected['own']}")
    if len(through) != expected["through"]:
        faults.append(f"{label}: {len(through)} chains through partitions, expected {expected['through']}")
    faults += check_balance(own, f"{label} own")
    faults += check_balance(through, f"{label} through-partition")

    on_chain = {cell[0] for chain in own for cell in chain["cells"]}
    on_chain |= {cell[0] for chain in through for cell in chain["cells"] if "/" not in cell[0]}
    loose = sorted(name for name, kind in level.kinds.items() if kind == "flop" and name not in on_chain)
    if loose:
        faults.append(f"{label}: {len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
    return chains, faults


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def chain_elements(chain):
    """The chain's elements in scan order: own cells, and each partition segment as one element"""
    elements = []
    segments = iter(chain["segments"])
    current = None
    for name, kind, clock, _ in chain["cells"]:
        if "/" in name:
            instance = name.split("/", 1)[0]
            if current != instance:
                segment = next(segments, {"instance": instance, "chain": "?", "length": "?"})
                elements.append(("segment", segment))
                current = instance
            continue
        current = None
        elements.append((kind, name))
    for segment in segments:
        elements.append(("segment", segment))
    return elements


def partition_name(chain):
    """Chains of one partition shift on the same clock edges and may trade flops"""
    clocks = []
    for _, kind, clock, _ in chain["cells"]:
        if kind == "flop" and (not clocks or clocks[-1] != clock):
            clocks.append(clock)
    name = "_".join(clock.replace(" ", "_") for clock in clocks)
    return f"through_{name}" if chain["kind"] == "through" else name


def write_def(path, top, chains, source):
    lines = [
        f"# Scan chains of {top}, traced from {source} by scripts/scan_chains.py",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {top} ;",
        "",
        f"SCANCHAINS {len(chains)} ;",
    ]
    for chain in chains:
        lines.append(f"  - chain_{chain['chain']}")
        lines.append(f"    + PARTITION {partition_name(chain)}")
        lines.append(f"    + START PIN {chain['input']}")
        lines.append("    + ORDERED")
        for kind, item in chain_elements(chain):
            if kind == "segment":
                lines.append(f"      {item['instance']} ( IN scan_in[{item['chain']}] ) "
                             f"( OUT scan_out[{item['chain']}] ) ( BITS {item['length']} )")
            elif kind == "flop":
                lines.append(f"      {def_name(item)} ( IN SI ) ( OUT QN )")
            else:
                lines.append(f"      {def_name(item)} ( IN D ) ( OUT Q )")
        lines.append(f"    + STOP PIN {chain['output']} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {path}")


def shift_runs(chain):
    """Flop runs between lockup latches, as (clock, flops), joined where equal and adjacent"""
    runs = []
    count = 0
    clock = None
    for name, kind, cell_clock, _ in chain["cells"]:
        if kind == "latch":
            if count:
                runs.append((clock, count))
            count = 0
            continue
        if clock is not None and cell_clock != clock and count:
            runs.append((clock, count))
            count = 0
        clock = cell_clock
        count += kind == "flop"
    if count:
        runs.append((clock, count))
    grouped = []
    for run in runs:
        if grouped and grouped[-1][0] == run:
            grouped[-1][1] += 1
        else:
            grouped.append([run, 1])
    text = []
    for (clock, flops), repeat in grouped:
        root, edge = clock.split(" ")
        edge = {"rise": "rising", "fall": "falling"}[edge]
        times = f"{repeat} x " if repeat > 1 else ""
        text.append(f"{times}{flops:,} on ``{root}`` {edge}")
    return ", ".join(text)


def latch_text(chain):
    latches = chain["lockup_latches"]
    if not latches:
        return "none"
    names = {}
    for latch in latches:
        local = latch["cell"].split("/")[-1]
        names.setdefault((local, latch["clock"]), []).append(latch["cell"])
    parts = []
    for (local, clock), cells in names.items():
        root, level = clock.split(" ")
        where = f"in each of {len(cells)} partitions" if len(cells) > 1 else ""
        parts.append(" ".join(item for item in (f"``{local}``", where, f"(open while ``{root}`` is {level})") if item))
    return f"{len(latches)}: " + ", ".join(parts)


def shift_clocks(sdc_path):
    clocks = {}
    for line in open(sdc_path):
        match = re.match(r"\s*create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", line)
        if match:
            clocks[match.group(1)] = float(match.group(2))
    if not clocks:
        sys.exit(f"FAIL no create_clock in {sdc_path}")
    return clocks


def scan_code(rtl_path):
    match = re.search(r"CODE_SCAN\s*=\s*\d+'b([01_]+)", open(rtl_path).read())
    if match is None:
        sys.exit(f"FAIL no CODE_SCAN in {rtl_path}")
    return match.group(1).replace("_", "")


def write_rst(path, top, chains, source, ports, shift_sdc, tap_rtl):
    lengths = [chain["length"] for chain in chains if chain["length"] is not None]
    roots = sorted({cell[2].split(" ")[0] for chain in chains for cell in chain["cells"] if cell[1] == "flop"})
    lines = [top, "-" * len(top), ""]
    span = f"{min(lengths):,} to {max(lengths):,}" if lengths else "unknown numbers of"
    intro = f"``{top}`` has {len(chains)} chains of {span} scan flops in the netlist ``{source}``."
    through = [chain["chain"] for chain in chains if chain["kind"] == "through"]
    own = [chain["chain"] for chain in chains if chain["kind"] == "own"]
    if through:
        instances = [segment["instance"] for segment in chains[through[0]]["segments"]]
        intro += (f" Chains {through[0]} to {through[-1]} pass through ``{instances[0]}`` to ``{instances[-1]}`` "
                  f"in series, and chains {own[0]} to {own[-1]} are the level's own.")
    enables = " and ".join(f"``{port}``" for port in ("scan_en", "test_mode") if port in ports)
    if shift_sdc:
        clocks = shift_clocks(shift_sdc)
        periods = [f"``{root}`` at {clocks[root] / 1000:g} ns ({1e6 / clocks[root]:g} MHz)"
                   for root in roots if root in clocks]
    else:
        periods = [f"``{root}``" for root in roots]
    intro += f" The chains shift with {enables} high, on " + " and ".join(periods) + "."
    if tap_rtl:
        intro += (f" Test mode is set by loading the TAP instruction ``SCAN`` (0b{scan_code(tap_rtl)}) before "
                  "the test, and the TAP's own registers are on no chain.")
    lines += [textwrap.fill(intro, 79), ""]
    if any(chain["parity"] for chain in chains):
        lines += [textwrap.fill("A chain marked inverted returns each bit inverted, because the scan flops "
                                "have an inverted output only.", 79), ""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 6 10 10 8 20 20 14 12 6",
        "",
        "   * - Chain",
        "     - Scan in",
        "     - Scan out",
        "     - Length",
        "     - First flop",
        "     - Last flop",
        "     - Lockup latches",
        "     - Shift edge (flops)",
        "     - Inverted",
    ]
    for chain in chains:
        flops = [cell[0] for cell in chain["cells"] if cell[1] == "flop"]
        length = "?" if chain["length"] is None else f"{chain['length']:,}"
        lines += [
            f"   * - {chain['chain']}",
            f"     - ``{chain['input']}``",
            f"     - ``{chain['output'] or 'none'}``",
            f"     - {length}",
            f"     - ``{flops[0] if flops else 'none'}``",
            f"     - ``{flops[-1] if flops else 'none'}``",
            f"     - {latch_text(chain)}",
            f"     - {shift_runs(chain)}",
            f"     - {'yes' if chain['parity'] else 'no'}",
        ]
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist, check them and "
                                     "write the chain definitions.")
    parser.add_argument("netlist", help="the level's placed or final Verilog netlist")
    parser.add_argument("--partition", help="the partition's netlist, to trace the top's chains through it")
    parser.add_argument("--top", help="module to trace (default: the last module of the netlist)")
    parser.add_argument("--chains", type=int, help="chains of its own that the level must have")
    parser.add_argument("--through", type=int, help="chains through partitions that the level must have")
    parser.add_argument("--end-lockup", choices=["yes", "no"], help="whether its own chains end in lockup latches")
    parser.add_argument("--output", "-o", help="JSON file for the chain definitions")
    parser.add_argument("--def", dest="def_file", help="DEF file for the chains as a SCANCHAINS section")
    parser.add_argument("--rst", help="reStructuredText file for the table of the chains")
    parser.add_argument("--shift-sdc", help="shift mode constraints, for the shift clocks in the table")
    parser.add_argument("--tap-rtl", help="the TAP's RTL, for the SCAN instruction code in the table")
    args = parser.parse_args()

    modules = {}
    faults = []
    partition_chains = None
    if args.partition:
        read_netlist(args.partition, modules)
        if PARTITION not in modules:
            sys.exit(f"FAIL {args.partition} has no module {PARTITION}")
        part = Level(modules[PARTITION], modules)
        print(f"read {args.partition}: module {PARTITION}, {len(part.kinds)} cells")
        chains, part_faults = analyse(part, LEVELS[PARTITION], None, PARTITION)
        faults += part_faults
        partition_chains = {chain["chain"]: chain for chain in chains}
        for chain in chains:
            print(f"  {PARTITION} chain {chain['chain']}: {chain['length']} flops, parity {chain['parity']}, "
                  f"{len(chain['lockup_latches'])} lockup latches")

    order = read_netlist(args.netlist, modules)
    top = args.top or order[-1]
    if top not in modules:
        sys.exit(f"FAIL {args.netlist} has no module {top}")
    expected = dict(LEVELS.get(top, {"own": None, "through": 0, "end_lockup": False}))
    if args.chains is not None:
        expected["own"] = args.chains
    if args.through is not None:
        expected["through"] = args.through
    if args.end_lockup is not None:
        expected["end_lockup"] = args.end_lockup == "yes"
    if expected["own"] is None:
        sys.exit(f"FAIL no chain count known for {top}: give --chains")
    level = Level(modules[top], modules)
    print(f"read {args.netlist}: module {top}, {len(level.kinds)} cells, "
          f"{sum(kind == 'flop' for kind in level.kinds.values())} scan flops")

    chains, level_faults = analyse(level, expected, partition_chains, top)
    faults += level_faults
    for chain in chains:
        length = "?" if chain["length"] is None else chain["length"]
        print(f"  chain {chain['chain']} ({chain['kind']}): {chain['input']} to {chain['output'] or 'no output'}, "
              f"{length} flops, parity {chain['parity']}, {len(chain['lockup_latches'])} lockup latches")

    if args.output:
        view = {
            "design": top,
            "netlist": args.netlist,
            "partition_netlist": args.partition,
            "notes": NOTES,
            "chains": [{key: chain[key] for key in ("chain", "input", "output", "kind", "length", "parity",
                                                    "segments", "lockup_latches", "cells")}
                       for chain in chains],
        }
        with open(args.output, "w") as handle:
            json.dump(view, handle, indent=1)
        print(f"wrote {args.output}")
    if args.def_file:
        write_def(args.def_file, top, chains, args.netlist)
    if args.rst:
        write_rst(args.rst, top, chains, args.netlist, level.module.directions, args.shift_sdc, args.tap_rtl)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"scan chains of {top}: {len(faults)} faults")
        return 1
    print(f"scan chains of {top}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
