import argparse
import fnmatch
import re
import sys

import klayout.db as db

# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--empty", action="append", default=[], help="cells that have no GDS, by glob")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# LAYER MAP
# The platform's GDS numbers: routing on datatype 0, pins on 251 and labels on 2.
layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
vias = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}
entries = ["BOUNDARY : 100/0", "DIEAREA : 235/0"]
for name, number in layers.items():
    entries += [f"{name} : {number}/0", f"{name}.PIN : {number}/251", f"{name}.LABEL : {number}/2"]
entries += [f"{name} : {number}/0" for name, number in vias.items()]

# DEF WITH LEF ABSTRACTS
config = db.LEFDEFReaderConfiguration()
config.layer_map = db.LayerMap.from_string("\n".join(entries))
config.create_other_layers = False
config.lef_files = args.lef
config.read_lef_with_def = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_regions = False
config.produce_placement_blockages = False
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = 251
config.produce_labels = True
config.labels_suffix = ".LABEL"
config.labels_datatype = 2
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.dbu = 0.00025

options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)

# CELL AND MACRO GDS
# Each cell that the DEF placed takes its drawn layout from the GDS files in place of its abstract.
# A name found in several files is taken from the first, so a partition's copies of the cells are not
# drawn over the platform's.
drawn = {}
for path in args.gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        drawn.setdefault(cell.name, (library, cell.cell_index()))

macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

missing = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    if cell.name in drawn:
        cell.clear()
        mapping = db.CellMapping()
        library, index = drawn[cell.name]
        mapping.for_single_cell_full(layout, cell.cell_index(), library, index)
        layout.copy_tree_shapes(library, mapping)
    elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
        cell.clear()
    else:
        missing.append(cell.name)

if missing:
    print("cells without GDS: " + " ".join(sorted(missing)[:20]), file=sys.stderr)
    sys.exit(1)

# MIRRORED BLOCKS
# The DEF reader places a flipped hardened block about its own origin, as if it had no width, so a bank
# placed FN landed one width west of its place. Each block instance is set again from its DEF place and
# orientation and the SIZE in its LEF, so that its outline's lower left corner lies at the DEF place.
sizes = {}
for path in args.lef:
    with open(path) as lef:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", lef.read(), re.MULTILINE | re.DOTALL):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.MULTILINE):
                size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body, re.MULTILINE)
                sizes[name] = (float(size.group(1)), float(size.group(2)))

with open(args.def_file) as source:
    text = source.read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
orientations = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
places = {}
for master, x, y, orientation in re.findall(
        r"^\s*-\s+\S+\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.MULTILINE):
    if master in sizes:
        places.setdefault(master, []).append((int(x) / units, int(y) / units, orientation))

top = layout.top_cell()
moved = 0
for instance in list(top.each_inst()):
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    found = [p for p in places.get(name, [])
             if abs(instance.dcplx_trans.disp.x - p[0]) < 1e-3 and abs(instance.dcplx_trans.disp.y - p[1]) < 1e-3]
    if len(found) != 1:
        continue
    x, y, orientation = found[0]
    rotation = db.DTrans(orientations[orientation], db.DVector(0, 0))
    outline = rotation * db.DBox(0, 0, width, height)
    wanted = db.DCplxTrans(db.DTrans(orientations[orientation], db.DVector(x - outline.left, y - outline.bottom)))
    placed = instance.dcplx_trans * db.DBox(0, 0, width, height)
    if abs(placed.left - x) > 1e-3 or abs(placed.bottom - y) > 1e-3:
        instance.dcplx_trans = wanted
        moved += 1
print(f"{moved} block instances set again from their DEF place and orientation")

save = db.SaveLayoutOptions()
save.format = "GDS2"
# No dates in the header, so that the same layout always gives the same file.
save.gds2_write_timestamps = False
layout.write(args.output, save)
print(f"wrote {args.output}: {layout.cells()} cells")
