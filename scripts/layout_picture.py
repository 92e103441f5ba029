# Layout picture

# Draw the macros and the standard-cell density of a placed or routed DEF into a small PNG, as make picture
# asks KLayout to. Fill, taps, decap and the vias of the routing are left out of the density.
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
show(1, "#ffffff", "#000000", 1)
view.max_hier()
view.zoom_box(die.to_dtype(dbu).enlarged(20.0, 20.0))
view.save_image(os.environ["PICTURE_PNG"], WIDTH, HEIGHT)
print(f"picture: wrote {os.environ['PICTURE_PNG']} at {WIDTH} x {HEIGHT} px")
