import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SINGLES = {"clk", "rst_n", "mem_rst_n", "csr_clk", "csr_rst_n", "scan_en"}
PIN_LAYERS = {"M4": 40, "M5": 50}
OUTLINE = (236, 0)
DIE = (235, 0)


def group_of(pin):
    base = re.sub(r"\[[0-9]+\]$", "", pin)
    if base in SINGLES or base.startswith("scan_"):
        return base
    return base.split("_")[0] + "_*"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--blocks", nargs="+", required=True, help="masters to outline and name")
    parser.add_argument("--run", required=True, help="run named in the title")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        print(f"pin map: no routed layout, {args.def_file} not found", file=sys.stderr)
        return 1

    # OUTLINE, BLOCKS AND PINS
    # Wires and cells are left out of the read, and every instance keeps its DEF name as a property.
    entries = ["DIEAREA : 235/0", "OUTLINE : 236/0"]
    for name, number in PIN_LAYERS.items():
        entries += [f"{name}.PIN : {number}/251", f"{name}.LABEL : {number}/2"]
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = db.LayerMap.from_string("\n".join(entries))
    config.create_other_layers = False
    # The reader takes relative LEF paths from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE : 236/0"
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.instance_property_name = "name"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Only the partitions' outlines are drawn, not those of every cell.
    drawn = db.Layout()
    drawn.dbu = layout.dbu
    canvas = drawn.create_cell(top.name)
    die_layer = drawn.layer(*DIE)
    block_layer = drawn.layer(*OUTLINE)
    pin_layer = drawn.layer(50, 251)
    canvas.shapes(die_layer).insert(top.shapes(layout.layer(*DIE)))
    blocks = []
    for instance in top.each_inst():
        if instance.cell.name in args.blocks:
            box = instance.bbox()
            canvas.shapes(block_layer).insert(box)
            blocks.append((instance.property("name") or instance.cell.name, instance.cell.name, box))
    # Spare cells, by island (their DEF names are spare_<island>_<cell>).
    islands = {}
    for instance in top.each_inst():
        match = re.match(r"^spare_(i[0-9]+)_", instance.property("name") or "")
        if match:
            box = instance.dbbox()
            islands[match.group(1)] = islands[match.group(1)] + box if match.group(1) in islands else box
    groups = {}
    for name, number in PIN_LAYERS.items():
        canvas.shapes(pin_layer).insert(top.shapes(layout.layer(number, 251)))
        for shape in top.shapes(layout.layer(number, 2)).each():
            if shape.is_text():
                groups.setdefault(group_of(shape.text_string), []).append(db.DPoint() + shape.text_dtrans.disp)
    if not groups:
        print(f"pin map: no pin labels in {args.def_file}", file=sys.stderr)
        return 1

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("ruler-color", "#000000")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    index = view.show_layout(drawn, True)
    # LABELS
    # A ruler along each group's span of its edge, just inside the die, and each block named at its centre.
    die = top.dbbox_per_layer(layout.layer(*DIE)) if top.shapes(layout.layer(*DIE)).size() else top.dbbox()
    # Rulers on one edge are staggered inwards, so that neighbouring labels stay apart.
    edges = {}
    for group, points in groups.items():
        xs = [point.x for point in points]
        ys = [point.y for point in points]
        if min(ys) > die.top - 1.0:
            edges.setdefault("N", []).append((min(xs), max(xs), group, len(points)))
        elif max(ys) < die.bottom + 1.0:
            edges.setdefault("S", []).append((min(xs), max(xs), group, len(points)))
        elif min(xs) < die.left + 1.0:
            edges.setdefault("W", []).append((min(ys), max(ys), group, len(points)))
        else:
            edges.setdefault("E", []).append((min(ys), max(ys), group, len(points)))
    for edge, spans in edges.items():
        for rank, (low, high, group, count) in enumerate(sorted(spans)):
            inset = 3.0 + 5.0 * (rank % 4) if edge in "NS" else 3.0 + 30.0 * (rank % 2)
            ruler = lay.Annotation()
            if edge == "N":
                ruler.p1, ruler.p2 = db.DPoint(low, die.top - inset), db.DPoint(high, die.top - inset)
            elif edge == "S":
                ruler.p1, ruler.p2 = db.DPoint(low, die.bottom + inset), db.DPoint(high, die.bottom + inset)
            elif edge == "W":
                ruler.p1, ruler.p2 = db.DPoint(die.left + inset, low), db.DPoint(die.left + inset, high)
            else:
                ruler.p1, ruler.p2 = db.DPoint(die.right - inset, low), db.DPoint(die.right - inset, high)
            ruler.fmt = f"{group} ({count})"
            ruler.fmt_x = ruler.fmt_y = ""
            ruler.style = lay.Annotation.StyleArrowBoth
            ruler.outline = lay.Annotation.OutlineDiag
            view.insert_annotation(ruler)
    # The die and the blocks are drawn as box outlines.
    outlines = [(die, "")] + [(box.to_dtype(layout.dbu), f"{name.split('.')[-1]} ({master})")
                              for name, master, box in blocks]
    for box, label in outlines:
        outline = lay.Annotation()
        outline.p1, outline.p2 = box.p1, box.p2
        outline.fmt = label
        outline.fmt_x = outline.fmt_y = ""
        outline.style = lay.Annotation.StyleLine
        outline.outline = lay.Annotation.OutlineBox
        view.insert_annotation(outline)
    # Each island of spare cells as a box a few um larger than its cells, named with its count.
    for island, box in sorted(islands.items()):
        marker = lay.Annotation()
        marker.p1, marker.p2 = box.enlarged(2.5, 2.5).p1, box.enlarged(2.5, 2.5).p2
        marker.fmt = island
        marker.fmt_x = marker.fmt_y = ""
        marker.style = lay.Annotation.StyleLine
        marker.outline = lay.Annotation.OutlineBox
        view.insert_annotation(marker)
    title = lay.Annotation()
    title.p1 = title.p2 = db.DPoint(die.left, die.top + 8.0)
    spares = f", {len(islands)} islands of spare cells (i..)" if islands else ""
    title.fmt = f"{top.name}, {die.width():.1f} x {die.height():.1f} um, pins by group (count){spares}, run {args.run}"
    title.style = lay.Annotation.StyleLine
    view.insert_annotation(title)

    view.zoom_box(die.enlarged(40.0, 30.0))
    view.save_image(args.output, 2400, int(2400 * (die.height() + 60.0) / (die.width() + 80.0)))
    if not os.path.isfile(args.output):
        print(f"pin map: {args.output} not written", file=sys.stderr)
        return 1
    print(f"{args.output}: {len(groups)} pin groups, {len(blocks)} blocks, {len(islands)} spare islands, layout view {index}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
