import sys

USAGE = """usage:
    openroad -no_init -python -exit scripts/floorplan_picture.py boxes TOP_ODB PARTITION_ODB BOXES
    $PYTHON_EXE scripts/floorplan_picture.py render BOXES PNG WIDTH"""

# MODULE COLOURS
# The top's cells are grouped by the first component of their name, and
# anything else (the flow's port buffers, the reset synchronizers) is grey.
MODULES = {
    "u_beam": "#d62728",
    "u_queue": "#1f77b4",
    "u_ring": "#ff7f0e",
    "u_regs": "#9467bd",
    "u_time_base": "#8c564b",
    "u_band0": "#17becf",
    "u_band1": "#2ca02c",
    "u_band2": "#bcbd22",
    "u_band3": "#e377c2",
    "u_thru_stage1": "#393b79",
    "u_thru_stage2": "#637939",
}
OTHER = "#7f7f7f"
PARTITION_CELL = "#cfcfcf"
RING_SRAM = "#5f6f8f"
QUEUE_SRAM = "#2f4f4f"
OUTLINE = "#000000"


# BOXES FROM THE DATABASES
def read_block(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def drawn(master):
    return master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")


def corners(rect):
    return f"{rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()}"


def write_boxes(top_path, partition_path, boxes_path):
    top = read_block(top_path)
    partition = read_block(partition_path)
    lines = [f"units {top.getDbUnitsPerMicron()}", f"die {corners(top.getDieArea())}"]

    # Partition contents, in the partition's own coordinates
    lines.append(f"partition_outline {corners(partition.getDieArea())}")
    for inst in partition.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            lines.append(f"ring_sram {corners(inst.getBBox())}")
        elif drawn(master):
            lines.append(f"partition_cell {corners(inst.getBBox())}")

    for inst in top.getInsts():
        master = inst.getMaster()
        if master.getName() == partition.getName():
            # The contents are placed by translation only, which the top's
            # floorplan check guarantees by allowing R0 alone.
            if inst.getOrient() != "R0":
                sys.exit(f"{inst.getName()} is placed {inst.getOrient()}, not R0")
            x, y = inst.getOrigin()
            lines.append(f"partition {inst.getName()} {x} {y}")
        elif master.isBlock():
            lines.append(f"queue_sram {corners(inst.getBBox())}")
        elif drawn(master):
            module = inst.getName().split("/")[0]
            lines.append(f"cell {module} {corners(inst.getBBox())}")

    with open(boxes_path, "w") as boxes:
        boxes.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} lines to {boxes_path}")


# RENDERING
# Layer name, legend label, colour and line width in pixels, in drawing
# order. The outlines are hollow, and the texts take their layer's colour.
STYLES = [
    ("partition_cell", "partition cells", PARTITION_CELL, 0),
    ("ring_sram", "ring SRAM", RING_SRAM, 1),
    ("queue_sram", "queue SRAM", QUEUE_SRAM, 1),
    *[(module, module, colour, 0) for module, colour in MODULES.items()],
    ("other", "other", OTHER, 0),
    ("partition_outline", None, OUTLINE, 2),
    ("die", None, OUTLINE, 2),
    ("label", None, "#ffffff", 0),
    ("legend_text", None, OUTLINE, 0),
]
HOLLOW = {"partition_outline", "die"}
# The ring SRAMs abut in pairs, so the macros get a light frame to keep
# them apart.
MACRO_FRAME = "#ffffff"
MARGIN_PX = 10
ROW_PX = 20
SWATCH_PX = 12
GAP_PX = 6
ENTRY_SPACE_PX = 18
# KLayout's medium bitmap font, which the legend uses, is 9 pixels a
# character wide.
CHARACTER_PX = 9


def render(boxes_path, picture_path, width):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    top = layout.create_cell("iguazu_ttd")
    channel = layout.create_cell("ttd_channel")
    layers = {name: layout.layer(number, 0) for number, (name, *_) in enumerate(STYLES, 1)}
    partitions = {}

    with open(boxes_path) as boxes:
        for line in boxes:
            kind, *fields = line.split()
            if kind == "units":
                layout.dbu = 1.0 / int(fields[0])
            elif kind == "partition":
                partitions[fields[0]] = db.Vector(int(fields[1]), int(fields[2]))
                top.insert(db.CellInstArray(channel.cell_index(), db.Trans(partitions[fields[0]])))
            elif kind == "cell":
                module = fields[0] if fields[0] in MODULES else "other"
                top.shapes(layers[module]).insert(db.Box(*map(int, fields[1:])))
            elif kind.startswith(("partition_", "ring_")):
                channel.shapes(layers[kind]).insert(db.Box(*map(int, fields)))
            else:
                top.shapes(layers[kind]).insert(db.Box(*map(int, fields)))

    die = top.bbox_per_layer(layers["die"])
    scale = die.width() / (width - 2 * MARGIN_PX)

    def text(layer_name, string, x, y, halign):
        label = db.Text(string, db.Trans(round(x), round(y)))
        label.halign = halign
        label.valign = db.Text.VAlignCenter
        top.shapes(layers[layer_name]).insert(label)

    # Partition names, on the northmost ring SRAM
    north = max((shape.box for shape in channel.shapes(layers["ring_sram"]).each()), key=lambda box: box.top)
    for name, origin in partitions.items():
        centre = north.center() + origin
        text("label", name, centre.x, centre.y, db.Text.HAlignCenter)

    # Legend under the die
    x = 0
    y = die.bottom - MARGIN_PX * scale - ROW_PX * scale / 2
    for name, label, *_ in STYLES:
        if label is None:
            continue
        entry_px = SWATCH_PX + GAP_PX + CHARACTER_PX * len(label) + ENTRY_SPACE_PX
        if x + entry_px > die.width() / scale:
            x = 0
            y -= ROW_PX * scale
        left = die.left + x * scale
        half = SWATCH_PX * scale / 2
        top.shapes(layers[name]).insert(db.Box(round(left), round(y - half), round(left + 2 * half), round(y + half)))
        text("legend_text", label, left + (SWATCH_PX + GAP_PX) * scale, y, db.Text.HAlignLeft)
        x += entry_px
    frame = die.enlarged(round(MARGIN_PX * scale), round(MARGIN_PX * scale))
    frame.bottom = round(y - ROW_PX * scale / 2 - MARGIN_PX * scale)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-font-size", "1")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, label, colour, line_width in STYLES:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int((MACRO_FRAME if name.endswith("_sram") else colour)[1:], 16)
        node.dither_pattern = 1 if name in HOLLOW else 0
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    height = round(frame.height() / scale)
    view.save_image_with_options(picture_path, width, height, 0, 3, 0, frame.to_dtype(layout.dbu), False)
    print(f"wrote {picture_path}, {width} x {height}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "boxes":
        write_boxes(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "render":
        render(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main()
