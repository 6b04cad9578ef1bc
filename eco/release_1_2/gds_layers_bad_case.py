import argparse

import klayout.db as db

# Bad inputs for the GDS layer listing, made from a good GDS: a shape on Active (11/0) in the top cell,
# or one standard cell of the top moved by one placement site (0.054 um).
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--kind", choices=["active", "moved"], required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
if args.kind == "active":
    box = top.bbox()
    top.shapes(layout.layer(11, 0)).insert(db.Box(box.left + 1000, box.bottom + 1000, box.left + 1400, box.bottom + 1200))
else:
    for inst in top.each_inst():
        if layout.cell(inst.cell_index).name.endswith("_ASAP7_75t_R"):
            inst.transform(db.Trans(int(round(0.054 / layout.dbu)), 0))
            break
    else:
        raise SystemExit("no standard cell in the top cell")
layout.write(args.out)
