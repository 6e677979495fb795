# ============================================================================
# ir_map.py   drop map of one rail from its voltage file
# ============================================================================

# Runs in KLayout with -rd voltage=CSV -rd frame=FILE -rd rail=NET
# -rd supply=VOLTS -rd title=TEXT -rd output=PNG

import csv
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

TILE_UM = 15.0
SCALE_MV = 24.0
WIDTH_PX = 1100
HEIGHT_PX = 860
EMPTY_RGB = (40, 40, 40)

# Blue through green and yellow to red, at equal steps of the scale
COLOURS = numpy.array([
    (20, 30, 120), (30, 90, 200), (40, 170, 210), (60, 190, 120),
    (170, 210, 50), (250, 200, 30), (245, 120, 20), (210, 30, 30),
], dtype=float)


def fail(message):
    print(f"ir_map: {message}: FAIL")
    sys.exit(1)


def colour(fraction):
    position = numpy.clip(numpy.nan_to_num(fraction), 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(COLOURS) - 1)
    weight = (position - low)[..., None]
    return COLOURS[low] * (1.0 - weight) + COLOURS[high] * weight


# ============================================================================
# Inputs
# ============================================================================

options = {}
for name in ("voltage", "frame", "rail", "supply", "title", "output"):
    if name not in globals():
        fail(f"-rd {name}= is not given")
    options[name] = globals()[name]
supply = float(options["supply"]) if options["rail"] == "VDD" else 0.0

frame = {"macro": [], "source": []}
try:
    with open(options["frame"]) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("die", "core", "keepout") and len(fields) == 5:
                frame[fields[0]] = [float(value) for value in fields[1:]]
            elif fields[0] == "macro" and len(fields) == 6:
                frame["macro"].append([float(value) for value in fields[1:5]])
            elif fields[0] == "source" and len(fields) == 6:
                if fields[1] == options["rail"]:
                    frame["source"].append((float(fields[2]), float(fields[3]),
                                            fields[4], float(fields[5])))
            else:
                fail(f"unparsed line '{line.strip()}' in {options['frame']}")
except OSError as error:
    fail(f"cannot read {options['frame']}: {error.strerror}")
for name in ("die", "core", "keepout"):
    if name not in frame:
        fail(f"{options['frame']} gives no {name}")

points = []
try:
    with open(options["voltage"]) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unparsed header in {options['voltage']}")
        for row in rows:
            try:
                points.append((float(row[3]), float(row[4]), abs(supply - float(row[5])) * 1e3))
            except (IndexError, ValueError):
                fail(f"unparsed line '{','.join(row)}' in {options['voltage']}")
except OSError as error:
    fail(f"cannot read {options['voltage']}: {error.strerror}")
if not points:
    fail(f"{options['voltage']} holds no pin")
points = numpy.array(points)

# ============================================================================
# Tiles
# ============================================================================

# Each tile shows the worst pin inside it. Core tiles without a pin, over
# the macros and the keep-out, take the mean of their filled neighbours, so
# the map reads as the grid between the pins.
die_x0, die_y0, die_x1, die_y1 = frame["die"]
columns = int(numpy.ceil((die_x1 - die_x0) / TILE_UM))
rows_count = int(numpy.ceil((die_y1 - die_y0) / TILE_UM))
drop = numpy.full((rows_count, columns), numpy.nan)
column_of = numpy.clip(((points[:, 0] - die_x0) / TILE_UM).astype(int), 0, columns - 1)
row_of = numpy.clip(((points[:, 1] - die_y0) / TILE_UM).astype(int), 0, rows_count - 1)
order = numpy.argsort(points[:, 2])
drop[row_of[order], column_of[order]] = points[order, 2]

core_x0, core_y0, core_x1, core_y1 = frame["core"]
centre_x = die_x0 + (numpy.arange(columns) + 0.5) * TILE_UM
centre_y = die_y0 + (numpy.arange(rows_count) + 0.5) * TILE_UM
keep_x0, keep_y0, keep_x1, keep_y1 = frame["keepout"]
in_core = ((centre_y[:, None] >= core_y0) & (centre_y[:, None] <= core_y1)
           & (centre_x[None, :] >= core_x0) & (centre_x[None, :] <= core_x1)
           & ~((centre_y[:, None] >= keep_y0) & (centre_y[:, None] <= keep_y1)
               & (centre_x[None, :] >= keep_x0) & (centre_x[None, :] <= keep_x1)))
