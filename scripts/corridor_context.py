import argparse
import collections
import os
import re
import sys

import odb

PARTITION = "ttd_channel"
CELLS_PASSED = re.compile(r"^sg13g2_(buf|dlygate)")
DIODES = re.compile(r"^sg13g2_antenna")
IGNORED_PINS = ("SCD", "SCE", "RESET_B", "SET_B")  # scan and asynchronous pins say nothing of a bus

# Top nets over the corridor, by the names at the ends of their buffer trees
CLASSES = (
    ("through_bus", re.compile(r"^(thru_in|thru_out|thru_middle)|^u_thru_stage")),
    ("segment_data", re.compile(r"segment_(data|valid)|(^|/)seg_(data|valid)")),
    ("sample_outputs", re.compile(r"sample_data|smp_out")),
)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_database")
    parser.add_argument("partition_database")
    parser.add_argument("--corridor", type=float, required=True, help="corridor height, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--broken", choices=("plate",), help="write a context made worse on purpose")
    return parser.parse_args()


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"Error: missing input {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        sys.exit(f"Error: {path} holds no design")
    return chip.getBlock()


def routing(layer):
    return layer is not None and layer.getType() == "ROUTING"


def via_boxes(via, origin):
    x, y = origin
    for box in via.getBoxes():
        if routing(box.getTechLayer()):
            yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                yield from via_boxes(shape.getTechVia() or shape.getVia(), shape.getViaXY())
            elif routing(shape.getTechLayer()):
                box = shape.getBox()
                yield shape.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def special_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                yield from via_boxes(box.getTechVia() or box.getBlockVia(), box.getViaXY())
            elif routing(box.getTechLayer()):
                yield box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def instance_shapes(instance):
    placed = instance.getBBox()
    left, bottom = placed.xMin(), placed.yMin()
    width, height = placed.getDX(), placed.getDY()
    orient = instance.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"Error: {instance.getName()} is placed {orient}")
    mirror_x = orient in ("MY", "R180")
    mirror_y = orient in ("MX", "R180")
    master = instance.getMaster()
    boxes = list(master.getObstructions())
    for terminal in master.getMTerms():
        for pin in terminal.getMPins():
            boxes.extend(pin.getGeometry())
    for box in boxes:
        if not routing(box.getTechLayer()):
            continue
        x_low, x_high = (width - box.xMax(), width - box.xMin()) if mirror_x else (box.xMin(), box.xMax())
        y_low, y_high = (height - box.yMax(), height - box.yMin()) if mirror_y else (box.yMin(), box.yMax())
        yield box.getTechLayer(), (left + x_low, bottom + y_low, left + x_high, bottom + y_high)


def clipped(rect, area):
    low_x, low_y = max(rect[0], area[0]), max(rect[1], area[1])
    high_x, high_y = min(rect[2], area[2]), min(rect[3], area[3])
    if high_x <= low_x or high_y <= low_y:
        return None
    return (low_x, low_y, high_x, high_y)


def write_rects(path, rects):
    with open(path, "w") as stream:
        for layer, rect in rects:
            stream.write(f"{layer.getName()} {rect[0]} {rect[1]} {rect[2]} {rect[3]}\n")


def layer_lengths(rects, dbu):
    lengths = collections.Counter()
    for layer, rect in rects:
        lengths[layer.getName()] += max(rect[2] - rect[0], rect[3] - rect[1]) / dbu
    return ", ".join(f"{layer} {lengths[layer]:.0f} um" for layer in sorted(lengths))


# BUFFER TREES
def driver_of(net):
    for terminal in net.getITerms():
        if terminal.isOutputSignal():
            return terminal
    return None


def root_of(net):
    seen = set()
    while net.getName() not in seen:
        seen.add(net.getName())
        driver = driver_of(net)
        if driver is None or not CELLS_PASSED.match(driver.getInst().getMaster().getName()):
            return net
        inputs = [terminal for terminal in driver.getInst().getITerms() if terminal.isInputSignal()]
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return net
        net = inputs[0].getNet()
    return net


def ends_of(root):
    names = []
    driver = driver_of(root)
    if driver is not None:
        names.append(f"{driver.getInst().getName()}/{driver.getMTerm().getName()}")
    names.extend(terminal.getName() for terminal in root.getBTerms())
    names.append(root.getName())
    queue = [root]
    seen = {root.getName()}
    while queue:
        net = queue.pop()
        for terminal in net.getITerms():
            if terminal.isOutputSignal():
                continue
            master = terminal.getInst().getMaster().getName()
            if DIODES.match(master) or terminal.getMTerm().getName() in IGNORED_PINS:
                continue
            if terminal.getMTerm().getSigType() == "CLOCK":
                continue
            if CELLS_PASSED.match(master):
                for output in terminal.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() and output.getNet().getName() not in seen:
                        seen.add(output.getNet().getName())
                        queue.append(output.getNet())
                continue
            names.append(f"{terminal.getInst().getName()}/{terminal.getMTerm().getName()}")
        names.extend(terminal.getName() for terminal in net.getBTerms())
    return names


def class_of(net):
    names = [name.replace("\\", "") for name in ends_of(root_of(net))]
    for label, pattern in CLASSES:
        if any(pattern.search(name) for name in names):
            return label
    return "other"


