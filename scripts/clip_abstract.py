#!/usr/bin/env python3
"""Clip a hardened block's cover obstructions to its outline.

OpenROAD's write_abstract_lef -bloat_occupied_layers covers each layer that
holds a shape with one obstruction over the bounding box of all the block's
shapes. The partition's Metal1 rails and Metal4 straps reach 0.22 um past its
north and south edges, so that box, and with it the obstruction on every
layer, ends 0.22 um outside the outline, and covers the outer ends of the
edge pins: the router at the top then finds no access point on them
(DRT-0073). The obstructions on the layers named here are clipped to the
outline (SIZE); the others stay as written.

The via stacks from the edge rails to the Metal4 straps leave Metal2 and
Metal3 pads up to 0.145 um outside the outline, and with them clipped away
the top routed Metal2 within 0.13 um of two of them (M2.b in run R11's
merged GDS). Each piece of a named layer's drawn shapes that lies outside
the outline in the block's GDS is therefore added back as an obstruction of
its own.

A layer named as LAYER:HEIGHT is also left open along the north edge: its
obstructions end HEIGHT um below the outline's top, where the top routes
over the block (the partition's corridor). The script fails if the block's
GDS holds any shape on that layer in the strip, fill included, or if a pin of the LEF does.

usage: clip_abstract.py LEF GDS LAYER_MAP LAYER[:HEIGHT]...
The LEF is rewritten in place. The script fails if the LEF has no SIZE, no
OBS section, or no obstruction on a named layer, or if the GDS has no cell
of the LEF's macro or a layer is missing from the layer map.
"""
import re
import sys

import klayout.db as kdb


def drawing_layers(map_path, names):
    """GDS layer and datatype of each named layer's drawn shapes."""
    found = {}
    for line in open(map_path):
        fields = line.split()
        if len(fields) == 4 and fields[0] in names and "NET" in fields[1].split(","):
            found[fields[0]] = (int(fields[2]), int(fields[3]))
    missing = sorted(set(names) - set(found))
    if missing:
        sys.exit(f"FAIL {map_path}: no drawing layer for {', '.join(missing)}")
    return found


def shapes_outside(gds_path, macro, width, height, layers):
    """Rectangles of each layer's drawn shapes outside the outline, in um."""
    layout = kdb.Layout()
    layout.read(gds_path)
    cell = layout.cell(macro)
    if cell is None:
        sys.exit(f"FAIL {gds_path}: no cell {macro}")
    dbu = layout.dbu
    right, top = round(width / dbu), round(height / dbu)
    outline = kdb.Region(kdb.Box(0, 0, right, top))
    # Only shapes that touch a band of 5 um along the edges can reach past them.
    reach = round(5.0 / dbu)
    edges = [kdb.Box(-reach, -reach, right + reach, reach), kdb.Box(-reach, top - reach, right + reach, top + reach),
             kdb.Box(-reach, -reach, reach, top + reach), kdb.Box(right - reach, -reach, right + reach, top + reach)]
    pieces = {}
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        rectangles = []
        if index is not None:
            near_edges = kdb.Region()
            for edge in edges:
                near_edges.insert(kdb.Region(cell.begin_shapes_rec_touching(index, edge)))
            outside = (near_edges - outline).merged()
            for polygon in outside.decompose_convex_to_region().each():
                box = polygon.bbox()
                rectangles.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
        pieces[name] = rectangles
    return pieces


def all_purposes(map_path, name):
    """GDS layer and datatype of every purpose of a layer (drawing, pin, fill)."""
    found = set()
    for line in open(map_path):
        fields = line.split()
        if len(fields) == 4 and fields[0] == name:
            found.add((int(fields[2]), int(fields[3])))
    return sorted(found)


def shapes_in_strip(gds_path, macro, width, bottom, top, purposes):
    """Number of shapes, of any of the given layer purposes, that reach into a strip."""
    layout = kdb.Layout()
    layout.read(gds_path)
    cell = layout.cell(macro)
    dbu = layout.dbu
    strip = kdb.Box(0, round(bottom / dbu) + 1, round(width / dbu), round(top / dbu))
    count = 0
    for number, datatype in purposes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            count += kdb.Region(cell.begin_shapes_rec_overlapping(index, strip)).count()
    return count


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    path, gds_path, map_path = sys.argv[1], sys.argv[2], sys.argv[3]
    layers = set()
    open_strips = {}
    for item in sys.argv[4:]:
        name, _, strip = item.partition(":")
        layers.add(name)
        if strip:
            open_strips[name] = float(strip)
    text = open(path).read().split("\n")
    size = None
    macro = None
    for line in text:
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match and macro is None:
            macro = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None or macro is None:
        sys.exit(f"FAIL {path}: no MACRO or SIZE")
    width, height = size
    drawn = drawing_layers(map_path, layers)
    outside = shapes_outside(gds_path, macro, width, height, drawn)
    for name, strip in open_strips.items():
        count = shapes_in_strip(gds_path, macro, width, height - strip, height, all_purposes(map_path, name))
        if count:
            sys.exit(f"FAIL {gds_path}: {count} shape(s) on {name} in the open strip above y = {height - strip:g} um")

    in_obs = False
    seen_obs = False
    layer = None
    pin_layer = None
    for line in text:
        stripped = line.strip()
        if stripped.startswith("LAYER"):
            pin_layer = stripped.split()[1]
        elif stripped == "OBS":
            break
        elif stripped.startswith("RECT") and pin_layer in open_strips:
            y1 = float(stripped.rstrip(";").split()[4])
            if y1 > height - open_strips[pin_layer]:
                sys.exit(f"FAIL {path}: a pin shape on {pin_layer} reaches into the open strip ({stripped})")
    clipped = {}
    added = {}
    out = []
    for line in text:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = seen_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        elif in_obs and stripped.startswith("LAYER"):
            layer = stripped.split()[1]
        elif in_obs and stripped.startswith("RECT") and layer in layers:
            values = [float(v) for v in stripped.rstrip(";").split()[1:5]]
            x0, y0, x1, y1 = values
            new = [max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height - open_strips.get(layer, 0.0))]
            if new[0] >= new[2] or new[1] >= new[3]:
                sys.exit(f"FAIL {path}: obstruction {values} on {layer} lies outside the outline")
            indent = line[: len(line) - len(line.lstrip())]
            line = indent + "RECT  " + " ".join(number(v) for v in new) + " ;"
            clipped[layer] = clipped.get(layer, 0) + (new != values)
            if layer not in added:
                out.append(line)
                added[layer] = outside[layer]
                out.extend(indent + "RECT  " + " ".join(number(v) for v in box) + " ;" for box in added[layer])
                continue
        out.append(line)
    if not seen_obs:
        sys.exit(f"FAIL {path}: no OBS section")
    missing = sorted(layers - set(clipped))
    if missing:
        sys.exit(f"FAIL {path}: no obstruction on {', '.join(missing)}")
    open(path, "w").write("\n".join(out))
    for name in sorted(clipped):
        print(f"{path}: {clipped[name]} obstruction(s) on {name} clipped to 0 0 {width:g} "
              f"{height - open_strips.get(name, 0.0):g}, "
              f"{len(added[name])} shape(s) outside the outline added")


if __name__ == "__main__":
    main()
