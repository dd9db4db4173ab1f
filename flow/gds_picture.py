# Picture of a routed level from its DEF
# klayout -zz -r flow/gds_picture.py -rd def=IN.def -rd lefs="A.lef B.lef" -rd image=OUT.png
#   [-rd partition_def=chan.def] [-rd straps="M8 M9"] [-rd width=1000] [-rd mark=PREFIX -rd mark_label=TEXT]
import re

import klayout.db as db
import klayout.lay as lay

width = int(globals().get("width", "1000"))
strap_layers = globals().get("straps", "M8 M9").split()
partition_def = globals().get("partition_def", "")
mark_prefix = globals().get("mark", "")
mark_label = globals().get("mark_label", "marked cells")

# Instance kinds by the names that the flow gives them
CLOCK_TRUNK = re.compile(r"^clock_(trunk|partitions)")
CLOCK_TREE = re.compile(r"^(clkbuf_|clock_port_\d+$|clone_\d+_.*clock_mux)|_clock_buffer$|_copy\d+$|_test_delay_\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|_port_buffer\d*$|^scan_out_\d+_buffer$|^scan_en_buffer\d*$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# LEF sizes
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


# DEF outline, rows, components and supply stripes
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path, layers):
    design = {"rows": [], "components": [], "stripes": []}
    section = None
    net = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["design"] = words[1]
            elif words[0] == "UNITS":
                dbu = float(words[3])
                design["dbu"] = dbu
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y, _ in POINT.findall(line)]
                design["die"] = tuple(value / dbu for value in points[0] + points[-1])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + 0.270))
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                statement += line.rstrip("\n") + " "
                if statement.rstrip().endswith(";"):
                    match = COMPONENT.match(statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        design["components"].append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
                    statement = ""
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                layer_at = [index for index, word in enumerate(words) if word in ("ROUTED", "NEW")]
                points = POINT.findall(line)
                if layer_at and "STRIPE" in words and words[layer_at[0] + 1] in layers and len(points) > 1:
                    layer = words[layer_at[0] + 1]
                    half = int(words[layer_at[0] + 2]) / 2
                    (x0, y0, _), (x1, y1, _) = points[:2]
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                    box = (min(x0, x1) - half * (x0 == x1), min(y0, y1) - half * (y0 == y1),
                           max(x0, x1) + half * (x0 == x1), max(y0, y1) + half * (y0 == y1))
                    design["stripes"].append((net, layer, tuple(value / dbu for value in box)))
    return design


# DEF orientation as rotation in quarter turns and mirror at the x axis
ORIENTS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
           "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


def placed_box(size, x, y, orient):
    box = db.DTrans(*ORIENTS[orient], 0, 0) * db.DBox(0, 0, size[0], size[1])
    return db.DBox(x, y, x + box.width(), y + box.height())


sizes = read_sizes(lefs.split())
top = read_def(globals()["def"], strap_layers)
left, bottom, right, height = top["die"]
die = db.DBox(left, bottom, right, height)

# Placed boxes, with the partition's cells copied into every partition instance
partition = read_def(partition_def, []) if partition_def else None
cells = []
macros = []
partitions = []
for name, master, x, y, orient in top["components"]:
    if partition and master == partition["design"]:
        size = (partition["die"][2], partition["die"][3])
        partitions.append((name, placed_box(size, x, y, orient), orient))
        continue
    size = sizes.get(master)
    if size is None:
        continue
    box = placed_box(size, x, y, orient)
    if size[0] * size[1] > 50:
        macros.append((name, box))
    elif not PHYSICAL.match(master):
        cells.append((name, box))
for name, outline, orient in partitions:
    turn = db.DTrans(*ORIENTS[orient], 0, 0)
    turned = turn * db.DBox(0, 0, partition["die"][2], partition["die"][3])
    move = db.DTrans(outline.left - turned.left, outline.bottom - turned.bottom) * turn
    for inner, master, x, y, cell_orient in partition["components"]:
        size = sizes.get(master)
        if size and not PHYSICAL.match(master):
            cells.append((name + "/" + inner, move * placed_box(size, x, y, cell_orient)))

# Cell density on a grid aligned to the rows
scale = (right - left) / width
step = 0.270 * max(1, round(6 * scale / 0.270))
columns = int((right - left) / step) + 1
rows_count = int((height - bottom) / step) + 1
area = [[0.0] * columns for _ in range(rows_count)]
for name, box in cells:
    row = int((box.center().y - bottom) / step)
    first = int((box.left - left) / step)
    last = int((box.right - left) / step)
    for column in range(first, min(last, columns - 1) + 1):
        start = max(box.left, left + column * step)
        end = min(box.right, left + (column + 1) * step)
        if end > start and 0 <= row < rows_count:
            area[row][column] += (end - start) * box.height()

# Picture layers, listed top first
layout = db.Layout()
layout.dbu = 0.001
picture = layout.create_cell("picture")
styles = []


def style(name, fill, frame=None, dither=0, line=1):
    index = layout.layer(len(styles) + 1, 0, name)
    styles.append((index, fill, frame or fill, dither, line))
    return index


text_layer = style("text", "#1a1a1a")
label_back = style("label background", "#ffffff", "#ffffff")
mark_layer = style("marked cells", "#e0218a", "#8b0a50")
trunk_layer = style("clock trunk", "#7d3c98", "#4a235a")
clock_layer = style("clock tree", "#e67e22", "#a04000")
port_layer = style("port buffers", "#27ae60", "#145a32")
partition_layer = style("partitions", "#000000", "#1f3a5f", dither=1, line=2)
macro_layer = style("macros", "#b7950b", "#7d6608", dither=0, line=1)
band_layer = style("port buffer band", "#27ae60", "#1e8449", dither=5, line=1)
strap_styles = {layer: style(layer + " straps", colour) for layer, colour in zip(strap_layers, ("#d35454", "#3b73b9"))}
row_layer = style("rows", "#000000", "#9aa5b1", dither=1, line=1)
shades = ["#f0f0f0", "#e0e0e0", "#cfcfcf", "#bdbdbd", "#aaaaaa"]
density_layers = [style("density %d" % level, shade) for level, shade in enumerate(shades)]
die_layer = style("die", "#000000", "#333333", dither=1, line=2)


def add_box(layer, box):
    picture.shapes(layer).insert(box)


add_box(die_layer, die)
for row in range(rows_count):
    for column in range(columns):
        share = area[row][column] / (step * step)
        if share > 0.05:
            level = min(len(shades) - 1, int(share / 0.15))
            x = left + column * step
            y = bottom + row * step
            add_box(density_layers[level], db.DBox(x, y, min(x + step, right), min(y + step, height)))

# Rows, and the band of rows south of the partitions
row_region = db.Region()
for row in top["rows"]:
    row_region.insert(db.DBox(*row).to_itype(layout.dbu))
row_region.merge()
picture.shapes(row_layer).insert(row_region)
partition_floor = min((outline.bottom for name, outline, orient in partitions), default=bottom)
band = db.Region([db.DBox(*row).to_itype(layout.dbu) for row in top["rows"] if row[3] <= partition_floor + 1e-6])
band.merge()
picture.shapes(band_layer).insert(band)

# Supply straps as lines one pixel wide, by layer
for net, layer, box in top["stripes"]:
    strap = db.DBox(*box)
    centre = strap.center()
    if strap.width() < strap.height():
        strap = db.DBox(centre.x - scale / 2, strap.bottom, centre.x + scale / 2, strap.top)
    else:
        strap = db.DBox(strap.left, centre.y - scale / 2, strap.right, centre.y + scale / 2)
    add_box(strap_styles[layer], strap)

# Partitions and macros
for name, outline, orient in partitions:
    add_box(partition_layer, outline)
for name, box in macros:
    add_box(macro_layer, box)

# Clock and port buffers as dots
# The top's picture shows its own buffers only, because the partitions' trees would hide the strip.
dot = 3.0 * scale
for name, box in cells:
    if partitions and "/" in name:
        continue
    centre = box.center()
    spot = db.DBox(centre.x - dot / 2, centre.y - dot / 2, centre.x + dot / 2, centre.y + dot / 2)
    if mark_prefix and name.startswith(mark_prefix):
        add_box(mark_layer, spot)
    elif CLOCK_TRUNK.search(name):
        add_box(trunk_layer, spot.enlarged(dot / 3, dot / 3))
    elif CLOCK_TREE.search(name) and not partitions:
        add_box(clock_layer, spot)
    elif PORT_BUFFER.search(name):
        add_box(port_layer, spot)

# Labels
generator = db.TextGenerator.default_generator()
text_height = 11 * scale


def label(text, x, y, align="centre", back=True):
    region = generator.text(text, layout.dbu, text_height / generator.dheight())
    bounds = region.bbox().to_dtype(layout.dbu)
    dx = {"centre": x - bounds.center().x, "left": x - bounds.left, "right": x - bounds.right}[align]
    region.move(db.DVector(dx, y - bounds.center().y).to_itype(layout.dbu))
    if back:
        picture.shapes(label_back).insert(region.bbox().enlarged(int(2 * scale / layout.dbu)))
    picture.shapes(text_layer).insert(region)
    return region.bbox().to_dtype(layout.dbu).width()


for name, outline, orient in partitions:
    label(name, outline.center().x, outline.top - 1.6 * text_height)
if macros:
    for group, members in (("retransmit store", [b for n, b in macros if "u_top_tx" in n]),
                           ("reorder store", [b for n, b in macros if "u_top_rx" in n])):
        if members:
            x = sum(box.center().x for box in members) / len(members)
            y = min(box.bottom for box in members)
            label(group, x, y - 1.1 * text_height)

# Legend under the die
legend_y = bottom - 2.2 * text_height
entries = [(density_layers[2], "cell density")]
for layer, text in ((partition_layer, "partitions"), (macro_layer, "macros"), (band_layer, "port buffer band"),
                    (trunk_layer, "clock trunk"), (clock_layer, "clock buffers"), (port_layer, "port buffers"),
                    (mark_layer, mark_label)):
    if not picture.shapes(layer).is_empty():
        entries.append((layer, text))
entries += [(strap_styles[layer], layer + " straps") for layer in strap_layers]
x = left
for layer, text in entries:
    swatch = db.DBox(x, legend_y - text_height / 2, x + text_height, legend_y + text_height / 2)
    if layer in strap_styles.values():
        swatch = db.DBox(x, legend_y - scale, x + text_height, legend_y + scale)
    add_box(layer, swatch)
    x += 1.5 * text_height + label(text, x + 1.5 * text_height, legend_y, "left", back=False) + 1.6 * text_height

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
# The view draws the last layer of its list on top.
for index, fill, frame, dither, line in reversed(styles):
    node = lay.LayerProperties()
    info = layout.get_info(index)
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)
frame = db.DBox(left, legend_y - 1.5 * text_height, max(right, x), height).enlarged(4 * scale, 4 * scale)
image_height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(image, width, image_height, 0, 2, 0, frame, False)