while True:
    empty = in_core & numpy.isnan(drop)
    if not empty.any():
        break
    padded = numpy.pad(drop, 1, constant_values=numpy.nan)
    neighbours = numpy.stack([padded[1 + dy:rows_count + 1 + dy, 1 + dx:columns + 1 + dx]
                              for dy, dx in ((-1, 0), (1, 0), (0, -1), (0, 1))])
    known = ~numpy.isnan(neighbours)
    counts = known.sum(axis=0)
    grow = empty & (counts > 0)
    if not grow.any():
        break
    mean = numpy.where(known, neighbours, 0.0).sum(axis=0) / numpy.maximum(counts, 1)
    drop[grow] = mean[grow]

# Every map shares one fixed scale, the drop limit of the specification
pixels = colour(drop / SCALE_MV)
pixels[numpy.isnan(drop)] = EMPTY_RGB

# ============================================================================
# Picture
# ============================================================================

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("ir_map")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
source_layer = layout.layer(3, 0)
text_layer = layout.layer(4, 0)
worst_layer = layout.layer(5, 0)
feed_text_layer = layout.layer(6, 0)


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def label(text, x, y, size, layer=text_layer):
    top.shapes(layer).insert(db.DText(text, db.DTrans(db.DVector(x, y)), size, 0))


box(outline_layer, *frame["die"])
box(outline_layer, *frame["core"])
box(outline_layer, *frame["keepout"])
for macro in frame["macro"]:
    box(macro_layer, *macro)

# Feed points, each named by its pad with the current it carries, labelled
# between the pad and the nearest die edge
for x, y, pad, current_ma in frame["source"]:
    box(source_layer, x - 25, y - 25, x + 25, y + 25)
    edges = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
    edge = min(edges, key=edges.get)
    text_x, text_y = {"west": (die_x0 + 15, y + 40), "east": (x - 140, y - 150),
                      "south": (x - 140, die_y0 + 110), "north": (x - 140, die_y1 - 150)}[edge]
    label(pad.removeprefix("u_pad_"), text_x, text_y + 50, 40, feed_text_layer)
    label(f"{current_ma:.1f} mA", text_x, text_y, 40, feed_text_layer)

worst = points[numpy.argmax(points[:, 2])]
box(worst_layer, worst[0] - 30, worst[1] - 30, worst[0] + 30, worst[1] + 30)

# Scale bar right of the die, with a label every eighth of the scale
steps = 96
bar_pixel = (die_y1 - die_y0) / steps
bar_x0 = die_x1 + 120
bar_x1 = bar_x0 + 4 * bar_pixel
bar = numpy.repeat(colour((numpy.arange(steps) + 0.5) / steps)[:, None, :], 4, axis=1)
for index in range(9):
    value = SCALE_MV * index / 8
    y = die_y0 + (die_y1 - die_y0) * index / 8
    label(f"{value:.0f} mV" if index in (0, 8) else f"{value:.0f}", bar_x1 + 40, y - 30, 60)
label(f"{options['title']}: worst {worst[2]:.1f} mV at {worst[0]:.0f}, {worst[1]:.0f} um",
      die_x0, die_y1 + 150, 70)
label("white squares mark the core supply pads' feed points and their current, magenta the worst drop",
      die_x0, die_y1 + 60, 45)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "60")
view.set_config("text-font", "0")
view.show_layout(layout, False)


def image(data, x0, y0, x1, y1):
    height, width = data.shape[:2]
    placement = db.DCplxTrans((x1 - x0) / width, 0.0, False, db.DVector(x0, y0))
    picture = lay.Image(width, height, placement,
                        data[..., 0].ravel().tolist(), data[..., 1].ravel().tolist(),
                        data[..., 2].ravel().tolist())
    picture.min_value = 0.0
    picture.max_value = 255.0
    view.insert_image(picture)


image(pixels, die_x0, die_y0, die_x0 + columns * TILE_UM, die_y0 + rows_count * TILE_UM)
image(bar, bar_x0, die_y0, bar_x1, die_y1)


def layer_style(source, frame_colour, fill_colour=None, width=1, text_colour=None):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame_colour
    node.width = width
    if fill_colour is None:
        node.dither_pattern = 1
    else:
        node.fill_color = fill_colour
        node.dither_pattern = 0
    if text_colour is not None:
        node.text_color = text_colour
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
layer_style("1/0", 0x000000, width=2)
layer_style("2/0", 0xffffff, width=2)
layer_style("3/0", 0x000000, fill_colour=0xffffff, width=2)
layer_style("4/0", 0x000000, text_colour=0x000000)
layer_style("5/0", 0xff00ff, width=3)
layer_style("6/0", 0xffffff, text_colour=0xffffff)

view.max_hier()
view.zoom_box(db.DBox(die_x0 - 40, die_y0 - 40, bar_x1 + 420, die_y1 + 260))
view.save_image(options["output"], WIDTH_PX, HEIGHT_PX)
print(f"ir_map: {options['output']}")
