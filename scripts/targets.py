import argparse
import collections
import hashlib
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import TARGETS, UTILIZATION_TOLERANCE_PCT, Report, box, check_channels, is_logic_cell, overlap, partitions_by_index

# The specification asks for a die of about 1.6:1, given to one decimal, so
# any ratio that rounds to 1.6 meets it. The bound is therefore 0.05.
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.05

# Each level may drop 1.5% of the supply, and the two drops add up at the
# partition's cells. The top's worst drop anywhere on its grid stands in for
# its drop at the partition pins, which can only be smaller.
LEVEL_DROP_PCT = 1.5
TOTAL_DROP_PCT = 3.0


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return database, chip.getBlock()


# FILL LAYERS
# Fill counts as drawing: the chip's grid lands on TopMetal2, and the top's
# straps cross the partitions on TopMetal1.
def check_fill_layers(block, top_layer, report):
    order = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    counts = collections.Counter(fill.getTechLayer().getName() for fill in block.getFills())
    high = {layer: count for layer, count in counts.items() if order.index(layer) > order.index(top_layer)}
    report.check("fill layers", not high, f"fill shapes above {top_layer}: {high or 'none'}")


# UTILIZATION
# The target is a starting utilization, so only the synthesized logic is
# judged. Fill, decap, taps and antenna diodes never count, and a cell that the
# synthesized database does not name was added by the flow. Tie cells count as
# logic, because the flow splits synthesis's few ties into one per load under
# new names.
def check_utilization(block, synthesized_names, target, report):
    # Placement blockages keep routing channels free of logic but stay part of
    # the core, so the free area is the rows' area whatever blocks them.
    free = 0
    for row in block.getRows():
        row_box = box(row.getBBox())
        free += (row_box[2] - row_box[0]) * (row_box[3] - row_box[1])

    logic = added = 0
    added_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_logic_cell(master) or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = master.getWidth() * master.getHeight()
        if inst.getName() in synthesized_names or master.getName() in ("sg13g2_tiehi", "sg13g2_tielo"):
            logic += area
        else:
            added += area
            added_count += 1

    if free == 0:
        report.check("utilization", False, "the database has no rows")
        return
    square = block.getDbUnitsPerMicron() ** 2
    percent = 100.0 * logic / free
    total = 100.0 * (logic + added) / free
    report.check(
        "utilization",
        abs(percent - target) <= UTILIZATION_TOLERANCE_PCT,
        f"{percent:.1f}% of {free / square:.0f} um2 free (rows) by the synthesized logic "
        f"({logic / square:.0f} um2), target {target:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} points",
    )
    print(f"INFO utilization with flow cells: {total:.1f}% ({added_count} cells, {added / square:.0f} um2 added by the flow)")


# OUTLINE
def check_aspect(block, report):
    die = block.getDieArea()
    if die.dy() == 0:
        report.check("aspect ratio", False, "the die has no height")
        return
    ratio = die.dx() / die.dy()
    dbu = block.getDbUnitsPerMicron()
    report.check(
        "aspect ratio",
        abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
        f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um is {ratio:.3f}:1, target {ASPECT_RATIO}:1 within {ASPECT_TOLERANCE}",
    )


