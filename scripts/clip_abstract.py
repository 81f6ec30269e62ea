#!/usr/bin/env python3
"""Clip a hardened block's cover obstructions to its outline.

OpenROAD's write_abstract_lef -bloat_occupied_layers covers each layer that
holds a shape with one obstruction over the bounding box of all the block's
shapes. The partition's Metal1 rails and Metal4 straps reach 0.22 um past its
north and south edges, so that box, and with it the obstruction on every
layer, ends 0.22 um outside the outline, and covers the outer ends of the
edge pins: the router at the top then finds no access point on them
(DRT-0073). The obstructions on the layers named here, which hold no shape
outside the outline, are clipped to the outline (SIZE); the others stay as
written, since their shapes do reach past it.

usage: clip_abstract.py LEF LAYER...
The LEF is rewritten in place. The script fails if the LEF has no SIZE, no
OBS section, or no obstruction on a named layer.
"""
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    path, layers = sys.argv[1], set(sys.argv[2:])
    text = open(path).read().split("\n")
    size = None
    for line in text:
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        sys.exit(f"FAIL {path}: no SIZE")
    width, height = size
    in_obs = False
    seen_obs = False
    layer = None
    clipped = {}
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
            new = [max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height)]
            if new[0] >= new[2] or new[1] >= new[3]:
                sys.exit(f"FAIL {path}: obstruction {values} on {layer} lies outside the outline")
            indent = line[: len(line) - len(line.lstrip())]
            line = indent + "RECT  " + " ".join(f"{v:g}" for v in new) + " ;"
            if new != values:
                clipped.setdefault(layer, 0)
                clipped[layer] += 1
            else:
                clipped.setdefault(layer, 0)
        out.append(line)
    if not seen_obs:
        sys.exit(f"FAIL {path}: no OBS section")
    missing = sorted(layers - set(clipped))
    if missing:
        sys.exit(f"FAIL {path}: no obstruction on {', '.join(missing)}")
    open(path, "w").write("\n".join(out))
    for name in sorted(clipped):
        print(f"{path}: {clipped[name]} obstruction(s) on {name} clipped to 0 0 {width:g} {height:g}")


if __name__ == "__main__":
    main()
