import argparse
import hashlib
import os
import re
import sys

import klayout.db as db

# Layers that a change in metal and via layers alone may touch. Everything else, V0 and the cells'
# front-end layers included, is a base layer.
METAL_AND_VIA = re.compile(r"^(M[1-9]|V[1-9])$")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Layer names from the platform's layer properties: "20 / 0 M2 drawing".
def layer_names(path):
    names = {}
    with open(path) as source:
        text = source.read()
    for number, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>", text):
        names[(int(number), int(datatype))] = name
    if not names:
        raise RuntimeError(f"no layer names in {path}")
    return names


# Layers that a cell draws on, its own and those of every cell below it.
def layer_sets(layout):
    own = {}
    for cell in layout.each_cell():
        own[cell.cell_index()] = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                                  for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
    found = {}
    for index in layout.each_cell_bottom_up():
        layers = set(own[index])
        for child in layout.cell(index).each_child_cell():
            layers |= found[child]
        found[index] = layers
    return {layout.cell(index).name: layers for index, layers in found.items()}


def cell_content(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        region = db.Region(shapes)
        texts = sorted(f"{shape.text_string}@{shape.text_trans}" for shape in shapes.each(db.Shapes.STexts))
        layers[(info.layer, info.datatype)] = (region, texts, shapes.size())
    instances = sorted((layout.cell(inst.cell_index).name,
                        f"{inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}") for inst in cell.each_inst())
    return layers, instances


def compare(old_path, new_path, routing):
    old = db.Layout()
    old.read(old_path)
    new = db.Layout()
    new.read(new_path)
    if abs(old.dbu - new.dbu) > 1e-12:
        raise RuntimeError(f"database units differ: {old.dbu} and {new.dbu}")
    differing = {}      # (layer, datatype) -> shapes that differ, as a count of polygons in the XOR
    shape_counts = {}   # (layer, datatype) -> (old, new) own shapes over all cells
    placement = []
    old_sets = layer_sets(old)
    new_sets = layer_sets(new)
    old_cells = {cell.name: cell for cell in old.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    for name in sorted(set(old_cells) | set(new_cells)):
        if name not in old_cells or name not in new_cells:
            only = new_sets if name in new_cells else old_sets
            if not (only.get(name) and all(routing(key) for key in only[name])):
                placement.append(f"cell {name} only in the {'new' if name in new_cells else 'old'} layout")
            continue
        old_layers, old_instances = cell_content(old, old_cells[name])
        new_layers, new_instances = cell_content(new, new_cells[name])
        # A placement of a via cell, which draws on metal and via layers alone, is routing.
        changed = set(old_instances) ^ set(new_instances)
        for child, place in sorted(changed):
            child_layers = old_sets.get(child, set()) | new_sets.get(child, set())
            if child_layers and all(routing(key) for key in child_layers):
                for key in child_layers:
                    differing[key] = differing.get(key, 0) + 1
            else:
                placement.append(f"cell {name}: {child} at {place} is {'new' if (child, place) in new_instances else 'gone'}")
        for key in set(old_layers) | set(new_layers):
            empty = (db.Region(), [], 0)
            old_region, old_texts, old_size = old_layers.get(key, empty)
            new_region, new_texts, new_size = new_layers.get(key, empty)
            counts = shape_counts.get(key, (0, 0))
            shape_counts[key] = (counts[0] + old_size, counts[1] + new_size)
            xor = old_region ^ new_region
            if not xor.is_empty() or old_texts != new_texts:
                differing[key] = differing.get(key, 0) + xor.count() + (1 if old_texts != new_texts else 0)
    return differing, shape_counts, placement


class CheckFailure(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="the check's name in its verdict line")
    parser.add_argument("--level", required=True)
    parser.add_argument("--old", required=True, help="the earlier release's GDS")
    parser.add_argument("--new", required=True, help="the later release's GDS")
    parser.add_argument("--recorded", required=True, help="hashes of the earlier release")
    parser.add_argument("--recorded-name", required=True, help="the earlier GDS's name in that file")
    parser.add_argument("--layers", required=True, help="the platform's layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        summary = listing(args)
    except (CheckFailure, RuntimeError, OSError) as failure:
        print(f"CHECK {args.name}: FAIL ({failure})")
        return 1
    print(summary)
    print(f"CHECK {args.name}: PASS")
    return 0


def listing(args):
    for path in (args.old, args.new, args.recorded, args.layers):
        if not os.path.isfile(path):
            raise CheckFailure(f"{path} not found")
    recorded = {}
    with open(args.recorded) as source:
        for line in source:
            if line.strip() and not line.startswith("#"):
                value, name = line.split()
                recorded[name] = value
    if args.recorded_name not in recorded:
        raise CheckFailure(f"{args.recorded_name} is not in {args.recorded}")
    if digest(args.old) != recorded[args.recorded_name]:
        raise CheckFailure(f"{args.old} is not the recorded {args.recorded_name}")

    names = layer_names(args.layers)

    def routing(key):
        return bool(METAL_AND_VIA.match(names.get(key, "unnamed")))

    differing, counts, placement = compare(args.old, args.new, routing)
    for key in differing:
        counts.setdefault(key, (0, 0))
    rows = []
    base_changed = []
    for key in sorted(counts):
        name = names.get(key, "unnamed")
        kind = "metal/via" if routing(key) else "base"
        verdict = "differs" if key in differing else "same"
        if verdict == "differs" and kind == "base":
            base_changed.append(f"{key[0]}/{key[1]} {name}")
        rows.append(f"{key[0]:>4}/{key[1]:<4} {name:<10} {kind:<10} {counts[key][0]:>9} {counts[key][1]:>9}  {verdict}"
                    + (f" ({differing[key]} polygons or via placements)" if key in differing else ""))
    different = [f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}" for key in sorted(differing)]
    lines = [f"GDS layers of {args.level}: {args.old} (SHA-256 as recorded for {args.recorded_name}) against {args.new}",
             f"{'layer':<9} {'name':<10} {'kind':<10} {'old':>9} {'new':>9}  verdict (own shapes of every cell)", *rows]
    lines += [f"placement: {line}" for line in placement] or ["placement: every cell holds the same cells in the same places"]
    lines.append(f"layers that differ: {', '.join(different) if different else 'none'}")
    lines.append("base layers: " + ("changed: " + ", ".join(base_changed) if base_changed else "unchanged"))
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if base_changed:
        raise CheckFailure(f"base layers changed: {', '.join(base_changed)}")
    if placement:
        raise CheckFailure(f"placement changed: {placement[0]}" + (f" and {len(placement) - 1} more" if len(placement) > 1 else ""))
    return f"{len(different)} metal and via layers differ, base layers unchanged"


if __name__ == "__main__":
    sys.exit(main())
