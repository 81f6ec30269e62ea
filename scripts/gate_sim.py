import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = {
    "ttd_channel": {"chains": 4, "testbench": "ttd_channel_gate_tb"},
    "iguazu_ttd": {"chains": 21, "testbench": "iguazu_ttd_gate_tb"},
}
PARTITION = "ttd_channel"
SRAM_MODELS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
SRAM_CORE_MODEL = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+|inv)_\d+$")
# Flop outputs switch this long after the clock edge (ns), so that a flop behind
# a shallower branch of a zero-delay clock tree can't pass a new value to one
# behind a deeper branch within the same edge.
CLOCK_TO_Q_NS = 0.1
SIM_TIMEOUT_S = 1800


class CheckError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, bits or None)
        self.buses = {}        # name -> bit indices, most significant first
        self.instances = []    # (cell, name, {pin: [net, ...]}, text span)
        self.assigns = []      # (lhs, rhs)
        self.declared = set()  # nets and ports


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_nets(text, module):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = re.findall(r"\\\S+|[^,\s{}]+", text[1:-1])
    else:
        parts = [text]
    nets = []
    for part in parts:
        name = unescape(part)
        if name in module.buses:
            nets += [f"{name}[{bit}]" for bit in module.buses[name]]
        else:
            nets.append(name)
    return nets


STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])+;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")


def parse_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " * len(match.group()), text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        body_start = match.start(3)
        for statement in STATEMENT.finditer(match.group(3)):
            words = statement.group().strip().rstrip(";").strip()
            start = body_start + statement.start()
            end = body_start + statement.end()
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", words, re.S)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                bits = None
                if msb is not None:
                    step = -1 if int(msb) >= int(lsb) else 1
                    bits = list(range(int(msb), int(lsb) + step, step))
                for name in re.findall(r"\\\S+|[^,\s]+", names):
                    name = unescape(name)
                    module.declared.add(name)
                    if bits is not None:
                        module.buses[name] = bits
                    if kind != "wire":
                        module.ports[name] = (kind, bits)
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", words, re.S)
            if assign:
                left = split_nets(assign.group(1), module)
                right = split_nets(assign.group(2), module)
                if len(left) != len(right):
                    raise CheckError(f"{path}: unparsed assignment '{words[:80]}'")
                module.assigns += list(zip(left, right))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", words, re.S)
            if not instance:
                raise CheckError(f"{path}: unparsed statement '{words[:80]}'")
            cell, name, connections = instance.groups()
            pins = {pin: split_nets(nets, module) for pin, nets in PIN.findall(connections)}
            module.instances.append((cell, unescape(name), pins, (start, end)))
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules, text


def cell_pins(paths):
    """Pin directions of every cell model in the given Verilog files."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b(?:\s*\[[^\]]*\])?\s*([^;]*);", match.group(3)):
                for name in re.findall(r"\w+", names):
                    pins[name] = direction
            cells[match.group(1)] = pins
    return cells


class Connectivity:
    """Loads of each net of one module, with the nets that assignments join."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.pin_nets = {}
        for index, (cell, name, pins, _) in enumerate(module.instances):
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    self.pin_nets[(index, key)] = self.find(net)
                    self.loads.setdefault(self.find(net), []).append((index, key))
        self.outputs = {}
        for port, (direction, bits) in module.ports.items():
            if direction != "output":
                continue
            for name in ([port] if bits is None else [f"{port}[{bit}]" for bit in bits]):
                self.outputs.setdefault(self.find(name), []).append(name)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


