# Metal revision patch picture

import os
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

picture_width = 900
inputs = {name: os.environ.get(name, "") for name in ("PICTURE_DEF", "PICTURE_GDS", "PICTURE_PLAN")}
for name, path in inputs.items():
    if not path or not os.path.isfile(path):
        raise SystemExit(f"picture: no {name} file at '{path}'")
def_file = inputs["PICTURE_DEF"]
gds_file = inputs["PICTURE_GDS"]
plan_file = inputs["PICTURE_PLAN"]
picture_file = os.environ.get("PICTURE_FILE", "")
if not picture_file:
    raise SystemExit("picture: PICTURE_FILE is not set")
print(f"picture: reading {plan_file}, {def_file} and {gds_file}")

# Read the used spares and the changed nets from the plan
used_spares = {}
changed_nets = []
with open(plan_file) as stream:
    for line in stream:
        words = line.split()
        if words[:1] == ["spare"]:
            if len(words) < 5 or words[3] != "group":
                raise SystemExit(f"picture: unexpected spare line in {plan_file}: {line.strip()}")
            used_spares[words[1]] = {"cell": words[2], "group": words[4]}
        elif words[:1] == ["net"]:
            changed_nets.append(words[1])
if not used_spares and not changed_nets:
    raise SystemExit(f"picture: no used spares and no changed nets in {plan_file}")
print(f"picture: {len(used_spares)} used spares and {len(changed_nets)} changed nets in the plan")

