import argparse
import fnmatch
import os
import re
import sys

import odb

# TARGETS
TARGETS = {
    "ttd_channel": {
        "utilization_pct": 52.0,
        "orientations": {"R0", "MX"},
        "top_layer": "Metal5",
        "supply_pin_layer": "Metal5",
        "chains": {"clk": 4},
    },
    "iguazu_ttd": {
        "utilization_pct": 50.0,
        "orientations": {"R0"},
        "top_layer": "TopMetal1",
        "supply_pin_layer": "TopMetal1",
        "chains": {"clk": 4, "ring_clk": 1},
        "channel_um": 30.0,
    },
}
UTILIZATION_TOLERANCE_PCT = 5.0
# Names the resizer and the clock tree builder give the cells they add.
FLOW_ADDED = r"((input|output|place|fanout|wire|rebuffer|split|clone|hold|max_length|delay|clkload|load_slew)\d+|clkbuf_.*|macro_clock_.*)$"
MAX_CHAIN_LENGTH = 900
FORBIDDEN_LAYERS = {"TopMetal2"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlap(a, b):
    """Area shared by two boxes given as (x0, y0, x1, y1)."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def is_logic_cell(master):
    return not master.isBlock() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")


# UTILIZATION
def check_utilization(block, target, report):
    # Placement blockages keep routing channels free of logic but stay part of
    # the core, so the free area is the rows' area whatever blocks them.
    free = 0
    for row in block.getRows():
        row_box = box(row.getBBox())
        free += (row_box[2] - row_box[0]) * (row_box[3] - row_box[1])
    logic = added = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_logic_cell(master) or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = master.getWidth() * master.getHeight()
        if re.fullmatch(FLOW_ADDED, inst.getName().rpartition("/")[2]):
            added += area
        else:
            logic += area
    percent = 100.0 * logic / free if free else 0.0
    total = 100.0 * (logic + added) / free if free else 0.0
    report.check(
        "utilization",
        abs(percent - target) <= UTILIZATION_TOLERANCE_PCT,
        f"{percent:.1f}% of {free / block.getDbUnitsPerMicron() ** 2:.0f} um2 free (core less macros and halos) by the synthesized "
        f"logic, target {target:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} points; {total:.1f}% with the buffers and tree the flow added",
    )


# MACROS AND KEEP-OUTS
def check_macros(block, targets, halo, report):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.check("macros", bool(macros), f"{len(macros)} macros and hardened blocks")
    for inst in macros:
        orientation = inst.getOrient()
        x, y = inst.getLocation()
        report.check(
            f"orientation {inst.getName()}",
            orientation in targets["orientations"],
            f"{orientation} at ({microns(block, x):.2f}, {microns(block, y):.2f}), allowed {sorted(targets['orientations'])}",
        )
    keepouts = []
    for inst in macros:
        outline = box(inst.getBBox())
        keepouts.append((inst.getName(), (outline[0] - halo[0], outline[1] - halo[1], outline[2] + halo[0], outline[3] + halo[1])))
    rows_inside = [row.getName() for row in block.getRows() for name, keepout in keepouts if overlap(box(row.getBBox()), keepout)]
    report.check("halo rows", not rows_inside, f"{len(rows_inside)} rows enter a macro halo of {microns(block, halo[0]):g} um")
    cells_inside = [
        inst.getName()
        for inst in block.getInsts()
        if is_logic_cell(inst.getMaster()) and inst.isPlaced()
        for name, keepout in keepouts
        if overlap(box(inst.getBBox()), keepout)
    ]
    report.check("halo cells", not cells_inside, f"{len(cells_inside)} cells inside a macro halo {cells_inside[:5]}")
    return macros


def partitions_by_index(macros):
    found = {}
    for inst in macros:
        match = re.search(r"channel\D*(\d+)", inst.getName())
        if inst.getMaster().getName() == "ttd_channel" and match:
            found[int(match.group(1))] = inst
    return found


def partition_corridor_um():
    """Height of the corridor that the partitions leave the top along their north edge (flow/common/outline.mk)."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common", "outline.mk")
    for line in open(path):
        match = re.match(r"export\s+PARTITION_CORRIDOR\s*=\s*([\d.]+)\s*$", line)
        if match:
            return float(match.group(1))
    raise SystemExit(f"FAIL {path}: no PARTITION_CORRIDOR")