# SCAN CHAINS
class Tracer:
    """Follows each chain from its scan input through SCD and Q to a scan output."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.nets = {name: Connectivity(module) for name, module in modules.items()}
        self.partition_chains = {}

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        if cell in self.modules:
            return self.modules[cell].ports.get(base, ("input", None))[0]
        return self.cells.get(cell, {}).get(base, "input")

    def scan_loads(self, module_name, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        module = self.modules[module_name]
        nets = self.nets[module_name]
        found, pending, seen = [], [(nets.find(net), False)], set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in nets.outputs.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, None, inverted))
            for index, pin in nets.loads.get(current, []):
                cell, name, pins, _ = module.instances[index]
                if self.direction(cell, pin) != "input":
                    continue
                if pin == "SCD":
                    found.append(("flop", name, index, inverted))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", name, (index, pin), inverted))
                elif BUFFER.match(cell):
                    output = "Y" if "_inv_" in cell else "X"
                    if (index, output) in nets.pin_nets:
                        pending.append((nets.pin_nets[(index, output)], inverted ^ ("_inv_" in cell)))
        return found

    def trace(self, module_name, port):
        """Flops of the chain from input port to its scan output, in shift order."""
        module = self.modules[module_name]
        nets = self.nets[module_name]
        net, flops, inverted, seen = port, [], False, set()
        while True:
            loads = self.scan_loads(module_name, net)
            where = f"{module_name} after {flops[-1] if flops else port}"
            if not loads:
                raise CheckError(f"chain from {port} is cut: nothing scans from {where}")
            if len(loads) > 1:
                raise CheckError(f"chain from {port} forks {where} into {[load[1] for load in loads[:4]]}")
            kind, name, detail, flip = loads[0]
            inverted ^= flip
            if kind == "port":
                if not flops:
                    raise CheckError(f"chain from {port} holds no flop")
                return flops, inverted, name
            if kind == "flop":
                if detail in seen:
                    raise CheckError(f"chain from {port} loops at {name}")
                seen.add(detail)
                flops.append(name)
                net = nets.pin_nets.get((detail, "Q"))
                if net is None:
                    raise CheckError(f"chain from {port} is cut at {name}: Q is not connected")
                continue
            index, pin = detail
            cell = module.instances[index][0]
            inner, inner_inverted, inner_end = self.partition_trace(cell, pin)
            flops += [f"{name}/{flop}" for flop in inner]
            inverted ^= inner_inverted
            net = nets.pin_nets.get((index, inner_end))
            if net is None:
                raise CheckError(f"{name}.{inner_end} is not connected")

    def partition_trace(self, cell, pin):
        if (cell, pin) not in self.partition_chains:
            self.partition_chains[(cell, pin)] = self.trace(cell, pin)
        return self.partition_chains[(cell, pin)]


def trace_chains(modules, cells, level, chains):
    tracer = Tracer(modules, cells)
    result = []
    for bit in range(chains):
        flops, inverted, end = tracer.trace(level, f"scan_in[{bit}]")
        if end != f"scan_out[{bit}]":
            raise CheckError(f"chain from scan_in[{bit}] ends at {end}")
        result.append((flops, inverted))
    return result


def count_scan_flops(modules, level):
    module = modules[level]
    total = 0
    for cell, _, pins, _ in module.instances:
        if cell in modules:
            total += count_scan_flops(modules, cell)
        elif "SCD" in pins:
            total += 1
    return total


# RUN-TIME COPIES
def kit_paths():
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    paths = {
        "cells": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "primitives": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram_core": kit / "sg13g2_sram" / "verilog" / SRAM_CORE_MODEL,
    }
    for macro in SRAM_MODELS:
        paths[macro] = kit / "sg13g2_sram" / "verilog" / f"{macro}.v"
    for path in paths.values():
        if not path.is_file():
            raise CheckError(f"missing kit model {path}")
    return paths


def write_cell_models(source, target):
    """Kit cell models with a clock-to-output delay on every flop."""
    text = source.read_text()
    # Icarus rejects ifnone on edge-sensitive paths, and the paths carry no delay.
    text = re.sub(r"\bifnone\s*\([^;]*;", "", text)
    text, count = re.subn(r"^(\s*)(ihp_dff\w*)\s*\(", rf"\1\2 #({CLOCK_TO_Q_NS}) (", text, flags=re.M)
    if count == 0:
        raise CheckError(f"no flop primitive found in {source}")
    target.write_text(text)


def write_netlist_copy(netlist, drop, changes, target):
    """A netlist file with some instances dropped and some pins reconnected."""
    text = netlist["text"]
    edits = []
    for module in netlist["modules"]:
        for index, (cell, name, pins, span) in enumerate(module.instances):
            if index in drop.get(module.name, ()):
                edits.append((span[0], span[1], ""))
                continue
            statement = text[span[0]:span[1]]
            edited = False
            # Verilog keeps instances and nets in one name space, which some
            # flow steps ignore. The instance is renamed in the copy.
            if name in module.declared:
                statement = re.sub(r"^(\s*\S+\s+)(\\\S+\s|\S+)", lambda match: match.group(1) + f"\\{name}__instance ", statement, count=1)
                print(f"Renamed instance {name} of {module.name} in the copy, since a net has its name")
                edited = True
            if index in changes.get(module.name, {}):
                edited = True
                for pin, value in changes[module.name][index].items():
                    statement, count = re.subn(rf"\.{pin}\s*\((?:\\\S+\s|[^()\\])*\)", f".{pin}({value})", statement)
                    if count != 1:
                        raise CheckError(f"pin {pin} of {name} not found")
            if edited:
                edits.append((span[0], span[1], statement))
    pieces, last = [], 0
    for start, end, replacement in sorted(edits):
        pieces += [text[last:start], replacement]
        last = end
    pieces.append(text[last:])
    target.write_text("".join(pieces))


def unmodelled(modules, cells):
    """Instances of cells without a Verilog model: allowed only with no signal connected."""
    drop = {}
    for module in modules.values():
        for index, (cell, name, pins, _) in enumerate(module.instances):
            if cell in cells or cell in modules or cell in SRAM_MODELS:
                continue
            if any(pins.values()):
                raise CheckError(f"{name} is a {cell}, which has no Verilog model but is connected")
            drop.setdefault(module.name, set()).add(index)
    return drop


# SIMULATION
def simulate(out, level, sources, plusargs):
    testbench = LEVELS[level]["testbench"]
    program = out / "sim.vvp"
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", testbench, "-o", str(program)]
    command += [str(ROOT / "tb" / "gate" / "ttd_scan_shifter.sv"), str(ROOT / "tb" / "gate" / f"{testbench}.sv")]
    command += [str(source) for source in sources]
    started = time.time()
    with compile_log.open("w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"iverilog failed ({status}), see {compile_log}")
    compiled = time.time()
    sim_log = out / "sim.log"
    command = ["vvp", "-n", str(program)] + plusargs
    with sim_log.open("w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation timed out after {SIM_TIMEOUT_S} s, see {sim_log}")
    print(f"Compiled in {compiled - started:.0f} s, simulated in {time.time() - compiled:.0f} s")
    lines = sim_log.read_text().splitlines()
    if status != 0:
        raise CheckError(f"vvp failed ({status}), see {sim_log}")
    return lines


def prepare(args):
    """Kit models, cell pins, the modules by name and the netlist files that hold them."""
    paths = kit_paths()
    cells = cell_pins([paths["cells"]] + [paths[macro] for macro in SRAM_MODELS])
    files = [args.netlist]
    if args.level == "iguazu_ttd":
        if not args.partition:
            raise CheckError("the top needs the partition's netlist (--partition)")
        files.append(args.partition)
    modules, netlists = {}, []
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"missing netlist {path}")
        found, text = parse_netlist(path)
        netlists.append({"path": Path(path), "text": text, "modules": list(found.values())})
        modules.update(found)
    for name in {args.level, PARTITION}:
        if name not in modules:
            raise CheckError(f"no module {name} in {files}")
    return paths, cells, modules, netlists


def copy_name(netlist):
    """Both levels' final netlists are called 6_final.v, so copies are named by their modules."""
    return "_".join(module.name for module in netlist["modules"]) + ".v"