def main():
    options = arguments()
    os.makedirs(options.out, exist_ok=True)
    top = read_block(options.top_database)
    partition = read_block(options.partition_database)
    dbu = top.getDbUnitsPerMicron()
    if partition.getDbUnitsPerMicron() != dbu:
        sys.exit("Error: the two databases differ in database units")
    height = round(options.corridor * dbu)

    instances = sorted((instance for instance in top.getInsts() if instance.getMaster().getName() == PARTITION),
                       key=lambda instance: instance.getName())
    if not instances:
        sys.exit(f"Error: no instance of {PARTITION} in {top.getName()}")
    die = partition.getDieArea()
    band = (die.xMin(), die.yMax() - height, die.xMax(), die.yMax())

    # PARTITION UNDER THE CORRIDOR
    # Fill is left out at both levels, as in sign-off's extraction.
    below = []
    under_nets = []
    for net in partition.getNets():
        if net.isSpecial():
            shapes = special_shapes(net)
        else:
            shapes = wire_shapes(net)
        inside = [(layer, part) for layer, rect in shapes if (part := clipped(rect, band))]
        below.extend(inside)
        if inside and not net.isSpecial():
            under_nets.append(net.getName())
    for instance in partition.getInsts():
        placed = instance.getBBox()
        if clipped((placed.xMin(), placed.yMin(), placed.xMax(), placed.yMax()), band):
            below.extend((layer, part) for layer, rect in instance_shapes(instance) if (part := clipped(rect, band)))
    if not under_nets:
        sys.exit(f"Error: no net of {PARTITION} lies under its corridor")
    # A fault for the check's twin: the partition drawn as a Metal4 plate
    # under its whole area, the top as a Metal5 plate over it.
    die_area = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    if options.broken == "plate":
        below = [(top.getTech().findLayer("Metal4"), die_area)]
    print(f"CONTEXT {PARTITION} under the corridor: {len(below)} shapes, {len(under_nets)} nets, "
          f"{layer_lengths(below, dbu)}")
    with open(os.path.join(options.out, f"{PARTITION}.nets"), "w") as stream:
        for name in under_nets:
            label = "clock" if partition.findNet(name).getSigType() == "CLOCK" else "under_corridor"
            stream.write(f"{label} {name} corridor\n")

    # TOP OVER EACH PARTITION
    top_shapes = []
    for net in top.getNets():
        shapes = special_shapes(net) if net.isSpecial() else wire_shapes(net)
        top_shapes.extend((net, layer, rect) for layer, rect in shapes)
    over_nets = collections.defaultdict(set)
    for instance in instances:
        if instance.getOrient() != "R0":
            sys.exit(f"Error: {instance.getName()} is placed {instance.getOrient()}, the context is written for R0")
        placed = instance.getBBox()
        if placed.getDX() != die.dx() or placed.getDY() != die.dy():
            sys.exit(f"Error: {instance.getName()} is not the size of {PARTITION}'s die")
        x, y = placed.xMin() - die.xMin(), placed.yMin() - die.yMin()
        corridor = (placed.xMin(), placed.yMax() - height, placed.xMax(), placed.yMax())
        above = []
        for net, layer, rect in top_shapes:
            part = clipped(rect, corridor)
            if part is None:
                continue
            above.append((layer, (part[0] - x, part[1] - y, part[2] - x, part[3] - y)))
            if not net.isSpecial():
                over_nets[net.getName()].add(instance.getName())
        if options.broken == "plate":
            above = [(top.getTech().findLayer("Metal5"), die_area)]
        print(f"CONTEXT {instance.getName()} under the top: {len(above)} shapes, {layer_lengths(above, dbu)}")
        write_rects(os.path.join(options.out, f"{PARTITION}_{instance.getName()}.rects"), above)

    # The partitions' shapes in the top's coordinates, every instance alike
    with open(os.path.join(options.out, f"{top.getName()}_context.rects"), "w") as stream:
        for instance in instances:
            placed = instance.getBBox()
            x, y = placed.xMin() - die.xMin(), placed.yMin() - die.yMin()
            for layer, rect in below:
                stream.write(f"{layer.getName()} {rect[0] + x} {rect[1] + y} {rect[2] + x} {rect[3] + y}\n")

    # TOP NET CLASSES
    # Every net of the three buses counts, over the corridor or not.
    counts = collections.Counter()
    with open(os.path.join(options.out, f"{top.getName()}.nets"), "w") as stream:
        for net in top.getNets():
            if net.isSpecial():
                continue
            name = net.getName()
            if net.getSigType() == "CLOCK":
                label = "clock"
            else:
                label = class_of(net)
            if label == "other":
                if name not in over_nets:
                    continue
                label = "other_over_corridor"
            counts[label, name in over_nets] += 1
            stream.write(f"{label} {name} {','.join(sorted(over_nets.get(name, ['-'])))}\n")
    print(f"CONTEXT {top.getName()} net classes (nets, over the corridor): "
          + ", ".join(f"{label} {counts[label, False] + counts[label, True]} {counts[label, True]}"
                      for label in sorted({label for label, _ in counts})))


if __name__ == "__main__":
    main()