def check_channels(block, partitions, limit, report):
    """Channels between partitions stay narrow and hold none of the top's rows or cells, and no wire
    below the partitions' corridor, where the top's nets cross the channels and drop into the corridor."""
    ordered = [partitions[index] for index in sorted(partitions)]
    for west, east in zip(ordered, ordered[1:]):
        west_box, east_box = box(west.getBBox()), box(east.getBBox())
        gap = microns(block, east_box[0] - west_box[2])
        report.check(f"channel {west.getName()} to {east.getName()}", 0 <= gap <= limit, f"{gap:.2f} um wide, at most {limit:g}")
        channel = (west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3]))
        rows = [row.getName() for row in block.getRows() if overlap(box(row.getBBox()), channel)]
        cells = [inst.getName() for inst in block.getInsts() if is_logic_cell(inst.getMaster()) and overlap(box(inst.getBBox()), channel)]
        corridor = round(partition_corridor_um() * block.getDbUnitsPerMicron())
        wires = signal_wires_inside(block, (channel[0], channel[1], channel[2], channel[3] - corridor))
        report.check(f"channel keep-out {west.getName()} to {east.getName()}", not rows and not cells and not wires,
                     f"{len(rows)} rows, {len(cells)} cells, {wires} signal wire segments below the corridor")


def signal_wires_inside(block, area):
    return sum(1 for layer, shape in signal_wire_shapes(block) if overlap(shape, area))


_signal_shapes = {}


def signal_wire_shapes(block):
    """(layer name, box) of every wire segment of the block's signal nets, read once a block."""
    if block.getId() not in _signal_shapes:
        shapes = []
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            shapes.extend(wire_shapes(net))
        _signal_shapes[block.getId()] = shapes
    return _signal_shapes[block.getId()]


def wire_shapes(net):
    """(layer name, box) of every wire segment of a net's routing, vias left out.

    The Python binding has no dbWireShapeItr, so the wire is read path by
    path; with it, the check stopped on the first routed top (run R09)."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            shapes.append((segment.layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


# PINS
def edge_of(block, bterm):
    die = block.getDieArea()
    edges = set()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            if shape.yMin() == die.yMin():
                edges.add("south")
            if shape.yMax() == die.yMax():
                edges.add("north")
            if shape.xMin() == die.xMin():
                edges.add("west")
            if shape.xMax() == die.xMax():
                edges.add("east")
    return edges


def pin_centre_x(bterm):
    boxes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    return (boxes[0].xMin() + boxes[0].xMax()) // 2 if boxes else None


def expected_edge(level, name, partitions, block):
    """The edge a port belongs on, and the x range along it where one is set."""
    if level == "ttd_channel":
        if fnmatch.fnmatch(name, "ch_in_*") or name == "scan_en" or fnmatch.fnmatch(name, "scan_in*") or fnmatch.fnmatch(name, "scan_out*"):
            return "south", None
        return "north", None
    match = re.fullmatch(r"ch(\d)_in_.*", name)
    if match:
        outline = box(partitions[int(match.group(1))].getBBox())
        return "south", (outline[0], outline[2])
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    if match and int(match.group(1)) < 16:
        outline = box(partitions[int(match.group(1)) // 4].getBBox())
        return "south", (outline[0], outline[2])
    if name in ("clk", "rst_n"):
        die = block.getDieArea()
        return "north", (die.xMin() + die.dx() // 3, die.xMax() - die.dx() // 3)
    if name.startswith("beam_out_"):
        return "north", None
    if name.startswith("thru_out"):
        return "east", None
    return "west", None


def check_pins(block, level, partitions, top_layer, report):
    wrong = []
    high = []
    layer_order = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, span = expected_edge(level, name, partitions, block)
        edges = edge_of(block, bterm)
        x = pin_centre_x(bterm)
        if edge not in edges or (span and x is not None and not span[0] <= x <= span[1]):
            wrong.append(f"{name} on {sorted(edges) or 'no edge'}, wanted {edge}")
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if layer_order.index(shape.getTechLayer().getName()) > layer_order.index(top_layer):
                    high.append(name)
    report.check("pin sides", not wrong, f"{len(wrong)} ports off their edge {wrong[:5]}")
    report.check("pin layers", not high, f"{len(high)} ports above {top_layer}")


# SUPPLY AND ROUTING LAYERS
def check_layers(block, targets, report):
    setting = os.environ.get("MAX_ROUTING_LAYER", "")
    report.check("routing layer setting", setting == targets["top_layer"], f"MAX_ROUTING_LAYER is {setting or 'unset'}, target {targets['top_layer']}")
    layer_order = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    above = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        above += sum(1 for layer, _ in wire_shapes(net) if layer_order.index(layer) > layer_order.index(targets["top_layer"]))
    report.check("signal wires", above == 0, f"{above} signal wire segments above {targets['top_layer']}")
    pin_layers, forbidden = set(), 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                pin_layers |= {shape.getTechLayer().getName() for shape in bpin.getBoxes()}
        for swire in net.getSWires():
            forbidden += sum(1 for shape in swire.getWires() if not shape.isVia() and shape.getTechLayer().getName() in FORBIDDEN_LAYERS)
    report.check("supply pins", pin_layers == {targets["supply_pin_layer"]}, f"on {sorted(pin_layers)}, target {targets['supply_pin_layer']}")
    report.check("reserved layers", forbidden == 0, f"{forbidden} supply shapes on {sorted(FORBIDDEN_LAYERS)}")


# SCAN CHAINS
def clock_root(iterm):
    """The port at the root of the clock that reaches a pin, through buffers and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inputs = [other for other in drivers[0].getInst().getITerms() if other.isInputSignal() and other.getNet() is not None]
        clock_inputs = [other for other in inputs if other.getMTerm().getName() in ("CLK", "A")]
        net = (clock_inputs or inputs)[0].getNet() if inputs else None
    return None