def write_sources(out, paths, netlists, drop):
    """Run-time copies of the cell models and netlists, in compile order."""
    (out / "models").mkdir(exist_ok=True)
    cell_copy = out / "models" / "sg13g2_stdcell.v"
    write_cell_models(paths["cells"], cell_copy)
    sources = [cell_copy, paths["primitives"], paths["sram_core"]] + [paths[macro] for macro in SRAM_MODELS]
    for netlist in netlists:
        copy = out / copy_name(netlist)
        write_netlist_copy(netlist, drop, {}, copy)
        for module in netlist["modules"]:
            for index in sorted(drop.get(module.name, ())):
                cell, name = module.instances[index][:2]
                print(f"Left out {name} ({cell}: no model, nothing connected)")
        sources.append(copy)
    return sources


def find_instance(modules, level, path):
    """Module and instance index of a flop named by its path from the level."""
    module = modules[level]
    head, _, rest = path.partition("/")
    for index, (cell, name, _, _) in enumerate(module.instances):
        if name == path:
            return module.name, index
        if rest and name == head and cell in modules:
            return find_instance(modules, cell, rest)
    raise CheckError(f"no instance {path} in {level}")


def plant(args, out, netlists, changes):
    """Writes the faulty netlists and reads them back, so that the whole check runs on them."""
    faulty = out / "faulty"
    faulty.mkdir(exist_ok=True)
    copies = {}
    for netlist in netlists:
        copy = faulty / copy_name(netlist)
        write_netlist_copy(netlist, {}, changes, copy)
        copies[str(netlist["path"])] = str(copy)
    args.netlist = copies[args.netlist]
    if args.partition:
        args.partition = copies[args.partition]
    return prepare(args)


