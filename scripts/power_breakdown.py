#!/usr/bin/env python3
import argparse
import bisect
import itertools
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = ["SRAM reads", "SRAM writes", "SRAM other", "partitions", "clock tree", "registers",
         "combinational", "leakage"]


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\s*\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_group(text):
    """The first group in text, as nested Group objects."""
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and not token.startswith("\\")]
    stack = [Group("root", [])]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if len(stack) == 1:
                break
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == ":":
            # Some kit files end an attribute at the line, without a semicolon.
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3 + (position + 3 < len(tokens) and tokens[position + 3] == ";")
        elif position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [""]
            for word in tokens[position + 2:end]:
                if word == ",":
                    args.append("")
                else:
                    args[-1] += unquote(word)
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[token] = args
                position = end + 1 + (end + 1 < len(tokens) and tokens[end + 1] == ";")
        else:
            position += 1
    return stack[0].groups[0]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(word) for word in re.split(r"[,\s]+", value.replace('"', "")) if word]


def table_value(table, slew):
    """A power table at an input slew: scalar, or linear in its first index."""
    if table is None:
        return 0.0
    values = numbers(table.attributes.get("values", "0"))
    index = numbers(table.attributes["index_1"]) if "index_1" in table.attributes else []
    if len(values) == 1 or not index:
        return values[0]
    values = values[:len(index)]
    at = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    share = (slew - index[at - 1]) / (index[at] - index[at - 1])
    return values[at - 1] + share * (values[at] - values[at - 1])


def expand_pins(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match[2]), int(match[3])
    step = -1 if high >= low else 1
    return [f"{match[1]}[{bit}]" for bit in range(high, low + step, step)]


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.pins = {}
        self.sequential = bool(group.all("ff") or group.all("latch") or group.all("statetable"))
        self.macro = group.attributes.get("is_macro_cell") == "true" or self.name.startswith("RM_")
        pins = list(group.all("pin"))
        for bus in group.all("bus"):
            pins += bus.all("pin")
        for pin in pins:
            for name in expand_pins(pin.args[0]):
                entry = self.pins.setdefault(name, {"direction": None, "clock": False, "power": [], "load": 0.0,
                                                    "function": None})
                entry["function"] = pin.attributes.get("function", entry["function"])
                entry["direction"] = pin.attributes.get("direction", entry["direction"])
                entry["load"] = float(pin.attributes.get("capacitance", entry["load"]))
                entry["clock"] |= pin.attributes.get("clock") == "true"
                entry["power"] += pin.all("internal_power")


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            if match[1] in wanted and match[1] not in cells:
                cells[match[1]] = Cell(parse_group(text[match.start():]))
    return cells


# BOOLEAN STATES
# A when condition is evaluated as a probability over its variables. The timer takes
# every pin as independent; with nets given, pins on one net are one variable.

def parse_when(text):
    tokens = re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?|[!&*|+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        if peek() == "!":
            take()
            return ("not", primary())
        if peek() == "(":
            take()
            node = either()
            take()
        else:
            node = ("pin", take())
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def either():
        node = both()
        while peek() in ("|", "+", "^"):
            operator = "xor" if take() == "^" else "or"
            node = (operator, node, both())
        return node

    return either()


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return left and right if kind == "and" else left != right if kind == "xor" else left or right


def pins_of(node):
    return {node[1]} if node[0] == "pin" else set().union(*(pins_of(child) for child in node[1:]))


def probability(node, high, variable_of):
    """Probability that node holds, pins mapped to variables with their chance of being high."""
    pins = sorted(pins_of(node))
    variables = sorted({variable_of(pin) for pin in pins})
    total = 0.0
    for bits in itertools.product((False, True), repeat=len(variables)):
        chance = 1.0
        for variable, bit in zip(variables, bits):
            chance *= high[variable] if bit else 1 - high[variable]
        if chance and evaluate(node, {pin: bits[variables.index(variable_of(pin))] for pin in pins}):
            total += chance
    return total


def literals(node):
    """{pin: level} of a plain conjunction, or None."""
    if node[0] == "pin":
        return {node[1]: True}
    if node[0] == "not" and node[1][0] == "pin":
        return {node[1][1]: False}
    if node[0] == "and":
        left, right = literals(node[1]), literals(node[2])
        return None if left is None or right is None else left | right
    return None


# NETLIST

def read_netlist(path):
    """{instance: {pin: net}} of a flat Verilog netlist."""
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module")) + 2:]
    connections = {}
    name = r"(?:\\\S+|[\w$\[\]]+)"
    for statement in body.split(";"):
        match = re.match(rf"\s*([\w$]+)\s+({name})\s*\((.*)\)\s*$", statement, re.S)
        if not match or match[1] in ("wire", "input", "output", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({name}|[^)]*?)\s*\)", match[3])}
        connections[plain(match[2])] = {pin: plain(net) for pin, net in pins.items()}
    return connections


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# SIGN-OFF FILES

