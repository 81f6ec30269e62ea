#!/usr/bin/env python3
"""Rewrite the obstructions of the top's LEF abstract from its final GDS.

OpenROAD's write_abstract_lef -bloat_occupied_layers gives every layer the
same obstruction, the bounding box of all the block's shapes. At the top
that box would cover the TopMetal1 supply straps, on which the chip's
TopMetal2 grid lands, and the outside approach to every edge pin. Here each
listed layer that holds shapes in the GDS (drawing, pin or fill) is
obstructed over the bounding box of its own shapes, less each pin on that
layer. A pin that touches an edge of the outline is cut out up to the
obstruction's border, so that a router can reach it from outside.

usage: top_abstract.py LEF GDS LAYER_MAP LAYER...
The LEF is rewritten in place. The script fails if the LEF has no SIZE or
no OBS section, or if none of the layers holds a shape.
"""
import re
import sys

import klayout.db as db

SCALE = 1000


def gds_layers(path, names):
    """GDS layer and datatype pairs of each routing layer in the stream map"""
    pairs = {name: set() for name in names}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in pairs or "LEFOBS" in fields[1]:
            continue
        pairs[fields[0]].add((int(fields[2]), int(fields[3])))
    return pairs


def layer_extents(gds, pairs):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    extents = {}
    for name, numbers in pairs.items():
        box = db.Box()
        for number, datatype in numbers:
            index = layout.find_layer(number, datatype)
            if index is not None:
                box += top.bbox_per_layer(index)
        if not box.empty():
            factor = SCALE * layout.dbu
            extents[name] = tuple(round(value * factor) for value in (box.left, box.bottom, box.right, box.top))
    return top.name, extents


def subtract(outer, holes):
    """Rectangles covering outer less the holes, in vertical slabs merged sideways"""
    x0, y0, x1, y1 = outer
    holes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    cuts = sorted({x0, x1} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    rects = []
    open_rects = {}
    for left, right in zip(cuts, cuts[1:]):
        covered = sorted((b, d) for a, b, c, d in holes if a <= left and c >= right)
        free = []
        bottom = y0
        for low, high in covered:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        still_open = {}
        for span in free:
            if span in open_rects and open_rects[span][2] == left:
                rect = open_rects[span]
                rect[2] = right
            else:
                rect = [left, span[0], right, span[1]]
                rects.append(rect)
            still_open[span] = rect
        open_rects = still_open
    return rects


def microns(value):
    return f"{value / SCALE:.3f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    lef, gds, layer_map, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    lines = open(lef).read().split("\n")

    size = None
    pins = {}
    pin_layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", stripped)
        if match:
            size = (round(float(match.group(1)) * SCALE), round(float(match.group(2)) * SCALE))
        elif stripped == "OBS":
            obs_start = number
        elif obs_start is not None and obs_end is None and stripped == "END":
            obs_end = number
        elif obs_start is None and stripped.startswith("LAYER"):
            pin_layer = stripped.split()[1]
        elif obs_start is None and stripped.startswith("RECT") and pin_layer:
            values = [round(float(value) * SCALE) for value in stripped.rstrip(";").split()[1:5]]
            pins.setdefault(pin_layer, []).append(values)
    if size is None:
        sys.exit(f"FAIL {lef}: no SIZE")
    if obs_start is None or obs_end is None:
        sys.exit(f"FAIL {lef}: no OBS section")
    width, height = size

    cell, extents = layer_extents(gds, gds_layers(layer_map, names))
    if not extents:
        sys.exit(f"FAIL {gds}: no shape on {', '.join(names)}")

    # OBSTRUCTIONS
    indent = lines[obs_start][: len(lines[obs_start]) - len(lines[obs_start].lstrip())]
    section = [lines[obs_start]]
    for name in names:
        if name not in extents:
            continue
        x0, y0, x1, y1 = extents[name]
        holes = []
        for left, bottom, right, top in pins.get(name, []):
            if left <= 0:
                left = x0
            if bottom <= 0:
                bottom = y0
            if right >= width:
                right = x1
            if top >= height:
                top = y1
            holes.append((left, bottom, right, top))
        rects = subtract(extents[name], holes)
        section.append(f"{indent}  LAYER {name} ;")
        for rect in rects:
            section.append(f"{indent}   RECT  {' '.join(microns(value) for value in rect)} ;")
        print(f"{lef}: {name} shapes of {cell} span {' '.join(microns(value) for value in extents[name])}, "
              f"{len(holes)} pins cut out, {len(rects)} obstructions")
    section.append(lines[obs_end])
    open(lef, "w").write("\n".join(lines[:obs_start] + section + lines[obs_end + 1:]))


if __name__ == "__main__":
    main()
