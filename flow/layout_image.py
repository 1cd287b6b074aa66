# Layout picture

import os
import re

import numpy
import pya

width = int(globals().get("width", 900))
lef_dir = globals().get("lef_dir") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
print(f"read {gds} ({top.name})")

# Mark the macros and blocks
# The SRAM views are abstracts, so their cells stream out empty and take their outline from the LEF SIZE.
die_layer = layout.find_layer(235, 0)
macro_layer = layout.layer(1000, 0)
block_layer = layout.layer(1001, 0)
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty():
        lef = os.path.join(lef_dir, cell.name + ".lef")
        with open(lef) as file:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.MULTILINE)
        cell.shapes(macro_layer).insert(pya.DBox(0, 0, float(size.group(1)), float(size.group(2))))
    elif die_layer is not None and not cell.shapes(die_layer).is_empty():
        cell.shapes(block_layer).insert(cell.bbox_per_layer(die_layer))


def flat(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


macros = flat(1000, 0)
blocks = flat(1001, 0)
print(f"found {macros.count()} macros and {blocks.count()} blocks")

# Set the pixel grid
box = top.bbox()
margin = box.width() // 100
box = box.enlarged(margin, margin)
pitch = -(-box.width() // width)
height = max(1, round(box.height() / pitch))


def rgb(color):
    return numpy.array([int(color[i:i + 2], 16) / 255 for i in (1, 3, 5)])


def coverage(region):
    grid = region.rasterize(pya.Point(box.left, box.bottom), pya.Vector(pitch, pitch), width, height)
    return numpy.flipud(numpy.array(grid)) / (pitch * pitch)


def blend(name, alpha, color):
    image[:] = image * (1 - alpha[..., None]) + rgb(color) * alpha[..., None]
    print(f"painted {name} in {color}")


def paint(name, region, color, opacity=1.0, gain=1.0):
    blend(name, opacity * numpy.clip(coverage(region) * gain, 0.0, 1.0), color)


def frame(region, pixels):
    return region - region.sized(-int(pixels * pitch))


image = numpy.ones((height, width, 3)) * rgb("#ffffff")

# Paint the cells
# Cell boundaries on 100/0 fill the rows, and those inside a block get a warmer tone.
cells = coverage(flat(100, 0))
inside = coverage(blocks)
blend("top-level cells", cells * (1 - inside), "#d5d2cb")
blend("block cells", cells * inside, "#eed9c4")

# Paint the routing
# Wires are much narrower than a pixel, so their coverage is boosted to keep single wires visible. The power
# straps (wider than a signal wire on M5 and M6, and on M7 the straps that run more than strap_length um) would
# cover the picture in a regular mesh, so they are left out; M8 and M9 carry power only and are drawn faintly.
signal_width = float(globals().get("signal_width", 0.05))
strap_length = float(globals().get("strap_length", 40.0))


def signal_wires(region):
    narrow = region.with_bbox_min(0, int(signal_width / layout.dbu), False)
    return narrow.with_bbox_max(0, int(strap_length / layout.dbu), False)


paint("M4 signal wires", signal_wires(flat(40, 0)), "#2f6fd6", 0.6, 3.0)
paint("M5 signal wires", signal_wires(flat(50, 0)), "#e0702a", 0.6, 3.0)
paint("M6 signal wires", signal_wires(flat(60, 0)), "#1f9c5b", 0.6, 3.0)
paint("M7 signal wires", signal_wires(flat(70, 0)), "#8d44ad", 0.8, 3.0)
paint("M8 straps", flat(80, 0), "#e8c547", 0.08)
paint("M9 straps", flat(90, 0), "#c9a227", 0.12)

# Paint the macros and outlines
# Macros go over the routing at 80% so that wires crossing them stay faintly visible.
paint("macros", macros, "#3c4e66", 0.8)
paint("die outline", frame(pya.Region(top.bbox()), 1), "#6b6b6b")
paint("macro outlines", frame(macros, 1.5), "#1c2735")
paint("block outlines", frame(blocks, 2.5), "#c0392b")

# Write the picture
pixels = numpy.round(image * 255).astype(numpy.uint32)
argb = (0xff << 24) | (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]
buffer = pya.PixelBuffer(width, height)
for y, row in enumerate(argb.tolist()):
    for x, value in enumerate(row):
        buffer.set_pixel(x, y, value)
buffer.write_png(png)
print(f"wrote {png} ({width}x{height})")
