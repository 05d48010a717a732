import re
import sys

import klayout.db as db

source, technology, target = sys.argv[1:4]
routing_layers = ("met1", "met2", "met3", "met4")

# spacing of each routing layer to wide metal, from the last row of its spacing table, since the router takes the
# obstruction around a notch for one wide shape
spacing = {}
layer = None
for line in open(technology):
    words = line.split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        layer = words[1]
    elif layer in routing_layers and words[:1] == ["WIDTH"] and len(words) >= 3 and words[-1] == ";":
        spacing[layer] = float(words[2])
missing = set(routing_layers) - spacing.keys()
if missing:
    sys.exit(f"tile lef: no spacing for {sorted(missing)} in {technology}")

lines = open(source).read().splitlines()
units = 1000


def to_box(words):
    left, bottom, right, top = (round(float(value) * units) for value in words[1:5])
    return db.Box(left, bottom, right, top)


size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
outline = db.Box(0, 0, round(float(size[1]) * units), round(float(size[3]) * units))

# signal pin shapes on the tile's edge by layer, the input pins, and those with antenna gate areas already
pins = {name: db.Region() for name in routing_layers}
inputs = set()
with_gate_area = set()
pin = None
layer = None
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
        pin = None
    elif pin is not None and words[:2] == ["DIRECTION", "INPUT"]:
        inputs.add(pin)
    elif pin is not None and words[:1] == ["ANTENNAGATEAREA"]:
        with_gate_area.add(pin)
    elif pin is not None and words[:1] == ["LAYER"]:
        layer = words[1]
    elif pin is not None and words[:1] == ["RECT"] and layer in pins:
        box = to_box(words)
        if box.left == outline.left or box.right == outline.right or box.bottom == outline.bottom or box.top == outline.top:
            pins[layer].insert(box)

# Each layer's obstruction covers the whole tile, as its routing does, less a notch around every signal pin of
# that layer on the tile's edge. A notch is as deep as the pin and wider by the wide-metal spacing on each side,
# which the router needs to reach the pin from outside. What the notches bare of the tile's own wiring is checked
# against its GDS at sign-off, by the drc and lvs of the merged layout.
output = []
pin = None
in_obstruction = False
layer = None
notched = 0
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["OBS"]:
        in_obstruction = True
    elif words[:1] == ["END"] and len(words) == 1 and in_obstruction:
        in_obstruction = False
    if in_obstruction and words[:1] == ["LAYER"]:
        layer = words[1].rstrip(";").strip()
    if in_obstruction and words[:1] == ["RECT"] and layer in routing_layers:
        clearance = round(spacing[layer] * units)
        notches = db.Region()
        for box in pins[layer].each():
            bounds = box.bbox()
            if bounds.width() < bounds.height():
                notches.insert(bounds.enlarged(clearance, 0))
            else:
                notches.insert(bounds.enlarged(0, clearance))
        rest = db.Region(to_box(words)) - notches
        indent = line[: len(line) - len(line.lstrip())]
        for polygon in rest.each():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                box = piece.bbox()
                if db.Polygon(box).area() != piece.area():
                    sys.exit(f"tile lef: a piece of the {layer} obstruction is not a rectangle")
                output.append(f"{indent}RECT  {box.left / units:.3f} {box.bottom / units:.3f} {box.right / units:.3f} {box.top / units:.3f} ;")
        notched += notches.count()
        continue
    # The tile's abstract ties each input's gate area to the layer on which the tile reaches it, so the router's
    # check leaves out a block wire on a lower layer, which the sign-off counts. The gate area is given for every
    # layer, as the sign-off reads it, so that the flow repairs those wires.
    if pin is not None and words[:1] == ["ANTENNAGATEAREA"] and "LAYER" in words:
        line = line[: len(line) - len(line.lstrip())] + f"ANTENNAGATEAREA {words[1]} ;"
        if line in output[-4:]:
            continue
    output.append(line)
    # an input without antenna values gets the gate area of one cell input
    if pin in inputs and pin not in with_gate_area and words[:2] == ["DIRECTION", "INPUT"]:
        output.append(line[: len(line) - len(line.lstrip())] + "ANTENNAGATEAREA 0.06 ;")

pin_count = sum(region.count() for region in pins.values())
if notched != pin_count or pin_count == 0:
    sys.exit(f"tile lef: {notched} notches for {pin_count} pin shapes on the edge")
added = len(inputs - with_gate_area)
open(target, "w").write("\n".join(output) + "\n")
print(f"tile lef: {added} inputs given an antenna gate area, {notched} pin notches, written to {target}")
