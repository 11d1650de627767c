# Picture of a saved stage: macros, blocks and standard cells coloured by top-level unit
import os
import re
import klayout.db as db
import klayout.lay as lay

level_dir = os.environ["LEVEL_DIR"]
stage = os.environ["STAGE"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
lefs += os.environ.get("PICTURE_BLOCK_LEFS", "").split()

# Sizes of every cell from the LEF views
sizes = {}
for lef in lefs:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# Die, placed components and pins from the DEF
units = 1000.0
die = None
components = []
pins = []
section = None
statement = ""
for line in open(os.path.join(level_dir, stage + ".def")):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
        die = (numbers[0], numbers[1], numbers[2], numbers[3])
    elif words[0] in ("COMPONENTS", "PINS"):
        section = words[0]
    elif words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
    elif section:
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            head = statement.split()
            if found and section == "COMPONENTS":
                components.append((head[1], head[2], int(found.group(1)), int(found.group(2)), found.group(3)))
            elif found and section == "PINS":
                pins.append((int(found.group(1)), int(found.group(2))))
            statement = ""

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
groups = {}
colours = ["#d62728", "#1f77b4", "#2ca02c", "#ff7f0e", "#9467bd", "#8c564b", "#e377c2",
           "#17becf", "#bcbd22", "#7f7f7f", "#393b79", "#637939", "#8c6d31", "#843c39"]


def layer_for(group):
    if group not in groups:
        groups[group] = layout.layer(len(groups) + 1, 0, group)
    return groups[group]


outline = layer_for("die")
top.shapes(outline).insert(db.Box(*[int(value) for value in die]))
for name, master, x, y, orientation in components:
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + int(width * units), y + int(height * units))
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if width * height > 5000.0:
        group = "partition"
    elif width * height > 50.0:
        group = "macro"
    else:
        group = re.sub(r"\\?\[.*", "", name.replace("\\", "").split(".")[0])
        group = group if group.startswith(("u_", "g_")) else "other"
    top.shapes(layer_for(group)).insert(box)
for x, y in pins:
    top.shapes(layer_for("pin")).insert(db.Box(x - 300, y - 300, x + 300, y + 300))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
view.add_missing_layers()
iterator = view.begin_layers()
number = 0
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source_name if hasattr(properties, "source_name") else ""
    group = next((key for key in groups if properties.source_layer == groups[key] + 1 or name.startswith(key)), None)
    properties.dither_pattern = 0
    if group == "die":
        properties.dither_pattern = 1
        properties.frame_color = 0x000000
    elif group == "macro":
        properties.fill_color = properties.frame_color = 0x555555
    elif group == "partition":
        properties.fill_color = properties.frame_color = 0xc8c8c8
    elif group == "pin":
        properties.fill_color = properties.frame_color = 0x000000
    else:
        colour = int(colours[number % len(colours)][1:], 16)
        properties.fill_color = properties.frame_color = colour
        number += 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(level_dir, stage + ".png"), 1000, 700)

with open(os.path.join(level_dir, stage + "_picture_legend.txt"), "w") as legend:
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        legend.write("%s #%06x\n" % (properties.source, properties.fill_color & 0xFFFFFF))
        iterator.next()
