"""Horizontal track budget along the top's band.

Reads a placed (or later) database of the top and prints, at cuts across the
die from west to east, the horizontal routing supply and the demand there:

- supply: the tracks of each horizontal routing layer that cross the cut
  above the partitions (their north edge up to the die's north edge), less
  those that an instance's obstruction or pin, or a supply strap on that
  layer, covers at the cut, each layer's count then reduced by its
  global-routing adjustment; the tracks that the top may use over a partition
  (where its abstract leaves a horizontal layer open) are counted separately;
- demand: the signal nets whose pins lie on both sides of the cut (each needs
  at least one horizontal wire there), split by the name of the net's
  driver or, for a port, the port's name.

Cuts stand every STEP um and at each edge of a macro or partition. The
figures come from pins and shapes alone, so they hold before global routing;
the global router's congestion report is the check after it.

Usage: openroad -python -exit track_budget.py DATABASE [--step UM]
       [--adjust LAYER=FRACTION ...] [--csv FILE]
"""
import argparse
import bisect
import collections
import csv
import re
import sys

import odb

# Global-routing adjustments of the top (flow/iguazu_ttd/route_capacity.tcl);
# a layer not named keeps the flow's default.
DEFAULT_ADJUSTMENT = 0.5
ADJUSTMENTS = {"Metal3": 0.15, "Metal5": 0.0}
HORIZONTAL_SIGNAL_LAYERS = ("Metal3", "Metal5")
# Global routing counts only part of a layer's tracks where the layer below
# it is obstructed (over the queue macros and over the partitions'
# corridor): run R17's congestion reports give Metal5 a capacity of 7 in a
# 7.2 um gcell there, of its 17 tracks, and 16 to 17 elsewhere.
MASKED_SHARE = {"Metal5": 7 / 17}
LAYER_BELOW = {"Metal5": "Metal4", "Metal3": "Metal2"}

# Demand groups, by the top's instance or port names.
GROUPS = (
    ("through bus", r"^(thru_in|thru_out)|u_thru_stage"),
    ("partition samples", r"u_channel\d/smp_out|u_band\d/.*smp|smp_out"),
    ("segment feed", r"seg_|u_queue/.*read|u_queue/.*seg"),
    ("queue writes", r"u_queue/.*(write|din|DIN)"),
    ("queue other", r"u_queue"),
    ("beam unit", r"u_beam"),
    ("band registers", r"u_band\d"),
    ("time base", r"u_tbase|u_time"),
    ("register file, ring", r"u_regs|u_ring|ring_"),
    ("reset, test", r"rst|scan_|test_mode|u_reset"),
)


def group_of(names):
    for label, pattern in GROUPS:
        if any(re.search(pattern, name) for name in names):
            return label
    return "other"


