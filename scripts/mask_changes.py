#!/usr/bin/env python3
"""Changed masks of a level"""

import argparse
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that carry no mask: outlines, text and marker layers of the kit's table
MARKERS = {"BOUNDARY", "TEXT", "COMP", "DIEAREA", "SRAMDRC"}


def fail(message):
    print(f"FAIL mask_changes: {message}")
    sys.exit(1)


# Read the kit's layer table
# The layer properties give every layer and purpose of the kit. The technology file's stream map
# names a few more (the die area and the cut labels), so both are read.
def kit_layers(kit):
    properties = sorted(glob.glob(os.path.join(kit, "KLayout", "*.lyp")))
    technologies = sorted(glob.glob(os.path.join(kit, "KLayout", "*.lyt")))
    if not properties or not technologies:
        fail(f"no KLayout layer properties and technology file in {kit}/KLayout")
    table = {}
    for path in properties:
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
            if not source:
                continue
            words = (entry.findtext("name") or "").split()
            name = re.match(r"\d+\s*/\s*\d+\s+(\S+)\s*(.*)", " ".join(words))
            key = (int(source.group(1)), int(source.group(2)))
            table[key] = (name.group(1), name.group(2).lower() or "drawing") if name else None
    for path in technologies:
        text = open(path).read()
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
            key = (int(layer), int(datatype))
            base, _, purpose = name.partition(".")
            if table.get(key) is None:
                table[key] = (base, purpose.lower() or "drawing")
    if not table:
        fail(f"no layers in the kit's table in {kit}/KLayout")

    # Name each layer number after its drawing layer
    numbers = {}
    for (layer, datatype), entry in sorted(table.items()):
        if entry and (layer not in numbers or datatype == 0):
            numbers[layer] = entry[0]
    return {key: (numbers.get(key[0], "?"), entry[1] if entry else "drawing") for key, entry in table.items()}


# Sort a layer into metal, base or marker
# Metal and via layers from M1 and V1 up may change. Every other layer of the kit below M1 (wells,
# fins, gates, diffusion, implants, threshold masks, local interconnect and V0) is a base layer.
def layer_class(name):
    if name.upper() in MARKERS:
        return "marker"
    match = re.fullmatch(r"([MV])(\d+)", name)
    if match and int(match.group(2)) >= 1:
        return "metal"
    return "base"


def read_layout(path, top):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    if not layout.has_cell(top):
        fail(f"no cell {top} in {path}")
    return layout


def texts(layout, top, index, window=None):
    if not any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) for cell in layout.each_cell()):
        return []
    if window is None:
        shapes = layout.cell(top).begin_shapes_rec(index)
    else:
        shapes = db.RecursiveShapeIterator(layout, layout.cell(top), index, window, False)
    shapes.shape_flags = db.Shapes.STexts
    found = []
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.append((text.string, text.x, text.y))
        shapes.next()
    return sorted(found)


# Compare the two files cell by cell and layer by layer
# Cells are matched by name. A difference in the top cell, in its own shapes or in the cells that
# it places (the vias of the routing among them), marks its box on the layers it touches; the
# layer is then measured by XOR inside those boxes alone, since the two files agree outside them.
# Each box is grown by one unit, so that a text or a shape on its edge is inside. A difference
# inside any other cell marks the whole layer.
def differences(base, patched, top):
    diff = db.LayoutDiff()
    cell = []
    dirty = {}
    whole = set()
    layers = {}

    def key_of(info):
        return (info.layer, info.datatype)

    def placed_layers(layout, cell_index):
        if (id(layout), cell_index) not in layers:
            child = layout.cell(cell_index)
            layers[(id(layout), cell_index)] = [key_of(layout.get_info(index)) for index in layout.layer_indexes()
                                                if not child.bbox(index).empty()]
        return layers[(id(layout), cell_index)]

    def begin_cell(cell_a, cell_b):
        cell[:] = [(cell_a or cell_b).name]

    def shape(item, properties):
        info = diff.layer_info_a()
        if info.layer < 0:
            info = diff.layer_info_b()
        if cell[0] == top:
            dirty.setdefault(key_of(info), []).append(item.bbox().enlarged(1, 1))
        else:
            whole.add(key_of(info))

    def placement(layout):
        def mark(instance, properties):
            for key in placed_layers(layout, instance.cell_index):
                if cell[0] == top:
                    dirty.setdefault(key, []).append(instance.bbox(layout).enlarged(1, 1))
                else:
                    whole.add(key)
        return mark

    # Keep the first error of a handler, which the comparison would only print as a warning
    # Every handler takes two arguments, and the wrapper names both, because the event passes
    # as many as the handler declares.
    errors = []

    def guarded(handler):
        def call(first, second):
            try:
                handler(first, second)
            except Exception as error:
                errors.append(error)
        return call

    diff.on_begin_cell += guarded(begin_cell)
    for side, layout in (("a", base), ("b", patched)):
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            getattr(diff, f"on_{kind}_in_{side}_only").add(guarded(shape))
        getattr(diff, f"on_instance_in_{side}_only").add(guarded(placement(layout)))
    diff.compare(base, patched, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties)
    if errors:
        fail(f"the cell by cell comparison stopped: {errors[0]!r}")
    return dirty, whole


