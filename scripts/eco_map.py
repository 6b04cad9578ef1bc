# Draws the change map of release 1.2's metal-only change (runs/route_lookup_eco.png) from the top's
# routed DEF of that change (7_eco). Release 1.3 takes the change from the RTL, so the metal-only stage
# and this script's make rule left the build; both stand at release 1.2's commit, where the map was made.
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ROUTING = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
OUTLINE = (236, 0)
DIE = (235, 0)
CHANGE = (1000, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--blocks", nargs="+", required=True, help="masters to outline")
    parser.add_argument("--nets", default="mem_error*", help="the change's own nets, by glob")
    parser.add_argument("--run", required=True, help="run named in the title")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        print(f"change map: {args.def_file} not found", file=sys.stderr)
        return 1

    # WIRES WITH THEIR NETS
    entries = ["DIEAREA : 235/0", "OUTLINE : 236/0"] + [f"{name} : {number}/0" for name, number in ROUTING.items()]
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = db.LayerMap.from_string("\n".join(entries))
    config.create_other_layers = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_routing = True
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    config.produce_pins = False
    config.produce_labels = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE : 236/0"
    config.net_property_name = "net"
    config.instance_property_name = "name"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    drawn = db.Layout()
    drawn.dbu = layout.dbu
    canvas = drawn.create_cell(top.name)
    change_layer = drawn.layer(*CHANGE)
    pattern = re.compile("^" + re.escape(args.nets).replace("\\*", ".*") + "$")
    wires = 0
    length = 0.0
    for number in ROUTING.values():
        for shape in top.shapes(layout.layer(number, 0)).each():
            net = shape.property("net")
            if net and pattern.match(str(net)):
                canvas.shapes(change_layer).insert(shape.polygon.sized(int(0.6 / layout.dbu)))
                box = shape.dbbox()
                length += max(box.width(), box.height())
                wires += 1
    if wires == 0:
        print(f"change map: no wire of a net matching {args.nets} in {args.def_file}", file=sys.stderr)
        return 1

    # CELLS OF THE CHANGE
    # A spare cell belongs to the change when one of its pins is on a net of the change. The DEF's
    # connections are read from its NETS section.
    with open(args.def_file) as source:
        text = source.read()
    used = set()
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))+)", text, re.MULTILINE):
        if pattern.match(match.group(1)):
            used.update(name for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)) if name != "PIN")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("ruler-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(drawn, True)
    die = top.dbbox_per_layer(layout.layer(*DIE)) if top.shapes(layout.layer(*DIE)).size() else top.dbbox()
    marks = [(die, "")]
    for instance in top.each_inst():
        name = instance.property("name") or ""
        if instance.cell.name in args.blocks:
            label = f"{name} ({instance.cell.name})" if instance.cell.name in ("lookup_bank", "chunk_fill") else instance.cell.name
            marks.append((instance.dbbox(), label))
        elif name in used:
            island = re.match(r"^spare_(i[0-9]+)_", name)
            marks.append((instance.dbbox().enlarged(1.5, 1.5), island.group(1) if island and name.endswith(("_7", "_8", "_0")) else ""))
    for box, label in marks:
        annotation = lay.Annotation()
        annotation.p1, annotation.p2 = box.p1, box.p2
        annotation.fmt = label
        annotation.fmt_x = annotation.fmt_y = ""
        annotation.style = lay.Annotation.StyleLine
        annotation.outline = lay.Annotation.OutlineBox
        view.insert_annotation(annotation)
    title = lay.Annotation()
    title.p1 = title.p2 = db.DPoint(die.left, die.top + 8.0)
    title.fmt = (f"{top.name}: nets of the metal-only change ({args.nets}, about {length:.0f} um of wire) and the "
                 f"{sum(1 for name in used if name.startswith('spare_'))} spare cells they join, run {args.run}")
    title.style = lay.Annotation.StyleLine
    view.insert_annotation(title)
    view.set_config("cell-box-visible", "false")
    view.add_missing_layers()
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        node.fill_color = node.frame_color = 0xd01010
        node.dither_pattern = 0
        node.width = 2
        view.set_layer_properties(properties, node)
        properties.next()
    view.max_hier()
    view.zoom_box(die.enlarged(40.0, 30.0))
    view.save_image(args.output, 2400, int(2400 * (die.height() + 60.0) / (die.width() + 80.0)))
    if not os.path.isfile(args.output):
        print(f"change map: {args.output} not written", file=sys.stderr)
        return 1
    print(f"{args.output}: {wires} wires, {length:.0f} um, {len(used)} cells, layout view {index}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
