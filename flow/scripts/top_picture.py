# Top layout picture

import os
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

gds_file = os.environ["PICTURE_GDS"]
def_file = os.environ["PICTURE_DEF"]
picture_file = os.environ["PICTURE_FILE"]
picture_width = 800
print(f"picture: reading {def_file} and {gds_file}")

# Find the design, the supply nets and the clock nets in the DEF
design = None
supply_nets = set()
clock_nets = set()
section = None
net = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] in ("SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("SPECIALNETS", "NETS"):
            section = None
        elif section and words[0] == "-":
            net = words[1].replace("\\", "")
            if section == "SPECIALNETS":
                supply_nets.add(net)
        if section == "NETS" and "+ USE CLOCK" in line:
            clock_nets.add(net)
if design is None or not supply_nets or not clock_nets:
    raise SystemExit(f"picture: no design, supply nets or clock nets in {def_file}")

source = db.Layout()
source.read(gds_file)
top = source.cell(design)
if top is None:
    raise SystemExit(f"picture: no cell {design} in {gds_file}")
dbu = source.dbu
print(f"picture: {design}, {len(clock_nets)} clock nets, supplies {' '.join(sorted(supply_nets))}")

# Die area
die = db.Box()
outline_index = source.find_layer(235, 0)
if outline_index is not None:
    die = top.bbox(outline_index)
if die.empty():
    die = top.bbox()

# Sort the instances into tiles, logic cells and fill
boundary_index = source.find_layer(100, 0)
fill_pattern = re.compile(r"^(FILLER|DECAP|TAPCELL)")
tiles = db.Region()
fill_cells = db.Region()
logic_cells = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.upper().startswith("VIA"):
        continue
    box = cell.bbox(boundary_index) if boundary_index is not None else db.Box()
    if box.empty():
        box = cell.bbox()
    box = box.transformed(instance.cplx_trans)
    if box.width() * dbu > 10 and box.height() * dbu > 10:
        tiles.insert(box)
    elif fill_pattern.match(cell.name):
        fill_cells.insert(box)
    else:
        logic_cells.insert(box)
print(f"picture: {tiles.count()} tiles, {logic_cells.count()} logic cells, {fill_cells.count()} fill cells")
if tiles.is_empty() or logic_cells.is_empty():
    raise SystemExit(f"picture: no tiles or no logic cells in {design}")

# Sort the wires by layer and net
# The supply grid is left out, since its straps on M5 to M9 would hide the signal wires.
metals = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
signals = {name: db.Region() for name in metals}
clock_trunk = db.Region()
clock_branches = db.Region()
trunk_pattern = re.compile(r"^(clk|clk_tree_(root|trunk|row|tile).*)$")
for name, number in metals.items():
    index = source.find_layer(number, 0)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        net_name = shape.property(1) if shape.has_prop_id() else None
        if net_name in supply_nets:
            continue
        if shape.is_path():
            geometry = shape.path
        elif shape.is_box():
            geometry = shape.box
        else:
            geometry = shape.polygon
        if net_name in clock_nets:
            (clock_trunk if trunk_pattern.match(net_name) else clock_branches).insert(geometry)
        else:
            signals[name].insert(geometry)
if clock_trunk.is_empty():
    raise SystemExit(f"picture: no wires of the clock trunk in {design}")

# Widen the clock trunk and the tile outlines to whole pixels
pixel = die.width() / picture_width
clock_trunk = clock_trunk.sized(int(1.0 * pixel)).merged()
clock_branches = clock_branches.sized(int(0.15 * pixel)).merged()
tile_outlines = tiles.sized(int(0.8 * pixel)) - tiles.sized(-int(0.8 * pixel))

# Stack the layers from the bottom: colour and opacity
# Wires over the tiles are drawn faint, so that the strip and the channels stand out.
tile_color = 0xe2e8ef
layers = [
    ("die", db.Region(die), 0xf7f7f4, 1.0),
    ("tiles", tiles, tile_color, 1.0),
    ("fill cells", fill_cells, 0xf0ebdd, 1.0),
    ("logic cells", logic_cells, 0xe0a82e, 1.0),
]
metal_styles = {"M2": (0x2f5fd0, 0.25), "M3": (0x1f9a4a, 0.25), "M4": (0xe07b10, 0.35),
                "M5": (0x8a3fd0, 0.4), "M6": (0x0d96a6, 0.4), "M7": (0xd0306e, 0.45)}
for name, wires in signals.items():
    layers.append((name + " over tiles", wires & tiles, metal_styles[name][0], 0.1))
for name, wires in signals.items():
    layers.append((name, wires - tiles, *metal_styles[name]))
layers += [
    ("tile outlines", tile_outlines, 0x2b3644, 1.0),
    ("clock branches", clock_branches, 0xc8102e, 0.6),
    ("clock trunk", clock_trunk, 0xe8112d, 1.0),
]

picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(design)
for number, (name, shapes, color, opacity) in enumerate(layers, 1):
    canvas.shapes(picture.layer(number, 0)).insert(shapes)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("drawing-workers", "2")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(picture, False)
view.max_hier()

# Draw each layer alone in white on black, four times finer than the picture, for its coverage
# Wires are far below a pixel wide, so their coverage is lifted by a power of 0.6 to keep the
# sparse ones in the channels visible.
margin = int(2 / dbu)
target = die.enlarged(margin, margin).to_dtype(dbu)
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
    pixels = view.get_pixels_with_options(picture_width * detail, picture_height * detail, 0, 2, 0.0,
                                          target)
    words = numpy.frombuffer(pixels.to_bytes(), dtype=numpy.uint32, offset=8)
    coverage = ((words >> 8) & 255).reshape(picture_height, detail, picture_width, detail)
    coverage = coverage.mean(axis=(1, 3)).reshape(picture_height, picture_width, 1) / 255.0
    if name.startswith("M"):
        coverage = coverage ** 0.6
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
codes = numpy.round(image * 255).astype(numpy.uint32)
codes = (codes[..., 0] << 16) | (codes[..., 1] << 8) | codes[..., 2]
values, inverse, counts = numpy.unique(codes, return_inverse=True, return_counts=True)
colors = numpy.stack([(values >> shift) & 255 for shift in (16, 8, 0)], axis=1).astype(float)
weights = counts.astype(float)
boxes = [numpy.arange(len(colors))]
while len(boxes) < 128:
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
palette = numpy.round(palette)
indexed = nearest(colors, palette)[inverse.reshape(picture_height, picture_width)]
print(f"picture: {len(values)} colours reduced to {len(palette)}")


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
print(f"picture: {picture_width} x {picture_height} written to {picture_file}, "
      f"{os.path.getsize(picture_file)} bytes")