def read_activity(path):
    activity = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    return activity


def read_instances(path):
    rows = []
    for line in Path(path).read_text().splitlines()[1:]:
        name, cell, internal, switching, leakage, total = line.split("\t")
        rows.append((name, cell, float(internal), float(switching), float(leakage), float(total)))
    return rows


def read_groups(path):
    groups, clocks = {}, []
    if path.exists():
        for line in path.read_text().splitlines():
            if line.startswith("GROUP "):
                _, group, name = line.split(" ", 2)
                groups[name] = group
            elif line.startswith("CLOCK "):
                _, source, period, count = line.split()
                clocks.append((source, float(period) * 1e9, int(count)))
    return groups, clocks


# CLASSIFICATION

CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clock_|macro_clock|delaybuf)")
ROLES = [
    ("hold buffers", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input|output|port_buffer)\d")),
    ("repair buffers", re.compile(r"^(place|fanout|rebuffer|wire|load_slew|max_length|max_cap|split)\d")),
    ("antenna and fill", re.compile(r"^(ANTENNA|FILLER|long_net_antenna|partition_antenna|TAP|PHY)")),
]


class Register:
    def __init__(self):
        self.flops = 0
        self.clock = 0.0          # clock pins, as the timer counts them
        self.clock_states = 0.0   # clock pins, read as states
        self.load = 0.0           # clock pin capacitance
        self.total = 0.0
        self.toggles = 0.0
        self.clocked = 0.0
        self.enable = False

    def add(self, other):
        for key, value in vars(other).items():
            setattr(self, key, getattr(self, key) or value if key == "enable" else getattr(self, key) + value)


