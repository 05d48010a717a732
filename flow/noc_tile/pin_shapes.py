import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# pins of met1 to met5 (datatype 16) are drawn on the metal's own datatype 20
copied = 0
for metal in range(68, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    shapes = top.shapes(pin)
    top.shapes(drawing).insert(shapes)
    copied += shapes.size()

if copied == 0:
    sys.exit(f"pin shapes: no pin shapes in {source}")
layout.write(target)
print(f"pin shapes: {copied} copied to datatype 20 in {target}")