def first_stage(inst, root):
    """Whether a flop samples another domain or a constant, as a synchronizer's first stage does."""
    data = inst.findITerm("D")
    net = data.getNet() if data else None
    if net is None:
        return False
    for other in net.getITerms():
        if not other.isOutputSignal():
            continue
        driver = other.getInst()
        if driver.getMaster().getName() in ("sg13g2_tiehi", "sg13g2_tielo"):
            return True
        clock = driver.findITerm("CLK")
        if clock is not None and clock_root(clock) not in (None, root):
            return True
    return False


# Hold repair puts delay cells on scan paths of a routed layout.
def is_buffer(inst):
    return re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", inst.getMaster().getName()) is not None


def scan_loads(net):
    """The scan inputs and scan ports that a net reaches, through the buffers that the flow added."""
    found, ports, nets, seen = [], [], [net], set()
    while nets:
        current = nets.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                found.append(iterm)
            elif is_buffer(iterm.getInst()):
                nets += [other.getNet() for other in iterm.getInst().getITerms() if other.isOutputSignal()]
    return found, ports


def trace_chain(block, bit):
    port = block.findBTerm(f"scan_in[{bit}]")
    net = port.getNet() if port else None
    flops = []
    seen = set()
    while net is not None:
        loads, ports = scan_loads(net)
        if ports and flops:
            return flops, ports[0]
        if len(loads) != 1 or loads[0].getInst().getId() in seen:
            return flops, None
        inst = loads[0].getInst()
        seen.add(inst.getId())
        flops.append(inst)
        output = inst.findITerm("Q")
        net = output.getNet() if output else None
    return flops, None


def buffered_net(net, downstream):
    """The nets that a signal reaches through the flow's buffers, forward or back from net."""
    nets, seen = [net], []
    while nets:
        current = nets.pop()
        if current is None or current.getId() in [other.getId() for other in seen]:
            continue
        seen.append(current)
        for iterm in current.getITerms():
            if is_buffer(iterm.getInst()) and (iterm.isInputSignal() if downstream else iterm.isOutputSignal()):
                nets += [other.getNet() for other in iterm.getInst().getITerms() if (other.isOutputSignal() if downstream else other.isInputSignal())]
    return seen