def register_of(name):
    """RTL register of a flop: its path and name without bit index or the synthesizer's suffix."""
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def unit_of(name):
    """The RTL instance a cell belongs to; none for the flow's own cells, whose names can
    carry a clock net's hierarchical name (clkbuf_0_u_trajectory/segment_clk)."""
    if "/" not in name or re.match(r"(clkbuf|clkload|delaybuf|clock_)", name):
        return None
    return name.split("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Energy per clock by kind and by unit, from a sign-off power run.")
    parser.add_argument("out", type=Path, help="a sign-off output folder, holding power/ and activity/")
    parser.add_argument("--netlist", type=Path, help="final netlist (default: OUT/layout/final.v)")
    parser.add_argument("--period-ns", type=float, help="clock period (default: the main clock's in power/clocks.log)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=MW",
                        help="power of each copy of a hardened block (default: what report.json adds to the instances)")
    parser.add_argument("--clock-slew-ns", type=float, default=0.1, help="slew at flop clock pins for their tables")
    parser.add_argument("--registers", type=int, default=30, help="rows of the register table, 0 for all")
    parser.add_argument("--rare", type=float, default=0.01, help="output changes per clock below which a register loads rarely")
    args = parser.parse_args()

    power = args.out / "power"
    rows = read_instances(power / "instances.tsv")
    activity = read_activity(args.out / "activity" / "activity.tcl")
    groups, clocks = read_groups(power / "clocks.log")
    period = args.period_ns or max(clocks, key=lambda clock: clock[2])[1]
    frequency = 1e9 / period
    netlist = read_netlist(args.netlist or args.out / "layout" / "final.v")
    libraries = re.findall(r'"([^"]+\.lib)"', re.search(r"set ::so::libs \[list (.*)\]", (power / "power.tcl").read_text())[1])
    cells = read_cells(libraries, {row[1] for row in rows})
    volts = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", Path(libraries[0]).read_text())[1])

    # HARDENED BLOCKS
    # A block's abstract carries no power, and sign-off adds each copy's own run to it.
    blocks = {cell: float(mw) / 1e3 for cell, mw in (entry.split("=") for entry in args.block)}
    abstract = {name for name, cell in cells.items() if cell.macro and not any(entry["power"] for entry in cell.pins.values())}
    copies = [row for row in rows if row[1] in abstract - set(blocks)]
    report = args.out / "report.json"
    if copies and report.exists():
        stated = json.loads(report.read_text())["checks"]["power"]["figures"]["power_mw"]["value"] / 1e3
        added = stated - sum(row[5] for row in rows if row[1] not in blocks)
        added -= sum(blocks[row[1]] for row in rows if row[1] in blocks)
        for cell in {row[1] for row in copies}:
            blocks[cell] = added / len(copies)

    # Enables reach a macro's pins over separate buffers, so a net is traced back to the
    # net before any chain of plain buffers.
    cell_of = {row[0]: row[1] for row in rows}
    drivers = {}
    for instance, pins in netlist.items():
        cell = cells.get(cell_of.get(instance))
        for pin, net in pins.items():
            if cell is not None and pin in cell.pins and cell.pins[pin]["direction"] == "output":
                drivers[net] = (instance, cell, pin)

    def source(net):
        for _ in range(50):
            if net not in drivers:
                break
            instance, cell, pin = drivers[net]
            through = cell.pins[pin]["function"]
            if through not in cell.pins or instance not in netlist or through not in netlist[instance]:
                break
            net = netlist[instance][through]
        return net

    def pin_state(instance, pin):
        return activity.get(f"{instance.replace('/', '.')}.{pin}")

    def clock_pin_power(instance, cell, pin, tied):
        """[(literals, watts, share of cycles)] of each internal power table of a clock pin.

        The timer takes every pin as independent and counts a table without a condition in
        every cycle. Read as states, pins on one net are one variable and such a table holds
        only in the states that no condition covers.
        """
        state = pin_state(instance, pin)
        if state is None or state[0] == 0:
            return []
        nets = {pin: source(net) for pin, net in netlist.get(instance, {}).items()}
        variable_of = (lambda name: nets.get(name, name)) if tied else (lambda name: name)
        tables = []
        for power_group in cell.pins[pin]["power"]:
            rise = next(iter(power_group.all("rise_power")), None)
            fall = next(iter(power_group.all("fall_power")), None)
            energy = (table_value(rise, args.clock_slew_ns) + table_value(fall, args.clock_slew_ns)) * 1e-12
            when = power_group.attributes.get("when")
            if not when:
                tables.append((None, energy, None))
                continue
            node = parse_when(when)
            high = {}
            for name in pins_of(node):
                known = pin_state(instance, name)
                high[variable_of(name)] = known[1] if known else 0.5
            tables.append((literals(node), energy, probability(node, high, variable_of)))
        covered = sum(duty for _, _, duty in tables if duty is not None)
        result = []
        for conjunction, energy, duty in tables:
            if duty is None:
                duty = max(0.0, 1 - covered) if tied else 1.0
            result.append((conjunction or {}, energy * duty * state[0] / 2, duty * state[0] / 2 / frequency))
        return result

    def access(conjunction, prefix):
        if not conjunction or not conjunction.get(f"{prefix}MEN"):
            return "other"
        if conjunction.get(f"{prefix}WEN"):
            return "write"
        return "read" if conjunction.get(f"{prefix}REN") else "other"

    # SPLIT OF EVERY INSTANCE
    kinds = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(int)
    registers = defaultdict(Register)
    clock_pins = 0.0
    clock_pins_states = 0.0
    memories = []
    pending_flat = []
    for name, cell_name, internal, switching, leakage, total in rows:
        cell = cells.get(cell_name)
        unit = unit_of(name)
        parts = {}
        if cell_name in blocks:
            parts["partitions"] = blocks[cell_name]
            unit = name
        elif cell is not None and cell.macro:
            split = {"read": 0.0, "write": 0.0}
            counts = {"read": 0.0, "write": 0.0}
            liberty = {"read": 0.0, "write": 0.0}
            for pin, entry in cell.pins.items():
                if not entry["clock"]:
                    continue
                prefix = pin[:-3] if pin.endswith("CLK") else pin
                for (conjunction, watts, _), (_, tied_watts, share) in zip(
                        clock_pin_power(name, cell, pin, False), clock_pin_power(name, cell, pin, True)):
                    kind = access(conjunction, prefix)
                    if kind != "other":
                        split[kind] += watts
                        counts[kind] += share
                        liberty[kind] += tied_watts
            parts["SRAM reads"] = split["read"]
            parts["SRAM writes"] = split["write"]
            parts["SRAM other"] = total - split["read"] - split["write"]
            if unit == "u_queue" or unit is None:
                unit = name.rsplit("/", 1)[0]
            memories.append((name, cell_name, total, split, counts, liberty))
        else:
            group = groups.get(name)
            if group is None:
                if cell is not None and cell.sequential:
                    group = "sequential"
                elif CLOCK_NAMES.match(name) or "lgcp" in cell_name:
                    group = "clock"
            kind = {"sequential": "registers", "clock": "clock tree"}.get(group, "combinational")
            parts[kind] = internal + switching
            parts["leakage"] = leakage
            if kind == "registers" and cell is not None:
                clock = sum(watts for pin, entry in cell.pins.items() if entry["clock"]
                            for _, watts, _ in clock_pin_power(name, cell, pin, False))
                clock_states = sum(watts for pin, entry in cell.pins.items() if entry["clock"]
                                   for _, watts, _ in clock_pin_power(name, cell, pin, True))
                clock_pins += clock
                clock_pins_states += clock_states
                q_pin = next((pin for pin, entry in cell.pins.items() if entry["direction"] == "output"), None)
                toggles = (pin_state(name, q_pin) or (0, 0))[0] / frequency if q_pin else 0.0
                clock_inputs = [pin for pin, entry in cell.pins.items() if entry["clock"]]
                clocked = max(((pin_state(name, pin) or (0, 0))[0] / 2 / frequency for pin in clock_inputs), default=0.0)
                load = sum(cell.pins[pin]["load"] for pin in clock_inputs) * volts ** 2 * clocked * frequency * 1e-12
                flop = Register()
                flop.flops, flop.clock, flop.clock_states, flop.load = 1, clock, clock_states, load
                flop.total, flop.toggles, flop.clocked = total, toggles, clocked
                flop.enable = "$_DFFE" in name or "$_SDFFE" in name
                registers[register_of(name)].add(flop)
            if unit is None:
                if kind == "clock tree":
                    role = "clock tree"
                elif kind == "registers":
                    role = "own registers"
                else:
                    role = next((label for label, pattern in ROLES if pattern.match(name)), "synthesized logic")
                    pending_flat.append((name, role, total))
                unit = "(flat) " + role
        for kind, watts in parts.items():
            kinds[kind] += watts
            units[unit][kind] += watts
        unit_cells[unit] += 1

    # FLAT CELLS BY THE UNITS THEY SERVE
    # A flat buffer or gate is put with the unit whose nets or instances it meets most.
    on_net = defaultdict(list)
    for instance, pins in netlist.items():
        for net in pins.values():
            on_net[net].append(instance)
    served = defaultdict(lambda: defaultdict(float))
    known = {}
    for _ in range(4):
        for name, role, watts in pending_flat:
            if name in known:
                continue
            votes = defaultdict(int)
            for net in netlist.get(name, {}).values():
                if "/" in net:
                    votes[net.split("/", 1)[0]] += 2
                for other in on_net.get(net, []):
                    if other != name and (unit_of(other) or known.get(other)):
                        votes[unit_of(other) or known[other]] += 1
            if votes:
                known[name] = max(votes, key=votes.get)
    for name, role, watts in pending_flat:
        served[role][known.get(name, "(none)")] += watts

    # OUTPUT
    total = sum(kinds.values())

    def pj(watts):
        return f"{watts * period * 1e3:.2f}"

    def row(label, watts, *more):
        return (label, pj(watts), f"{watts * 1e3:.3f}", f"{100 * watts / total:.1f}", *more)

    def table(headers, lines):
        widths = [max(len(str(item)) for item in column) for column in zip(headers, *lines)]
        print("| " + " | ".join(str(head).ljust(width) for head, width in zip(headers, widths)) + " |")
        print("|" + "|".join("-" * (width + 2) for width in widths) + "|")
        for line in lines:
            print("| " + " | ".join(str(item).rjust(width) if index else str(item).ljust(width)
                                    for index, (item, width) in enumerate(zip(line, widths))) + " |")
        print()

    print(f"{args.out}: {total * 1e3:.3f} mW, {pj(total)} pJ per clock of {period:.4g} ns\n")

    print("By kind\n")
    lines = []
    for kind in KINDS:
        if kinds.get(kind):
            lines.append(row(kind, kinds[kind]))
        if kind == "registers" and clock_pins:
            lines.append(row("  of which clock pins", clock_pins))
    lines.append(row("total", total))
    table(["kind", "pJ/clk", "mW", "%"], lines)

    print("By unit\n")
    lines = [row(unit, sum(units[unit].values()), unit_cells[unit], max(units[unit], key=units[unit].get))
             for unit in sorted(units, key=lambda unit: -sum(units[unit].values()))]
    table(["unit", "pJ/clk", "mW", "%", "cells", "largest kind"], lines)

    print("Largest contributors besides the SRAMs and partitions\n")
    pairs = sorted(((unit, kind, watts) for unit, by_kind in units.items() for kind, watts in by_kind.items()
                    if not kind.startswith("SRAM") and kind != "partitions"), key=lambda item: -item[2])
    table(["unit", "kind", "pJ/clk", "mW", "%"], [(unit, *row(kind, watts)) for unit, kind, watts in pairs[:10]])

    if served:
        print("Flat cells by the unit that their nets lead to (pJ/clk)\n")
        lines = []
        for role, by_unit in served.items():
            ranked = sorted(by_unit.items(), key=lambda item: -item[1])
            lines.append((role, pj(sum(by_unit.values())), ", ".join(f"{unit} {pj(watts)}" for unit, watts in ranked[:5])))
        table(["role", "pJ/clk", "largest units"], lines)

    if memories:
        print("SRAM accesses per clock, from the enables' static probability and the clock's rate\n")
        lines = [(name, f"{counts['read']:.3f}", f"{counts['write']:.3f}", pj(split["read"]), pj(split["write"]),
                  pj(liberty["read"]), pj(liberty["write"]), pj(watts))
                 for name, cell_name, watts, split, counts, liberty in memories]
        table(["macro", "reads/clk", "writes/clk", "read pJ", "write pJ", "read pJ as states", "write pJ as states",
               "macro pJ/clk"], lines)
        gap = sum(m[5]["read"] + m[5]["write"] - m[3]["read"] - m[3]["write"] for m in memories)
        print("Read and write pJ are the timer's: it takes every enable pin as independent, so that MEN and WEN")
        print("on one net count as P(MEN) * P(WEN). As states, with pins on one net taken as one, the accesses")
        print(f"differ by {pj(gap)} pJ/clk ({gap * 1e3:+.3f} mW) from the timer's figure.\n")

    print(f"Registers by RTL name. Clock pins from the flop's Liberty at {args.clock_slew_ns} ns slew (timer: a table")
    print("without a condition counts in every cycle; states: only where no condition holds). Clock load: the")
    print("clock pins' capacitance charged by the tree. Clocked: clock edges per clock. Q: output changes per clock.\n")
    headers = ["register", "flops", "enable", "clock pins pJ (timer)", "clock pins pJ (states)", "clock load pJ",
               "total pJ", "clocked", "Q"]

    def register_line(name, register):
        return (name, register.flops, "yes" if register.enable else "", pj(register.clock), pj(register.clock_states),
                pj(register.load), pj(register.total), f"{register.clocked / register.flops:.2f}",
                f"{register.toggles / register.flops:.4f}")

    ranked = sorted(registers.items(), key=lambda item: -item[1].clock)
    table(headers, [register_line(*item) for item in ranked[:args.registers or None]])
    print(f"All flops: clock pins {pj(clock_pins)} pJ/clk by the timer, {pj(clock_pins_states)} pJ/clk as states.\n")

    rare = [item for item in ranked if item[1].clocked / item[1].flops > 0.99 and item[1].toggles / item[1].flops < args.rare]
    if rare:
        print(f"Registers clocked in every cycle whose outputs change in fewer than {args.rare} of the clocks\n")

        def summed(label, items):
            whole = Register()
            for _, register in items:
                whole.add(register)
            line = register_line(label, whole)
            return (*line[:2], "", *line[3:7], "", "")

        small = [item for item in rare if item[1].flops < 8]
        lines = [register_line(*item) for item in rare if item[1].flops >= 8]
        if small:
            lines.append(summed(f"{len(small)} registers of under 8 flops", small))
        table(headers, lines + [summed("all of these", rare)])


if __name__ == "__main__":
    sys.exit(main())
