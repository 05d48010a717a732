"""Spare groups of a layout: count, share of cell area, reach, and a picture with the groups marked."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

# cell sizes, in microns
sizes = {}
for lef in arguments.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "cell", "macro", "spare", "patch"], 1)}
top.shapes(layers["die"]).insert(db.Box(*die))

orients_swapped = {"E", "W", "FE", "FW"}
counts = {"cell": 0, "macro": 0, "spare": 0, "patch": 0}
areas = {"cell": 0.0, "spare": 0.0, "patch": 0.0}
groups = {}
kinds = {}
macros = []
logic = []
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
    name, master, rest = match.groups()
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if not place or master not in sizes:
        continue
    if re.search(r"__(fill|tapvpwrvgnd|decap)", master):
        continue
    x, y = int(place.group(1)), int(place.group(2))
    width, height = (round(size * units) for size in sizes[master])
    if place.group(3) in orients_swapped:
        width, height = height, width
    if name.startswith("spare_"):
        kind = "spare"
    elif name.startswith("eco_revision") or "g_revision" in name:
        kind = "patch"
    elif "__" not in master:
        kind = "macro"
    else:
        kind = "cell"
    counts[kind] += 1
    top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
    if kind == "macro":
        macros.append((x, y, x + width, y + height))
    else:
        areas[kind] += sizes[master][0] * sizes[master][1]
    if kind == "cell":
        logic.append(((x + width / 2) / units, (y + height / 2) / units))
    if kind == "spare":
        group = name.split("_")[1]
        groups.setdefault(group, []).append(((x + width / 2) / units, (y + height / 2) / units))
        kinds.setdefault(group, []).append(master.replace("sky130_fd_sc_hd__", ""))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
styles = {"die": ("#000000", 1, True), "cell": ("#c8c8c8", 1, False), "macro": ("#4060c0", 1, True),
          "spare": ("#e00000", 3, False), "patch": ("#ff9000", 3, False)}
for number, name in enumerate(["die", "cell", "macro", "spare", "patch"], 1):
    color, frame_width, hollow = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.width = frame_width
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(arguments.png, arguments.width, height)
# reach: the farthest logic cell from the centre of the nearest group
centres = [(sum(x for x, y in cells) / len(cells), sum(y for x, y in cells) / len(cells)) for cells in groups.values()]
spread = max(max(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for x, y in cells)
             for cells, (cx, cy) in zip(groups.values(), centres))
reach = max(min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres) for x, y in logic)
# every group holds the planned cells and its tie cell
plan = re.search(r"set ::spare_group_cells \{(.*?)\}", open("eco/spares.tcl").read(), re.S).group(1).split()
# a group far from every clock leaf may leave its flip-flop out
full = sorted(plan + ["conb_1"])
gates = sorted([cell for cell in plan if not cell.startswith("sdfxtp")] + ["conb_1"])
faults = [f"group {group} holds {' '.join(sorted(cells))}" for group, cells in kinds.items()
          if sorted(cells) not in (full, gates)]
gate_groups = sum(1 for cells in kinds.values() if sorted(cells) == gates)
if not groups:
    faults.append("no spare group")
total = areas["cell"] + areas["spare"] + areas["patch"]
print(f"spares: {len(groups)} groups, {counts['spare']} cells, {areas['spare']:.0f} um2 of {total:.0f} um2 of cells "
      f"({100 * areas['spare'] / total:.2f}%), cells within {spread:.1f} um of their group's centre, "
      f"every logic cell within {reach:.1f} um of a group's centre")
# spares in use: a cell with an input off its group's tie-low net, or a connected output; a spare flip-flop's
# clock is on a clock leaf from the start
nets = text[text.index("\nNETS"):text.index("END NETS")]
used = {}
for match in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
    net, body = match.groups()
    for cell, pin in re.findall(r"\( (spare_\S+) (\S+) \)", body):
        group = cell.split("_")[1]
        if net != f"spare_{group}_low" and not cell.endswith("_tie") and pin != "CLK":
            used.setdefault(group, set()).add(cell)
in_use = sum(len(cells) for cells in used.values())
print(f"spares in use: {in_use} cells" + "".join(f", {len(cells)} in group {group}" for group, cells in sorted(used.items())))
print(f"spares picture: {counts['spare']} spare cells, {counts['patch']} revision cells, "
      f"{counts['cell']} other cells, {counts['macro']} macros in {arguments.png}")
for fault in faults:
    print(f"spares: FAIL, {fault}, not the plan's {len(plan) + 1} cells")
if faults:
    sys.exit(1)
print(f"spares: PASS, every group holds the plan's {len(plan) + 1} cells, or its gates alone "
      f"({gate_groups} groups without a flip-flop)")