def intervals_union_length(intervals):
    total = 0
    end = None
    start = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            if end is not None:
                total += end - start
            start, end = low, high
        else:
            end = max(end, high)
    if end is not None:
        total += end - start
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--step", type=float, default=200.0)
    parser.add_argument("--adjust", action="append", default=[])
    parser.add_argument("--csv")
    args = parser.parse_args()

    adjustments = dict(ADJUSTMENTS)
    for item in args.adjust:
        layer, value = item.split("=")
        adjustments[layer] = float(value)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chip = db.getChip()
    if chip is None:
        sys.exit(f"ERROR no chip in {args.database}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    tech = db.getTech()
    die = block.getDieArea()

    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "ttd_channel"]
    if len(partitions) != 4:
        sys.exit(f"ERROR expected four partitions, found {len(partitions)}")
    partition_top = max(inst.getBBox().yMax() for inst in partitions)
    partition_bottom = min(inst.getBBox().yMin() for inst in partitions)
    partition_spans = sorted((inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in partitions)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    # Track positions of each horizontal layer.
    tracks = {}
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer()
        if layer.getName() not in HORIZONTAL_SIGNAL_LAYERS:
            continue
        positions = []
        for index in range(grid.getNumGridPatternsY()):
            origin, count, step = grid.getGridPatternY(index)
            positions.extend(origin + k * step for k in range(count))
        tracks[layer.getName()] = sorted(positions)
    missing = [name for name in HORIZONTAL_SIGNAL_LAYERS if name not in tracks]
    if missing:
        sys.exit(f"ERROR no track grid on {missing}")

    # Shapes that block each layer: instance obstructions and pins (placed
    # macros and partitions; standard cells use Metal1 and Metal2 only) and
    # the supply nets' special wires.
    blockages = collections.defaultdict(list)
    for inst in macros:
        transform = inst.getTransform()
        master = inst.getMaster()
        shapes = [(obs.getTechLayer(), obs) for obs in master.getObstructions() if obs.getTechLayer() is not None]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                shapes.extend((geometry.getTechLayer(), geometry) for geometry in mpin.getGeometry()
                              if geometry.getTechLayer() is not None)
        for layer, shape in shapes:
            if layer.getName() not in HORIZONTAL_SIGNAL_LAYERS + tuple(LAYER_BELOW.values()):
                continue
            corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            blockages[layer.getName()].append((xs[0], ys[0], xs[1], ys[1], inst.getName()))
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() not in HORIZONTAL_SIGNAL_LAYERS:
                    continue
                blockages[wire.getTechLayer().getName()].append(
                    (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax(), net.getName()))

    # Cuts.
    cut_set = set()
    x = die.xMin() + args.step * dbu
    while x < die.xMax():
        cut_set.add(int(x))
        x += args.step * dbu
    for inst in macros:
        box = inst.getBBox()
        cut_set.add(box.xMin() - 1)
        cut_set.add(box.xMax() + 1)
    cuts = sorted(c for c in cut_set if die.xMin() < c < die.xMax())

    def supply(layer, cut, y_low, y_high):
        positions = tracks[layer]
        first = bisect.bisect_left(positions, y_low)
        last = bisect.bisect_right(positions, y_high)
        spacing = tech.findLayer(layer).getSpacing()
        half = tech.findLayer(layer).getWidth() // 2
        covered = []
        for x0, y0, x1, y1, _ in blockages[layer]:
            if x0 < cut < x1 and y1 > y_low and y0 < y_high:
                covered.append((y0 - spacing - half, y1 + spacing + half))
        below = LAYER_BELOW.get(layer)
        masked = [(y0, y1) for x0, y0, x1, y1, _ in blockages.get(below, []) if x0 < cut < x1] if layer in MASKED_SHARE else []
        free = 0.0
        for y in positions[first:last]:
            if not any(low < y < high for low, high in covered):
                if any(low <= y <= high for low, high in masked):
                    free += MASKED_SHARE[layer]
                else:
                    free += 1
        return free

    # Demand: each signal net's pin span.
    spans = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        xs = []
        ys = []
        names = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            box = iterm.getBBox()
            xs.append((box.xMin() + box.xMax()) // 2)
            ys.append((box.yMin() + box.yMax()) // 2)
            if iterm.isOutputSignal() or not names:
                names.insert(0, inst.getName() + "/" + iterm.getMTerm().getName())
            else:
                names.append(inst.getName() + "/" + iterm.getMTerm().getName())
        for bterm in net.getBTerms():
            found, px, py = bterm.getFirstPinLocation()
            if found:
                xs.append(px)
                ys.append(py)
            names.insert(0, bterm.getName())
        if len(xs) < 2 or max(ys) < partition_top:
            continue
        spans.append((min(xs), max(xs), group_of(names[:2]), net.getSigType() == "CLOCK"))

    rows = []
    group_names = [label for label, _ in GROUPS] + ["other"]
    for cut in cuts:
        counts = collections.Counter(label for low, high, label, _ in spans if low < cut < high)
        demand = sum(counts.values())
        layer_supply = {}
        for layer in HORIZONTAL_SIGNAL_LAYERS:
            free = supply(layer, cut, partition_top, die.yMax())
            layer_supply[layer] = free * (1.0 - adjustments.get(layer, DEFAULT_ADJUSTMENT))
        # Over the partitions: the tracks that a partition's abstract leaves
        # open, read inside the partition nearest to the cut, since a track in
        # a channel between partitions leads into them.
        inside = min((max(x0 + 1, min(cut, x1 - 1)) for x0, x1 in partition_spans),
                     key=lambda x: abs(x - cut))
        over = 0.0
        for layer in HORIZONTAL_SIGNAL_LAYERS:
            free = supply(layer, inside, partition_bottom, partition_top)
            over += free * (1.0 - adjustments.get(layer, DEFAULT_ADJUSTMENT))
        layer_supply["over partitions"] = over
        total = sum(layer_supply.values())
        rows.append((cut / dbu, demand, total, layer_supply, counts))

    row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / dbu ** 2
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP"))
    cell_area /= dbu ** 2
    columns = list(HORIZONTAL_SIGNAL_LAYERS) + ["over partitions"]
    header = f"{'cut um':>8} {'demand':>7} {'supply':>7} {'ratio':>6} " + " ".join(
        f"{layer[:7]:>7}" for layer in columns) + "  largest groups"
    print(f"track budget of {args.database}")
    print(f"band: y = {partition_top / dbu:.2f} to {die.yMax() / dbu:.2f} um, with the tracks over the partitions "
          f"(y = {partition_bottom / dbu:.2f} to {partition_top / dbu:.2f} um) that their abstract leaves open; "
          f"adjustments {', '.join(f'{k} {v}' for k, v in sorted(adjustments.items()))}")
    print(f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um ({die.dx() * die.dy() / dbu ** 2 * 1e-6:.4f} mm2); "
          f"rows {row_area:.0f} um2, standard cells {cell_area:.0f} um2 ({100 * cell_area / row_area:.1f}%)")
    print(header)
    for cut, demand, total, layer_supply, counts in rows:
        largest = ", ".join(f"{label} {count}" for label, count in counts.most_common(4))
        ratio = demand / total if total else float("inf")
        print(f"{cut:8.1f} {demand:7d} {total:7.0f} {ratio:6.2f} " + " ".join(
            f"{layer_supply[layer]:7.0f}" for layer in columns) + f"  {largest}")
    worst = max(rows, key=lambda row: row[1] / row[2] if row[2] else float("inf"))
    print(f"WORST cut {worst[0]:.1f} um: demand {worst[1]}, supply {worst[2]:.0f}, ratio {worst[1] / worst[2]:.2f}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["cut_um", "demand", "supply"] + columns + group_names)
            for cut, demand, total, layer_supply, counts in rows:
                writer.writerow([f"{cut:.1f}", demand, f"{total:.0f}"]
                                + [f"{layer_supply[layer]:.0f}" for layer in columns]
                                + [counts.get(label, 0) for label in group_names])


main()