# IR DROP SPLIT
def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def rail_drops(level, path, root, report):
    """Worst static drop of each supply net in percent, from a level's sign-off report."""
    if not path or not os.path.isfile(path):
        report.check(f"ir report {level}", False, f"{path or 'no report'} is missing")
        return None
    try:
        with open(path) as stream:
            data = json.load(stream)
    except (OSError, ValueError) as error:
        report.check(f"ir report {level}", False, f"{path} cannot be read: {error}")
        return None

    problems = []
    if data.get("top") != level:
        problems.append(f"top is {data.get('top')}")
    ir = data.get("checks", {}).get("ir")
    if ir is None:
        problems.append("has no ir check")
    stale = []
    for name, digest in data.get("inputs", {}).items():
        if name.endswith(".odb"):
            current = os.path.join(root, name)
            if not os.path.isfile(current) or file_digest(current) != digest:
                stale.append(name)
    if stale:
        problems.append(f"was made on another database than {stale[0]}")
    if problems:
        report.check(f"ir report {level}", False, f"{path} {', '.join(problems)}")
        return None

    # Each item of the check is one supply net, and its text gives the drop as
    # a share of the supply. The worst of them must equal the check's own
    # figure to within the text's rounding, or the text was misread.
    drops = {}
    unread = []
    rounding = 0.0
    for item in ir.get("items", []):
        match = re.search(r"(\d+(?:\.(\d+))?)\s*%", item.get("text", ""))
        if not match:
            unread.append(item.get("name"))
            continue
        drops[item["name"]] = float(match.group(1))
        rounding = max(rounding, 0.5 * 10 ** -len(match.group(2) or ""))
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if unread or not drops or figure is None or abs(max(drops.values()) - figure) > rounding + 1e-9:
        report.check(f"ir report {level}", False,
                     f"{path}: status {ir.get('status')}, {len(drops)} nets read, unread items {unread}, worst figure {figure}")
        return None
    report.check(f"ir report {level}", True, f"{path}: status {ir.get('status')}, rails {sorted(drops)}")
    return drops


def check_ir_split(partition_path, top_path, root, report):
    partition = rail_drops("ttd_channel", partition_path, root, report)
    top = rail_drops("iguazu_ttd", top_path, root, report)
    if partition is None or top is None:
        report.check("ir split", False, "a level's drop is unknown")
        return

    for level, drops in (("ttd_channel", partition), ("iguazu_ttd", top)):
        for rail, drop in sorted(drops.items()):
            report.check(f"ir drop {level} {rail}", drop <= LEVEL_DROP_PCT, f"{drop:.3f}% of the supply, at most {LEVEL_DROP_PCT}%")

    for rail in sorted(set(partition) | set(top)):
        if rail not in partition or rail not in top:
            report.check(f"ir drop sum {rail}", False, f"only {'ttd_channel' if rail in partition else 'iguazu_ttd'} reports it")
            continue
        total = partition[rail] + top[rail]
        report.check(
            f"ir drop sum {rail}",
            total <= TOTAL_DROP_PCT,
            f"{partition[rail]:.3f}% in the partition and {top[rail]:.3f}% at the top give {total:.3f}%, at most {TOTAL_DROP_PCT}%",
        )


def main():
    parser = argparse.ArgumentParser(description="Holds a level's final database and the sign-off drops to the specification's targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("database")
    parser.add_argument("synthesized", help="the level's synthesized database, which names the cells of the logic")
    parser.add_argument("--partition-report", help="report.json of the partition's sign-off run")
    parser.add_argument("--top-report", help="report.json of the top's sign-off run")
    parser.add_argument("--root", default=os.getcwd(), help="the project's root, against which the reports name their inputs")
    args = parser.parse_args()
    print(f"Checking {args.database}")
    report = Report()

    missing = [path for path in (args.database, args.synthesized) if not os.path.isfile(path)]
    for path in missing:
        report.check("database", False, f"{path} is missing")
    if missing:
        print(f"target check of {args.level}: FAIL ({report.failures} failed)")
        sys.exit(1)

    # Both databases stay referenced while their blocks are read.
    synthesized_database, synthesized = read_block(args.synthesized)
    synthesized_names = {inst.getName() for inst in synthesized.getInsts()}
    database, block = read_block(args.database)
    targets = TARGETS[args.level]

    check_utilization(block, synthesized_names, targets["utilization_pct"], report)
    check_fill_layers(block, targets["top_layer"], report)
    if args.level == "iguazu_ttd":
        partitions = partitions_by_index([inst for inst in block.getInsts() if inst.getMaster().isBlock()])
        report.check("partitions", sorted(partitions) == [0, 1, 2, 3], f"found {sorted(partitions)}")
        check_channels(block, partitions, targets["channel_um"], report)
        check_aspect(block, report)
        check_ir_split(args.partition_report, args.top_report, args.root, report)

    print(f"target check of {args.level}: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
