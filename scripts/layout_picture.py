# Layout picture

import os
import re

import pya

WIDTH = int(os.environ.get("PICTURE_WIDTH", "800"))
HEIGHT = int(os.environ.get("PICTURE_HEIGHT", "570"))
BIN_UM = 20.0
SHADES = [(0.05, "#fde0c5"), (0.25, "#f9b47a"), (0.45, "#f08030"), (0.65, "#c04a10")]
MACRO_COLOR = "#3a5f9f"
SKIPPED = ("fill", "tapvpwrvgnd", "decap")

# Read the DEF with its LEF files.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["PICTURE_LEFS"].split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False
source = pya.Layout()
source.read(os.environ["PICTURE_DEF"], options)
top = source.top_cell()
dbu = source.dbu
die = top.bbox()
print(f"picture: read {os.environ['PICTURE_DEF']}, die {die.width() * dbu:.0f} x {die.height() * dbu:.0f} um")

# Take each cell's size from its LEF, since the reader gives standard cells no shapes to measure.
sizes = {}
for lef in os.environ["PICTURE_LEFS"].split():
    with open(lef) as text:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text.read(), re.S):
            sizes[name] = (float(width), float(height))

# Sum the standard-cell area in bins by each cell's origin, and collect the macros.
columns = int(die.width() * dbu / BIN_UM) + 1
rows = int(die.height() * dbu / BIN_UM) + 1
area = [[0.0] * columns for _ in range(rows)]
macros = []
cells = 0
for inst in top.each_inst():
    name = inst.cell.name
    box = inst.bbox()
    if name.startswith("sky130_sram"):
        macros.append(box)
        continue
    if not name.startswith("sky130_fd_sc_") or any(word in name for word in SKIPPED):
        continue
    cells += 1
    origin = inst.trans.disp
    x = min(max(int((origin.x - die.left) * dbu / BIN_UM), 0), columns - 1)
    y = min(max(int((origin.y - die.bottom) * dbu / BIN_UM), 0), rows - 1)
    width, height = sizes.get(name, (0.0, 0.0))
    area[y][x] += width * height
print(f"picture: {len(macros)} macros, {cells} standard cells in {columns} x {rows} bins of {BIN_UM:.0f} um")

# Optional marks: clusters of instances whose names PICTURE_MARK matches, grouped by the name before the first
# underscore, and the routed wires of the nets listed in the file PICTURE_NETS.
with open(os.environ["PICTURE_DEF"]) as text:
    def_text = text.read() if ("PICTURE_MARK" in os.environ or "PICTURE_NETS" in os.environ) else ""
units = 1000.0
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
if match:
    units = float(match.group(1))
marks = {}
if "PICTURE_MARK" in os.environ:
    pattern = re.compile(os.environ["PICTURE_MARK"])
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", def_text, re.M):
        if pattern.match(name):
            group = name.split("_")[0]
            marks.setdefault(group, []).append((float(x) / units, float(y) / units))
    print(f"picture: {len(marks)} marked groups")
segments = []
if "PICTURE_NETS" in os.environ:
    with open(os.environ["PICTURE_NETS"]) as names:
        wanted = {line.strip() for line in names if line.strip()}
    start = def_text.index("\nNETS ")
    for entry in re.split(r"(?m)^(?=\s*- )", def_text[start:def_text.index("\nEND NETS", start)]):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-" or fields[1].replace("\\", "") not in wanted:
            continue
        for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", path)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                if last is not None and (x, y) != last:
                    segments.append((last, (x, y)))
                last = (x, y)
    print(f"picture: {len(segments)} wire segments of {len(wanted)} nets")

# Optional outlines: the boxes listed in the file PICTURE_BOXES, one "name x0 y0 x1 y1" in microns a line.
outlines = []
if "PICTURE_BOXES" in os.environ:
    with open(os.environ["PICTURE_BOXES"]) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 5:
                outlines.append(pya.DBox(*(float(value) for value in fields[1:])))
    print(f"picture: {len(outlines)} outlined boxes")

# Draw a fresh layout: the die outline, one layer for the macros and one for each density shade.
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("picture")
outline_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
shade_layers = [picture.layer(10 + index, 0) for index in range(len(SHADES))]
cell.shapes(outline_layer).insert(die)
for box in macros:
    cell.shapes(macro_layer).insert(box)
mark_layer = picture.layer(3, 0)
wire_layer = picture.layer(4, 0)
mark_half = float(os.environ.get("PICTURE_MARK_UM", "24")) / 2
for points in marks.values():
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    cell.shapes(mark_layer).insert(pya.DBox(x - mark_half, y - mark_half, x + mark_half, y + mark_half).to_itype(dbu))
outline_box_layer = picture.layer(5, 0)
for box in outlines:
    cell.shapes(outline_box_layer).insert(box.to_itype(dbu))
wire_half = float(os.environ.get("PICTURE_WIRE_UM", "1.5")) / 2
for (x0, y0), (x1, y1) in segments:
    box = pya.DBox(min(x0, x1) - wire_half, min(y0, y1) - wire_half, max(x0, x1) + wire_half, max(y0, y1) + wire_half)
    cell.shapes(wire_layer).insert(box.to_itype(dbu))
bin_dbu = int(round(BIN_UM / dbu))
for y in range(rows):
    for x in range(columns):
        share = area[y][x] / (BIN_UM * BIN_UM)
        level = -1
        for index, (least, _) in enumerate(SHADES):
            if share >= least:
                level = index
        if level >= 0:
            left = die.left + x * bin_dbu
            bottom = die.bottom + y * bin_dbu
            cell.shapes(shade_layers[level]).insert(pya.Box(left, bottom, left + bin_dbu, bottom + bin_dbu))

# Colour the layers and write the picture.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = "picture"


def show(layer_number, fill, frame, dither):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
for number, (_, colour) in enumerate(SHADES):
    show(10 + number, colour, colour, 0)
show(2, MACRO_COLOR, "#1f3560", 0)
show(3, "#10a040", "#0a6028", 0)
show(4, "#d01070", "#d01070", 0)
show(5, "#ffffff", "#10803a", 1)
show(1, "#ffffff", "#000000", 1)
view.max_hier()
window = die.to_dtype(dbu).enlarged(20.0, 20.0)
if "PICTURE_WINDOW" in os.environ:
    x0, y0, x1, y1 = (float(value) for value in os.environ["PICTURE_WINDOW"].split())
    window = pya.DBox(x0, y0, x1, y1)
view.zoom_box(window)
view.save_image(os.environ["PICTURE_PNG"], WIDTH, HEIGHT)
print(f"picture: wrote {os.environ['PICTURE_PNG']} at {WIDTH} x {HEIGHT} px")
