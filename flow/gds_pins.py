# Pin shapes on the drawing layers

# The layout's own pins stream to the pin datatype (16) alone, so the port metal would be missing from DRC,
# LVS and the wires of a parent that end on it. Copy each pin shape of the top cell to datatype 20.
import os

import pya

path = os.environ["GDS_FILE"]
layout = pya.Layout()
layout.read(path)
top = layout.top_cell()

# li1 and met1 to met5
copied = 0
for number in (67, 68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(number, 16)
    if pin_layer is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing).insert(shape)
        copied += 1

layout.write(path)
print(f"gds pins: {copied} pin shapes of {top.name} copied to datatype 20 in {path}")