# Count the shapes of each layer as placed
def flat_counts(layout, top):
    placements = {layout.cell(top).cell_index(): 1}
    counts = {}
    for cell_index in layout.each_cell_top_down():
        number = placements.get(cell_index, 0)
        if not number:
            continue
        cell = layout.cell(cell_index)
        for instance in cell.each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + number * size
        for index in layout.layer_indexes():
            shapes = cell.shapes(index).size()
            if shapes:
                info = layout.get_info(index)
                key = (info.layer, info.datatype)
                counts[key] = counts.get(key, 0) + number * shapes
    return counts


def main():
    parser = argparse.ArgumentParser(description="List the masks that differ between two GDS files of one level")
    parser.add_argument("base", help="GDS before the change")
    parser.add_argument("patched", help="GDS after the change")
    parser.add_argument("top", help="top cell name")
    parser.add_argument("output", help="table written layer by layer")
    parser.add_argument("--kit", default=os.environ.get("PLATFORM_DIR"), help="platform folder (default $PLATFORM_DIR)")
    parser.add_argument("--regions", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="layer that the stream writer numbered for the DEF's regions, which is no mask")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    if not args.kit:
        fail("no kit folder: set PLATFORM_DIR or give --kit")
    table = kit_layers(args.kit)
    for entry in args.regions:
        match = re.fullmatch(r"(\d+)/(\d+)", entry)
        if not match:
            fail(f"--regions {entry} is not LAYER/DATATYPE")
        table[(int(match.group(1)), int(match.group(2)))] = ("REGIONS", "region")

    # Read both files
    print(f"mask_changes: reading {args.base} and {args.patched}")
    base = read_layout(args.base, args.top)
    patched = read_layout(args.patched, args.top)
    if abs(base.dbu - patched.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} and {patched.dbu} um")
    layers = {}
    for layout in (base, patched):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True
    unknown = sorted(key for key in layers if key not in table)
    if unknown:
        fail("layers not in the kit's table: " + " ".join(f"{layer}/{datatype}" for layer, datatype in unknown))

    # Find where the layers differ
    dirty, whole = differences(base, patched, args.top)
    whole |= {key for key in layers if base.find_layer(*key) is None or patched.find_layer(*key) is None}
    print(f"mask_changes: {len(set(dirty) | whole)} of {len(layers)} layers differ in some cell, "
          f"{len(whole)} of them compared whole, {time.time() - started:.0f} s")

    # Measure each of them: XOR of the merged shapes, and the texts
    store = db.DeepShapeStore()
    store.threads = args.threads
    counts = [flat_counts(layout, args.top) for layout in (base, patched)]
    rows = []
    for key in sorted(layers):
        name, purpose = table[key]
        kind = "marker" if purpose == "region" else layer_class(name)
        area, polygons, moved = 0.0, 0, 0
        if key in dirty or key in whole:
            window = None if key in whole else db.Region(dirty[key]).merged()
            regions = []
            labels = []
            for layout in (base, patched):
                index = layout.find_layer(*key)
                if index is None:
                    regions.append(db.Region())
                    labels.append([])
                elif window is None:
                    regions.append(db.Region(layout.cell(args.top).begin_shapes_rec(index), store))
                    labels.append(texts(layout, args.top, index))
                else:
                    shapes = db.RecursiveShapeIterator(layout, layout.cell(args.top), index, window, True)
                    regions.append(db.Region(shapes) & window)
                    labels.append(texts(layout, args.top, index, window))
            difference = regions[0] ^ regions[1]
            area = difference.area() * base.dbu * base.dbu
            polygons = difference.count()
            moved = len(set(labels[0]) ^ set(labels[1]))
        changed = polygons > 0 or moved > 0
        rows.append((name, key, purpose, kind, counts[0].get(key, 0), counts[1].get(key, 0), changed, area, polygons, moved))
        print(f"  {name:<9} {key[0]:>3}/{key[1]:<3} {purpose:<9} {'changed' if changed else '-'}")

    # Count a metal mask as changed by its drawn shapes, a base layer by any change
    masks = {}
    for name, key, purpose, kind, _, _, changed, *_ in rows:
        if kind == "marker":
            continue
        masks.setdefault(name, [kind, False])
        if changed and (purpose == "drawing" or kind == "base"):
            masks[name][1] = True
    changed_masks = [name for name, (_, changed) in masks.items() if changed]
    changed_base = [name for name in changed_masks if masks[name][0] == "base"]

    with open(args.output, "w") as output:
        output.write(f"# Masks of {args.top}, generated by scripts/mask_changes.py from {args.base} and {args.patched}\n")
        output.write("layer\tgds\tpurpose\tclass\tbase_shapes\tpatched_shapes\tchanged\txor_area_um2\txor_polygons\ttexts_changed\n")
        for name, key, purpose, kind, before, after, changed, area, polygons, moved in rows:
            output.write(f"{name}\t{key[0]}/{key[1]}\t{purpose}\t{kind}\t{before}\t{after}\t{'yes' if changed else 'no'}\t"
                         f"{area:.6f}\t{polygons}\t{moved}\n")

    summary = (f"{len(changed_masks)} of {len(masks)} masks changed ({' '.join(changed_masks) or 'none'}), "
               f"{len(changed_base)} of them base layers ({' '.join(changed_base) or 'none'}), "
               f"table in {args.output}, {time.time() - started:.0f} s")
    if changed_base:
        fail(summary)
    print(f"PASS mask_changes: {summary}")


if __name__ == "__main__":
    main()
