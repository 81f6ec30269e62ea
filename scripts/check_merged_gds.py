#!/usr/bin/env python3
"""Check that the top's GDS holds the partition's layout as handed off.

The partition's cell in the top's GDS must have the outline, the instances
and the number of shapes on every layer of the partition's own GDS, so that
the top was streamed with this partition and not an earlier one.

usage: check_merged_gds.py TOP_GDS PARTITION_GDS
"""
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def fingerprint(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    return {"bounding box": str(cell.dbbox()), "instances": cell.child_instances(), "shapes": shapes}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    top_path, partition_path = sys.argv[1:]
    partition = read(partition_path)
    partition_cell = partition.top_cell()
    top = read(top_path)
    merged_cell = top.cell(partition_cell.name)
    if merged_cell is None:
        sys.exit(f"FAIL {top_path} has no cell {partition_cell.name}")
    placed = sum(1 for inst in top.top_cell().each_inst() if inst.cell.name == partition_cell.name)

    expected = fingerprint(partition, partition_cell)
    found = fingerprint(top, merged_cell)
    failed = False
    for key in expected:
        if found[key] != expected[key]:
            print(f"FAIL {partition_cell.name} in {top_path}: {key} {found[key]}, in {partition_path} {expected[key]}")
            failed = True
    if failed or placed == 0:
        sys.exit(f"FAIL {top_path} does not hold the layout of {partition_path}"
                 + ("" if placed else f" ({partition_cell.name} is not placed)"))
    print(f"PASS {top_path} holds {placed} instances of {partition_cell.name} with the layout of {partition_path}: "
          f"{found['instances']} instances and {sum(found['shapes'].values())} shapes on {len(found['shapes'])} layers")


if __name__ == "__main__":
    main()