# Find the design, the supplies, the spare pool and the changed nets in the DEF
# Every spare instance is kept, so that the unused part of each used group can be outlined.
design = None
def_units = None
supply_nets = set()
spares = {}
net_texts = {}
wanted_nets = set(changed_nets)
section = None
statement = []
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                def_units = int(words[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if words[0] == "-":
            statement = []
        statement += words
        if statement[-1] != ";":
            continue
        name = statement[1].replace("\\", "")
        if section == "SPECIALNETS":
            supply_nets.add(name)
        elif section == "COMPONENTS" and name.startswith("spare_"):
            place = statement.index("(")
            spares[name] = {"cell": statement[2], "x": int(statement[place + 1]), "y": int(statement[place + 2]),
                            "orient": statement[place + 4]}
        elif section == "NETS" and name in wanted_nets:
            net_texts[name] = statement
        statement = []
if design is None or def_units is None:
    raise SystemExit(f"picture: no design name or units in {def_file}")
for name, spare in used_spares.items():
    if name not in spares:
        raise SystemExit(f"picture: used spare {name} is not placed in {def_file}")
    if spares[name]["cell"] != spare["cell"]:
        raise SystemExit(f"picture: used spare {name} is a {spares[name]['cell']} in {def_file}, "
                         f"not the {spare['cell']} of the plan")
missing = [name for name in changed_nets if name not in net_texts]
if missing:
    raise SystemExit(f"picture: changed nets not in {def_file}: {' '.join(missing)}")

# Take the via positions of the changed nets from their routing
via_points = []
for name in changed_nets:
    words = net_texts[name]
    point = None
    for index, word in enumerate(words):
        if word == "(" and words[index - 1] == "RECT":
            continue
        if word == "(" and index + 2 < len(words) and re.fullmatch(r"-?\d+|\*", words[index + 1]):
            x = words[index + 1]
            y = words[index + 2]
            point = (int(x) if x != "*" else point[0], int(y) if y != "*" else point[1])
        elif word == ")" and point is not None and index + 1 < len(words):
            following = words[index + 1]
            if following not in ("NEW", "(", ";", "+", "RECT", "MASK") and not following.startswith("+"):
                via_points.append(point)
    if "ROUTED" not in words:
        raise SystemExit(f"picture: changed net {name} has no routing in {def_file}")

# Read the layout
source = db.Layout()
source.read(gds_file)
top = source.cell(design)
if top is None:
    raise SystemExit(f"picture: no cell {design} in {gds_file}")
dbu = source.dbu
scale = 1.0 / (def_units * dbu)
boundary_index = source.find_layer(100, 0)


def cell_size(cell):
    box = cell.bbox(boundary_index) if boundary_index is not None else db.Box()
    return cell.bbox() if box.empty() else box


# Box the spares, from their DEF placement and the size of their cell in the layout
spare_boxes = {}
for name, spare in spares.items():
    cell = source.cell(spare["cell"])
    if cell is None:
        if name in used_spares:
            raise SystemExit(f"picture: no cell {spare['cell']} in {gds_file} for {name}")
        continue
    size = cell_size(cell)
    width, height = size.width(), size.height()
    if spare["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = round(spare["x"] * scale)
    bottom = round(spare["y"] * scale)
    spare_boxes[name] = db.Box(left, bottom, left + width, bottom + height)
used_box = db.Box()
for name in used_spares:
    used_box += spare_boxes[name]

# Collect the changed nets' wires by layer, with their extent
metals = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
changed_wires = {layer: db.Region() for layer in metals}
net_boxes = {name: db.Box() for name in changed_nets}
for layer, number in metals.items():
    index = source.find_layer(number, 0)
    if index is None:
        raise SystemExit(f"picture: no layer {layer} ({number}/0) in {gds_file}")
    for shape in top.shapes(index).each():
        if not shape.has_prop_id():
            continue
        net_name = shape.property(1)
        if net_name in net_boxes:
            net_boxes[net_name] += shape.bbox()
            changed_wires[layer].insert(shape.polygon)
unrouted = [name for name, box in net_boxes.items() if box.empty()]
if unrouted:
    raise SystemExit(f"picture: no M2 to M7 wires of {' '.join(unrouted)} in {gds_file}")

# Choose the region
# A changed net whose wiring reaches more than the reach beyond the used spares does not widen the
# region: it is drawn up to the region edge, and named below.
reach = round(10 / dbu)
margin = round(1 / dbu)
near_box = used_box.enlarged(reach, reach) if not used_box.empty() else db.Box()
region_box = db.Box(used_box)
far_nets = []
for name in changed_nets:
    if near_box.empty() or near_box.contains(net_boxes[name].p1) and near_box.contains(net_boxes[name].p2):
        region_box += net_boxes[name]
    else:
        far_nets.append(name)
if region_box.empty() or region_box.area() == 0:
    raise SystemExit("picture: the patch region is empty")
region_box = region_box.enlarged(margin, margin)
pixel = region_box.width() / picture_width

# Sort the instances in the region into tiles, logic cells, fill and unused spares
fill_pattern = re.compile(r"^(FILLER|DECAP|TAPCELL)")
tiles = db.Region()
fill_cells = db.Region()
logic_cells = db.Region()
for instance in top.each_overlapping_inst(region_box):
    cell = instance.cell
    if cell.name.upper().startswith("VIA"):
        continue
    box = cell_size(cell).transformed(instance.cplx_trans)
    if box.width() * dbu > 10 and box.height() * dbu > 10:
        tiles.insert(box)
    elif fill_pattern.match(cell.name):
        fill_cells.insert(box)
    else:
        logic_cells.insert(box)
used_groups = {spare["group"] for spare in used_spares.values()}
spare_pattern = re.compile(r"^spare_(\w+?)_\d+_")
spare_pool = db.Region()
used_cells = db.Region()
for name, box in spare_boxes.items():
    match = spare_pattern.match(name)
    if name in used_spares:
        used_cells.insert(box)
    elif match and match.group(1) in used_groups and box.overlaps(region_box):
        spare_pool.insert(box)
print(f"picture: {tiles.count()} tiles, {logic_cells.count()} logic cells and {fill_cells.count()} fill cells "
      f"in the region")

# Collect the other signal wires in the region
# The supply grid is left out, since its rails and straps would hide the signal wires.
other_wires = db.Region()
for layer, number in metals.items():
    index = source.find_layer(number, 0)
    for shape in top.shapes(index).each_overlapping(region_box):
        net_name = shape.property(1) if shape.has_prop_id() else None
        if net_name in supply_nets or net_name in net_boxes:
            continue
        other_wires.insert(shape.polygon)
clip = db.Region(region_box)
other_wires &= clip
for layer in metals:
    changed_wires[layer] &= clip
drawn_nets = sum(1 for name in changed_nets if net_boxes[name].overlaps(region_box))

# Widen the changed wires and their vias to whole pixels
for layer in metals:
    changed_wires[layer] = changed_wires[layer].sized(int(0.7 * pixel)).merged()
vias = db.Region()
for x, y in via_points:
    center = db.Point(round(x * scale), round(y * scale))
    if region_box.contains(center):
        vias.insert(db.Box(center, center).enlarged(int(1.3 * pixel), int(1.3 * pixel)))


# Outline each box on its own, so that abutting cells stay apart
def outlines(boxes, width):
    inset = round(width * pixel)
    rings = db.Region()
    for polygon in boxes.each():
        box = polygon.bbox()
        rings.insert(db.Region(box) - db.Region(box.enlarged(-inset, -inset)))
    return rings


used_outlines = outlines(used_cells, 1.2)
pool_outlines = outlines(spare_pool, 0.8)
tile_outlines = outlines(tiles, 1.0)
cell_outlines = outlines(logic_cells, 0.5)

# Label the used spares
# Each group's labels are stacked above its upper row and below its lower row, the label of the
# outermost cell nearest to the row, so that the leaders never cross a label. The labels use the
# view's own font, whose characters are about 8.5 pixels wide and 16 high, so 9 pixels a character
# are allowed.
advance = 9 * pixel
step = round(17 * pixel)
labels = db.Texts()
label_boxes = []
leaders = db.Region()


def add_label(string, x, y):
    text = db.Text(string, db.Trans(x, y))
    text.valign = db.VAlign.VAlignCenter
    labels.insert(text)
    return db.Box(x, y - round(8 * pixel), x + round(len(string) * advance), y + round(8 * pixel))


for group in sorted(used_groups):
    members = [name for name, spare in used_spares.items() if spare["group"] == group]
    group_box = db.Box()
    for name in members:
        group_box += spare_boxes[name]
    middle = group_box.center().y
    above = sorted((name for name in members if spare_boxes[name].center().y >= middle),
                   key=lambda name: spare_boxes[name].center().x)
    below = sorted((name for name in members if spare_boxes[name].center().y < middle),
                   key=lambda name: spare_boxes[name].center().x)
    for side, names in ((1, above), (-1, below)):
        for rank, name in enumerate(reversed(names)):
            box = spare_boxes[name]
            edge = box.top if side > 0 else box.bottom
            base = (group_box.top if side > 0 else group_box.bottom) + side * (round(22 * pixel) + rank * step)
            x = box.center().x
            leaders.insert(db.Box(x - round(0.6 * pixel), min(edge, base), x + round(0.6 * pixel), max(edge, base)))
            label_boxes.append(add_label(name, x + round(4 * pixel), base))
crowded = any(first.overlaps(second) for index, first in enumerate(label_boxes) for second in label_boxes[index + 1:])
if crowded:
    labels = db.Texts()
    leaders = db.Region()
    label_boxes = []
    print("picture: spare labels left out, since they would overlap")
target_box = db.Box(region_box)
for box in label_boxes:
    target_box += box.enlarged(round(4 * pixel), round(4 * pixel))

# Draw the legend and a scale bar in a band under the region
band = round(30 * pixel)
legend_middle = target_box.bottom - round(15 * pixel)
metal_styles = {"M2": 0x2f5fd0, "M3": 0x1f9a4a, "M4": 0xe07b10, "M5": 0x8a3fd0, "M6": 0x0d96a6, "M7": 0xd0306e}
spare_color = 0xe3000f
ink_color = 0x202428
legend = {}
half = round(5 * pixel)
x = target_box.left + round(8 * pixel)
for name, color in list(metal_styles.items()) + [("used spare cell", spare_color)]:
    legend.setdefault(color, db.Region()).insert(db.Box(x, legend_middle - half, x + 2 * half, legend_middle + half))
    x = add_label(name, x + 2 * half + round(5 * pixel), legend_middle).right + round(16 * pixel)
region_um = region_box.width() * dbu
bar_um = max([1] + [value for value in (2, 5, 10, 20, 50, 100) if value <= region_um / 5])
bar_right = target_box.right - round(70 * pixel)
bar = db.Box(bar_right - round(bar_um / dbu), legend_middle - round(1.5 * pixel), bar_right,
             legend_middle + round(1.5 * pixel))
scale_bar = db.Region(bar)
for end in (bar.left, bar.right - round(1.5 * pixel)):
    scale_bar.insert(db.Box(end, legend_middle - half, end + round(1.5 * pixel), legend_middle + half))
legend.setdefault(ink_color, db.Region()).insert(scale_bar)
add_label(f"{bar_um} um", bar.right + round(6 * pixel), legend_middle)
target_box += db.Box(target_box.left, target_box.bottom - band, target_box.right, target_box.bottom)

# Stack the layers from the bottom: colour and opacity
layers = [
    ("region", db.Region(region_box), 0xf7f7f4, 1.0),
    ("tiles", tiles & clip, 0xe2e8ef, 1.0),
    ("fill cells", fill_cells & clip, 0xf0ebdd, 1.0),
    ("logic cells", logic_cells & clip, 0xeedcb4, 1.0),
    ("cell outlines", cell_outlines & clip, 0xb89a5e, 0.3),
    ("tile outlines", tile_outlines & clip, 0x2b3644, 0.8),
    ("other wires", other_wires, 0x50565e, 0.22),
    ("spare pool", pool_outlines & clip, 0x50565e, 0.8),
]
for layer, wires in changed_wires.items():
    layers.append((layer, wires, metal_styles[layer], 0.95))
layers += [
    ("vias", vias, ink_color, 0.85),
    ("used spares", used_cells, spare_color, 0.55),
    ("used outlines", used_outlines, spare_color, 1.0),
    ("leaders", leaders, ink_color, 0.9),
]
layers += [("legend", shapes, color, 1.0) for color, shapes in legend.items()]
layers.append(("labels", labels, ink_color, 1.0))

picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(design)
for number, (name, shapes, color, opacity) in enumerate(layers, 1):
    canvas.shapes(picture.layer(number, 0)).insert(shapes)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("drawing-workers", "2")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(picture, False)
view.max_hier()

# Draw each layer alone in white on black, four times finer than the picture, for its coverage
# The faint wires are far below a pixel wide, so their coverage is lifted by a power of 0.6. The
# labels are drawn at a quarter of the resolution, which keeps the font at its size on screen, and
# get a white halo so that they read over the wires.
target = target_box.to_dtype(dbu)
picture_height = round(picture_width * target.height() / target.width())
detail = 4
image = numpy.ones((picture_height, picture_width, 3))
for number, (name, shapes, color, opacity) in enumerate(layers, 1):
    node = lay.LayerProperties()
    node.source = f"{number}/0@1"
    node.fill_color = 0xffffff
    node.frame_color = 0xffffff
    node.dither_pattern = 0
    view.clear_layers()
    view.insert_layer(view.end_layers(), node)
    oversampling, resolution = (1, 1.0 / detail) if name == "labels" else (2, 0.0)
    pixels = view.get_pixels_with_options(picture_width * detail, picture_height * detail, 0, oversampling,
                                          resolution, target)
    words = numpy.frombuffer(pixels.to_bytes(), dtype=numpy.uint32, offset=8)
    coverage = ((words >> 8) & 255).reshape(picture_height, detail, picture_width, detail)
    coverage = coverage.mean(axis=(1, 3)).reshape(picture_height, picture_width, 1) / 255.0
    if name == "other wires":
        coverage = coverage ** 0.6
    if name == "labels":
        halo = numpy.pad(coverage, ((2, 2), (2, 2), (0, 0)))
        halo = numpy.max([halo[2 + dy:2 + dy + picture_height, 2 + dx:2 + dx + picture_width]
                          for dy in range(-2, 3) for dx in range(-2, 3)], axis=0)
        halo = numpy.minimum(1.0, 2 * halo)
        image = image * (1 - 0.85 * halo) + 0.85 * halo
    rgb = numpy.array([(color >> shift) & 255 for shift in (16, 8, 0)]) / 255.0
    image = image * (1 - opacity * coverage) + rgb * opacity * coverage


# Map colours to the nearest of a palette
def nearest(colors, palette):
    result = numpy.empty(len(colors), dtype=numpy.uint8)
    for start in range(0, len(colors), 4096):
        chunk = colors[start:start + 4096]
        result[start:start + 4096] = ((chunk[:, None, :] - palette[None]) ** 2).sum(axis=2).argmin(axis=1)
    return result


# Reduce to 128 colours by median cut, weighted by pixel count, then refine the palette
# The key's colours are kept exactly, since the swatch of a layer that the region lacks is too
# small to hold its own entry.
key = list(metal_styles.values()) + [spare_color, ink_color, 0xffffff]
key_colors = numpy.array([[(color >> shift) & 255 for shift in (16, 8, 0)] for color in key], dtype=float)
codes = numpy.round(image * 255).astype(numpy.uint32)
codes = (codes[..., 0] << 16) | (codes[..., 1] << 8) | codes[..., 2]
values, inverse, counts = numpy.unique(codes, return_inverse=True, return_counts=True)
colors = numpy.stack([(values >> shift) & 255 for shift in (16, 8, 0)], axis=1).astype(float)
weights = counts.astype(float)
boxes = [numpy.arange(len(colors))]
while len(boxes) < 128 - len(key_colors):
    spans = [(colors[box].max(axis=0) - colors[box].min(axis=0)).max() * weights[box].sum()
             if len(box) > 1 else -1 for box in boxes]
    if max(spans) <= 0:
        break
    box = boxes.pop(int(numpy.argmax(spans)))
    axis = (colors[box].max(axis=0) - colors[box].min(axis=0)).argmax()
    box = box[numpy.argsort(colors[box, axis], kind="stable")]
    cumulative = numpy.cumsum(weights[box])
    cut = min(max(int(numpy.searchsorted(cumulative, cumulative[-1] / 2)) + 1, 1), len(box) - 1)
    boxes += [box[:cut], box[cut:]]
palette = numpy.array([numpy.average(colors[box], axis=0, weights=weights[box]) for box in boxes])
for _ in range(4):
    assignment = nearest(colors, palette)
    for index in range(len(palette)):
        members = assignment == index
        if members.any():
            palette[index] = numpy.average(colors[members], axis=0, weights=weights[members])
palette = numpy.vstack([numpy.round(palette), key_colors])
indexed = nearest(colors, palette)[inverse.reshape(picture_height, picture_width)]


# Write an indexed PNG
def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


rows = b"".join(b"\x00" + row.tobytes() for row in indexed)
with open(picture_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(png_chunk(b"IHDR", struct.pack(">IIBBBBB", picture_width, picture_height, 8, 3, 0, 0, 0)))
    stream.write(png_chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
    stream.write(png_chunk(b"IDAT", zlib.compress(rows, 9)))
    stream.write(png_chunk(b"IEND", b""))

# Report the region
area = region_box.to_dtype(dbu)
for name in far_nets:
    extent = net_boxes[name].to_dtype(dbu)
    print(f"picture: {name} reaches beyond the region to x {extent.left:.1f} to {extent.right:.1f} um, "
          f"y {extent.bottom:.1f} to {extent.top:.1f} um, and is cut at its edge")
print(f"picture: region x {area.left:.1f} to {area.right:.1f} um, y {area.bottom:.1f} to {area.top:.1f} um "
      f"({area.width():.1f} x {area.height():.1f} um), {len(used_spares)} used spares and {drawn_nets} of "
      f"{len(changed_nets)} changed nets drawn, scale bar {bar_um} um")
print(f"picture: {picture_width} x {picture_height} written to {picture_file}, "
      f"{os.path.getsize(picture_file)} bytes")
