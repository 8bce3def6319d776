# Pin shapes on the drawing layers

import klayout.db as db

metal_layers = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
layout = db.Layout()
layout.read(input)
top_cell = layout.cell(top)

# Copy every pin shape of the top cell from the pin datatype (16) to the drawing one (20).
# A top level that reads the block's GDS sees drawing metal only, so its wires could stop short of the pins.
copied = 0
for name, number in metal_layers.items():
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in top_cell.shapes(pins).each():
        top_cell.shapes(drawing).insert(shape)
        copied += 1
    print(f"{name}: pin shapes copied to {number}/20")

layout.write(output)
print(f"Copied {copied} pin shapes of {top} to the drawing datatype in {output}")