def check_partition_scan(block, partitions, report):
    """Bits 4K+i of the top's scan ports are chain i of partition K."""
    wrong = []
    for bit in range(16):
        inst = partitions.get(bit // 4)
        for direction, downstream in (("in", True), ("out", False)):
            port = block.findBTerm(f"scan_{direction}[{bit}]")
            pin = inst.findITerm(f"scan_{direction}[{bit % 4}]") if inst else None
            reached = [net.getId() for net in buffered_net(port.getNet(), downstream)] if port else []
            if pin is None or pin.getNet() is None or pin.getNet().getId() not in reached:
                wrong.append(f"scan_{direction}[{bit}]")
    report.check("partition scan ports", not wrong, f"{len(wrong)} of 32 partition scan ports miss their partition pin {wrong[:4]}")


def check_scan(block, targets, pre_scan, report):
    bits = sorted(int(re.search(r"\d+", bterm.getName()).group()) for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName()))
    chains = {bit: trace_chain(block, bit) for bit in bits}
    stitched = {bit: chain for bit, chain in chains.items() if chain[0]}
    if not stitched:
        report.check("scan chains", pre_scan, "chains are not stitched yet" + (" (pre-scan stage)" if pre_scan else ""))
        return
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None]
    counted = {}
    chained = 0
    for bit, (flops, end) in sorted(stitched.items()):
        roots = {clock_root(inst.findITerm("CLK")) for inst in flops}
        root = next(iter(roots))
        counted[root] = counted.get(root, 0) + 1
        chained += len(flops)
        report.check(f"scan chain {bit}", end is not None and len(roots) == 1 and len(flops) <= MAX_CHAIN_LENGTH,
                     f"{len(flops)} flops on {sorted(map(str, roots))} to {end or 'no scan output'}, at most {MAX_CHAIN_LENGTH}")
        report.check(f"scan chain {bit} end", not first_stage(flops[-1], root), f"ends on {flops[-1].getName()}")
    report.check("scan chain count", counted == targets["chains"], f"{counted}, target {targets['chains']}")
    report.check("scan coverage", chained == len(scan_flops), f"{chained} of {len(scan_flops)} scan flops on a chain")
    setting = int(os.environ.get("SCAN_MAX_LENGTH", "0"))
    report.check("scan length setting", 0 < setting <= MAX_CHAIN_LENGTH, f"SCAN_MAX_LENGTH is {setting}, at most {MAX_CHAIN_LENGTH}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed database and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", nargs="?", choices=sorted(TARGETS), default=os.environ.get("DESIGN_NAME"))
    parser.add_argument("database", nargs="?", default=os.environ.get("CHECK_DATABASE") or os.path.join(os.environ.get("RESULTS_DIR", "."), "3_place.odb"))
    parser.add_argument("--pre-scan", action="store_true", default=os.environ.get("CHECK_PRE_SCAN") == "1",
                        help="the database is from before scan stitching")
    args = parser.parse_args()
    print(f"Checking {args.database}")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    targets = TARGETS[args.level]
    report = Report()

    halo_um = [float(value) for value in os.environ.get("MACRO_PLACE_HALO", "0 0").split()]
    halo = [int(value * block.getDbUnitsPerMicron()) for value in halo_um]
    report.check("halo setting", min(halo_um) > 0, f"MACRO_PLACE_HALO is {halo_um} um")

    check_utilization(block, targets["utilization_pct"], report)
    macros = check_macros(block, targets, halo, report)
    partitions = partitions_by_index(macros)
    if args.level == "iguazu_ttd":
        report.check("partitions", sorted(partitions) == [0, 1, 2, 3], f"found {sorted(partitions)}")
        check_channels(block, partitions, targets["channel_um"], report)
    check_pins(block, args.level, partitions, targets["top_layer"], report)
    check_layers(block, targets, report)
    check_scan(block, targets, args.pre_scan, report)
    if args.level == "iguazu_ttd":
        check_partition_scan(block, partitions, report)

    print(f"floorplan check of {args.level}: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