# CHECKS
def scan_shift(args, out):
    paths, cells, modules, netlists = prepare(args)
    chains = LEVELS[args.level]["chains"]

    if args.fault:
        traced = trace_chains(modules, cells, args.level, chains)
        flops = traced[args.fault_chain][0]
        victim = flops[len(flops) // 2]
        module_name, index = find_instance(modules, args.level, victim)
        pin, value = {"scan-enable": ("SCE", "1'b0"), "chain-cut": ("SCD", "1'b0")}[args.fault]
        print(f"Planted fault: {pin} of {victim} (chain {args.fault_chain}, flop {len(flops) // 2 + 1} of {len(flops)}) tied to {value}")
        paths, cells, modules, netlists = plant(args, out, netlists, {module_name: {index: {pin: value}}})

    traced = trace_chains(modules, cells, args.level, chains)
    total = count_scan_flops(modules, args.level)
    chained = sum(len(flops) for flops, _ in traced)
    print(f"Traced {chains} chains in {args.netlist}: {chained} of {total} scan flops on them")
    for bit, (flops, inverted) in enumerate(traced):
        print(f"  chain {bit}: {len(flops)} flops{', inverting' if inverted else ''}, {flops[0]} to {flops[-1]}")

    sources = write_sources(out, paths, netlists, unmodelled(modules, cells))
    plusargs = ["+check=scan"]
    for bit, (flops, inverted) in enumerate(traced):
        plusargs += [f"+length{bit}={len(flops)}", f"+invert{bit}={int(inverted)}"]
    lines = simulate(out, args.level, sources, plusargs)

    results = {}
    for line in lines:
        match = re.match(r"CHAIN (\d+) length (\d+) shifted out after (-?\d+) mismatches (\d+) of (\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    failures = 0
    for bit, (flops, _) in enumerate(traced):
        if bit not in results:
            print(f"FAIL chain {bit}: no result in the simulation log")
            failures += 1
            continue
        length, lag, mismatches, compared = results[bit]
        passed = length == len(flops) and lag == length and mismatches == 0 and compared > 0
        failures += not passed
        after = f"after {lag} clocks" if lag >= 0 else "at no shift"
        print(f"{'PASS' if passed else 'FAIL'} chain {bit}: {len(flops)} flops, pattern out {after}, {mismatches} of {compared} bits wrong")
    if "SCAN DONE" not in lines:
        raise CheckError("the simulation did not finish")
    return failures


def four_state(args, out):
    paths, cells, modules, netlists = prepare(args)

    if args.fault_reset:
        changes = {}
        for name, module in modules.items():
            for index, (cell, instance, pins, _) in enumerate(module.instances):
                if "RESET_B" in pins and fnmatch.fnmatchcase(instance, args.fault_reset):
                    changes.setdefault(name, {})[index] = {"RESET_B": "1'b1"}
                    print(f"Planted fault: RESET_B of {instance} in {name} tied to 1'b1")
        if not changes:
            raise CheckError(f"no flop matches {args.fault_reset}")
        paths, cells, modules, netlists = plant(args, out, netlists, changes)

    sources = write_sources(out, paths, netlists, unmodelled(modules, cells))
    lines = simulate(out, args.level, sources, ["+check=reset"])
    for line in lines:
        if line.startswith(("UNKNOWN", "CONTROL", "NOTE", "FOUR-STATE")):
            print(line)
    summary = [line for line in lines if line.startswith("FOUR-STATE DONE")]
    if not summary:
        raise CheckError("the simulation did not finish")
    match = re.match(r"FOUR-STATE DONE samples (\d+) unknown (\d+)", summary[-1])
    if not match:
        raise CheckError(f"unparsed summary '{summary[-1]}'")
    samples, unknown = int(match.group(1)), int(match.group(2))
    start = [line for line in lines if re.match(r"NOTE \d+ of \d+ control output groups unknown before reset", line)]
    if not start or start[-1].split()[1] == "0":
        raise CheckError("the outputs were known before reset, so the run did not start unknown")
    return 1 if unknown or not samples else 0


def main():
    parser = argparse.ArgumentParser(description="Gate-level scan shift and four-state reset simulations in Icarus.")
    parser.add_argument("check", choices=["scan-shift", "four-state"])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist")
    parser.add_argument("--partition", help="netlist of ttd_channel, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=["scan-enable", "chain-cut"], help="plant a scan fault in a copy of the netlist")
    parser.add_argument("--fault-chain", type=int, default=1)
    parser.add_argument("--fault-reset", metavar="PATTERN", help="tie off the reset of the flops that match")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        failures = scan_shift(args, out) if args.check == "scan-shift" else four_state(args, out)
    except CheckError as error:
        print(f"FAIL {args.check} {args.level}: {error}")
        return 1
    print(f"{'PASS' if not failures else 'FAIL'} {args.check} {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
