"""Fit the flow's wire RC to sign-off's extraction of routed databases.

    openroad -python -exit scripts/fit_layer_rc.py   (with FIT_DUMP, DATABASE, SPEF set)
    python3 scripts/fit_layer_rc.py OUTPUT SOURCE DUMP...

The first form writes each routed net's lengths by layer, its cuts and its
extracted totals to FIT_DUMP as JSON; SPEF is one of sign-off's.
The second fits per-layer values over every dump and writes the Tcl file that
the flow reads as LAYER_PARASITICS_FILE.
"""

import collections
import json
import os
import re
import sys

# Sign-off scales capacitance per corner and leaves resistance alone.
CORNER_CAP_SCALE = {"slow": 1.12, "fast": 0.88}
MIN_LAYER_LENGTH_UM = 5000
MIN_NETS = 1000


# ROUTED LENGTHS
def routed_lengths(block):
    import odb

    lengths = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        row = collections.Counter()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    cut = via.getBottomLayer().getUpperLayer().getName() if via else "block"
                    row["cut " + cut] += 1
                    continue
                row[segment.layer.getName()] += max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()) / 1000
        lengths[net.getName().replace("\\", "")] = {"clock": net.getSigType() == "CLOCK", "routed": dict(row)}
    return lengths


# SPEF TOTALS
def spef_totals(path):
    names, caps, resistances = {}, {}, collections.Counter()
    cap_unit = None
    net, section = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                cap_unit = line.split()
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and (match := re.match(r"\*(\d+)\s+(\S+)", line)):
                names["*" + match[1]] = match[2].replace("\\", "")
            elif line.startswith("*D_NET"):
                _, reference, total = line.split()[:3]
                net = names.get(reference, reference)
                caps[net] = float(total)
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*END", "*CAP", "*CONN")):
                section = "net"
            elif section == "res" and len(parts := line.split()) >= 4:
                resistances[net] += float(parts[3])
    # Sign-off writes one extraction for every corner and scales it in the
    # header, so the values as written are the typical ones.
    scales = [1.0, *CORNER_CAP_SCALE.values()]
    if not cap_unit or cap_unit[2:] != ["PF"] or not any(abs(float(cap_unit[1]) - scale) < 1e-6 for scale in scales):
        sys.exit(f"fit_layer_rc: expected one of sign-off's SPEFs, found {' '.join(cap_unit or ['no *C_UNIT'])}")
    return caps, resistances


def dump():
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["DATABASE"])
    lengths = routed_lengths(design.getBlock())
    caps, resistances = spef_totals(os.environ["SPEF"])
    nets = {name: row | {"cap_pf": caps[name], "res_ohm": resistances[name]}
            for name, row in lengths.items() if name in caps and row["routed"]}
    if len(nets) < MIN_NETS:
        sys.exit(f"fit_layer_rc: only {len(nets)} nets matched between {os.environ['DATABASE']} and {os.environ['SPEF']}")
    with open(os.environ["FIT_DUMP"], "w") as output:
        json.dump({"database": os.environ["DATABASE"], "nets": nets}, output)
    print(f"fit_layer_rc: {len(nets)} of {len(lengths)} routed nets matched the SPEF")


def fit(output, source, dumps):
    import numpy as np

    nets = []
    for path in dumps:
        with open(path) as stream:
            nets += json.load(stream)["nets"].values()
    totals = collections.Counter()
    for net in nets:
        totals.update(net["routed"])
    layers = sorted(key for key, value in totals.items() if not key.startswith("cut ") and value >= MIN_LAYER_LENGTH_UM)
    cuts = sorted(key for key, value in totals.items() if key.startswith("cut ") and value >= 100)
    rest = lambda net, kind: sum(value for key, value in net["routed"].items() if key.startswith("cut ") == kind and key not in layers + cuts)
    wires = np.array([[net["routed"].get(layer, 0) for layer in layers] + [rest(net, False)] for net in nets])
    vias = np.array([[net["routed"].get(cut, 0) for cut in cuts] + [rest(net, True)] for net in nets])
    cap = np.array([net["cap_pf"] for net in nets])
    resistance = np.array([net["res_ohm"] for net in nets])

    # Per-layer fits: capacitance from wire lengths, resistance from lengths and cuts
    cap_fit, *_ = np.linalg.lstsq(wires, cap, rcond=None)
    res_fit, *_ = np.linalg.lstsq(np.column_stack([wires, vias]), resistance, rcond=None)
    layer_res, cut_res = res_fit[:len(layers)], res_fit[len(layers) + 1:len(layers) + 1 + len(cuts)]
    if (cap_fit[:len(layers)] <= 0).any() or (layer_res <= 0).any() or (cut_res <= 0).any():
        sys.exit(f"fit_layer_rc: a fitted value is not positive: {cap_fit} {res_fit}")

    lines = [
        f"# Generated by scripts/fit_layer_rc.py from {source}: do not edit.",
        f"# Least-squares fit over {len(nets)} routed nets of sign-off's typical extraction;",
        "# capacitance is scaled per corner as sign-off scales it. Units: kohm and pF per um.",
        "",
        "# The platform's values stand for the layers and cuts that the fit leaves out.",
        "source $::env(PLATFORM_DIR)/setRC.tcl",
        "",
        "foreach {corner scale} {" + " ".join(f"{corner} {scale}" for corner, scale in CORNER_CAP_SCALE.items()) + "} {",
        "  # LAYERS",
    ]
    for layer, ohms, farads in zip(layers, layer_res, cap_fit):
        lines.append(f"  set_layer_rc -corner $corner -layer {layer} -resistance {ohms / 1000:.5e} -capacitance [expr {{$scale * {farads:.5e}}}]")
    for cut, ohms in zip(cuts, cut_res):
        lines.append(f"  set_layer_rc -corner $corner -via {cut.split()[1]} -resistance {ohms / 1000:.5e}")

    # Averages over whole nets, cuts included, for the placement estimate
    lines += ["", "  # AVERAGE WIRE"]
    length = wires.sum(axis=1)
    for kind, clock in (("signal", False), ("clock", True)):
        chosen = np.array([net["clock"] == clock for net in nets])
        ohms = resistance[chosen].sum() / length[chosen].sum()
        farads = cap[chosen].sum() / length[chosen].sum()
        lines.append(f"  set_wire_rc -corner $corner -{kind} -resistance {ohms / 1000:.5e} -capacitance [expr {{$scale * {farads:.5e}}}]")
    lines.append("}")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for key, total in sorted(totals.items()):
        print(f"{key:14s} {total:12.0f}")
    print("\n".join(lines))


if __name__ == "__main__":
    if "FIT_DUMP" in os.environ:
        dump()
    elif len(sys.argv) >= 4:
        fit(sys.argv[1], sys.argv[2], sys.argv[3:])
    else:
        sys.exit(__doc__)
