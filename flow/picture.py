# Run by KLayout in batch mode: klayout -zz -rd stream=LIST -rd def_file=DEF -rd png=OUT -rd pixels=N -r flow/picture.py
import os
import re
import sys

import pya


def fail(message):
    # KLayout ends with status 0 on sys.exit(text), so the message and the status go apart.
    sys.stderr.write(f"Picture: {message}\n")
    sys.exit(1)


# UNITS AND COLOURS

# Lanes 0 to 3 are shades of blue and lanes 4 to 7 shades of green, darkest first. Lane i sits beside SRAM i, whose
# label gives the index.
groups = [
    ("input", "input stage", ["u_input."], "#e6550d"),
    ("sorter", "sorter", ["u_sorter."], "#d62728"),
    ("output", "merge, threshold", ["u_merge.", "u_threshold."], "#9c27b0"),
    ("regport", "register port", ["u_regport."], "#e0a800"),
]
lane_colours = ["#0d2a63", "#1f5fbf", "#4a9ae8", "#8cc4f2", "#00695c", "#26a69a", "#43a047", "#9ccc65"]
for lane, colour in enumerate(lane_colours):
    groups.append((f"lane{lane}", f"lane {lane}", [f"g_lane[{lane}].u_lane."], colour))
colours = {key: colour for key, _, _, colour in groups}
colours.update({"other": "#b4b4b4", "spare": "#ff00ff", "taken": "#00b8e6", "sram": "#303030", "pins": "#000000",
                "die": "#707070", "text": "#202020"})

# Spares that a fix in metal took, from its change list, if one is given (-rd changes=FILE)
taken = set()
if globals().get("changes"):
    with open(changes) as handle:  # noqa: F821 (set by -rd)
        taken = {line.split(",")[1] for line in handle if line.startswith("use,")}
    if not taken:
        fail(f"no spare taken in {changes}")  # noqa: F821

# Units of the cells that have none by name, from the stage timing's unit list, if one is given (-rd units=FILE)
unit_groups = {"input": "input", "sorter": "sorter", "merge": "output", "threshold": "output", "flagged": "output",
               "regport": "regport"}
unit_groups.update({f"lane{lane}": f"lane{lane}" for lane in range(len(lane_colours))})
given = {}
if globals().get("units"):
    with open(units) as handle:  # noqa: F821 (set by -rd)
        for line in handle:
            cell, _, unit, by = line.strip().split(",")
            if by in ("synthesis", "layout", "name") and unit in unit_groups:
                given[cell] = unit_groups[unit]
    if not given:
        fail(f"no cell with a unit in {units}")  # noqa: F821

# MASTERS

lef_files = []
with open(stream) as handle:  # noqa: F821 (set by -rd)
    for line in handle:
        kind, value = line.split(None, 1)
        if kind == "lef":
            lef_files.append(value.strip())
if not lef_files:
    fail(f"{stream} lists no LEF")  # noqa: F821

masters = {}
for path in lef_files:
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
physical_classes = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# DEF

with open(def_file) as handle:  # noqa: F821 (set by -rd)
    text = handle.read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    fail(f"{def_file}: no UNITS or DIEAREA line")  # noqa: F821
dbu = 1.0 / int(units.group(1))
die_box = pya.Box(*[int(value) for value in die.groups()])


def section(name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"{def_file}: no {name} section")  # noqa: F821
    return re.split(r"\n\s*- ", "\n" + match.group(1))[1:]


def microns(value):
    return round(value / dbu)


placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")

# CELLS BY UNIT

# A cell belongs to a unit by its hierarchical name. Cells that the flow inserted (clock tree, repair and hold
# buffers, scan enable buffers) and the top level's own cells stay grey. Fill and taps are not drawn. The spare
# cells, which the flow places in every unit region, get a colour of their own. The revision tie cells belong to
# the register port by name.
regions = {key: pya.Region() for key in colours}
counts = {key: 0 for key, _, _, _ in groups}
counts["other"] = 0
counts["spare"] = 0
counts["taken"] = 0
counts["given"] = 0
srams = []
physical = 0

for entry in section("COMPONENTS"):
    words = entry.split()
    name = words[0].replace("\\", "")
    master = masters.get(words[1])
    where = placement.search(entry)
    if master is None or master["size"] is None:
        fail(f"component {name}: master {words[1]} is not in the LEF")
    if where is None:
        fail(f"component {name} is not placed")
    width, height = (microns(value) for value in master["size"])
    if where.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(where.group(1)), int(where.group(2))
    box = pya.Box(x, y, x + width, y + height)

    if master["class"].startswith("BLOCK"):
        srams.append((name, box))
    elif master["class"].startswith(physical_classes):
        physical += 1
    elif name.startswith("spare_"):
        kind = "taken" if name in taken else "spare"
        regions[kind].insert(box)
        counts[kind] += 1
        continue
    else:
        key = next((key for key, _, prefixes, _ in groups if name.startswith(tuple(prefixes))), "other")
        if key == "other" and name in given:
            key = given[name]
            counts["given"] += 1
        regions[key].insert(box)
        counts[key] += 1

for key, unit, _, _ in groups:
    if counts[key] == 0:
        fail(f"no cell of the {unit} in {def_file}")  # noqa: F821
if counts["spare"] == 0:
    fail(f"no spare cell in {def_file}")  # noqa: F821
if counts["taken"] != len(taken):
    fail(f"{counts['taken']} of the {len(taken)} spares in the change list found in {def_file}")  # noqa: F821
if len(srams) != 8:
    fail(f"{len(srams)} SRAMs in {def_file}, not 8")  # noqa: F821

logic = sum(counts.values()) - counts["given"]
in_units = logic - counts["other"] - counts["spare"] - counts["taken"]
print(f"Picture: {logic} logic cells, {in_units} in units, {counts['spare']} spare, {counts['taken']} taken by a fix, "
      f"{counts['given']} of them by the unit list, {counts['other']} outside them "
      f"({100.0 * counts['other'] / logic:.1f}%), {physical} fill and tap cells not drawn")
print("Picture: " + ", ".join(f"{unit} {counts[key]}" for key, unit, _, _ in groups))

# PINS

# Each signal pin is drawn as a tick outside the die edge, because its own shape is far below a pixel.
pin_length = microns(2.0)
pin_half_width = microns(0.15)
sides = {side: pya.Region() for side in ("west", "east", "south", "north")}
for entry in section("PINS"):
    if re.search(r"\+ USE (POWER|GROUND)", entry):
        continue
    where = placement.search(entry)
    if where is None:
        fail(f"pin {entry.split()[0]} is not placed")
    x, y = int(where.group(1)), int(where.group(2))
    low, high = y - pin_half_width, y + pin_half_width
    if x - die_box.left <= pin_length:
        sides["west"].insert(pya.Box(die_box.left - pin_length, low, die_box.left, high))
    elif die_box.right - x <= pin_length:
        sides["east"].insert(pya.Box(die_box.right, low, die_box.right + pin_length, high))
    else:
        low, high = x - pin_half_width, x + pin_half_width
        if y - die_box.bottom <= pin_length:
            sides["south"].insert(pya.Box(low, die_box.bottom - pin_length, high, die_box.bottom))
        else:
            sides["north"].insert(pya.Box(low, die_box.top, high, die_box.top + pin_length))
for side in sides.values():
    regions["pins"] += side

# LABELS

# KLayout's own font is drawn as polygons, so the text scales with the picture.
font = pya.TextGenerator.default_generator()
text_height = 3.2


def label(string, x, y, anchor="left"):
    shapes = font.text(string, dbu, text_height / font.dheight(), False, 0.06)
    box = shapes.bbox()
    shift = {"left": -box.left, "center": -box.center().x, "right": -box.right}[anchor]
    return shapes.moved(x + shift, y - box.bottom)


for name, box in srams:
    index = re.search(r"\[(\d+)\]", name).group(1)
    regions["sram"].insert(box)
    regions["text"] += label(f"SRAM {index}", box.center().x, box.center().y - microns(text_height / 2), "center")

gap = microns(1.0)
ticks = sides["north"].bbox()
regions["text"] += label("AXI4-Lite", ticks.center().x, ticks.top + gap, "center")
ticks = sides["west"].bbox()
regions["text"] += label("pixel in", 0, 0, "center").transformed(
    pya.Trans(pya.Trans.R90, pya.Vector(ticks.left - gap, ticks.center().y)))
ticks = sides["east"].bbox()
regions["text"] += label("score out", 0, 0, "center").transformed(
    pya.Trans(pya.Trans.R270, pya.Vector(ticks.right + gap, ticks.center().y)))

# LEGEND

# Entries run left to right under the die and wrap at its width.
swatch = microns(text_height)
row_pitch = microns(text_height * 1.8)
x = die_box.left
y = die_box.bottom - pin_length - microns(2.0) - row_pitch
for lane in range(8):
    regions[f"lane{lane}"].insert(pya.Box(x, y, x + swatch, y + swatch))
    x += swatch + microns(0.4)
entries = [("", "lanes 0 to 7")]
entries += [(key, unit) for key, unit, _, _ in groups if not key.startswith("lane")]
entries += [("other", "other cells"), ("spare", "Spare cells")]
entries += [("taken", "spares taken")] if taken else []
entries += [("sram", "SRAM")]
for key, entry in entries:
    shapes = label(entry, 0, 0)
    if x + swatch + shapes.bbox().width() > die_box.right:
        x = die_box.left
        y -= row_pitch
    if key:
        regions[key].insert(pya.Box(x, y, x + swatch, y + swatch))
        x += swatch
    shapes.move(x + microns(1.0), y)
    regions["text"] += shapes
    x = shapes.bbox().right + microns(5.0)

# DRAWING

regions["die"].insert(die_box)
layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell("picture")
layers = {}
for key, region in regions.items():
    layers[key] = layout.layer(len(layers) + 1, 0)
    top.shapes(layers[key]).insert(region.merged())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()

# Drawing order: die outline, grey cells, units, spare cells, then SRAM outlines, pins and text on top. A spare
# group is about 3 um by one row, so it gets a wide frame to stay visible at the picture's scale.
outlined = {"die": 1, "sram": 2}
framed = {"spare": 3, "taken": 3}
for key in ["die", "other"] + [key for key, _, _, _ in groups] + ["spare", "taken", "sram", "pins", "text"]:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
    node.fill_color = int(colours[key][1:], 16)
    node.frame_color = int(colours[key][1:], 16)
    node.dither_pattern = 1 if key in outlined else 0
    node.width = outlined.get(key, framed.get(key, 1))
    view.insert_layer(view.end_layers(), node)
view.max_hier()

frame = top.bbox().enlarged(microns(1.5))
image_width = int(pixels)  # noqa: F821 (set by -rd)
image_height = round(image_width * frame.height() / frame.width())
# The old picture is removed first, so that a picture that was not written is not taken for a new one.
if os.path.exists(png):  # noqa: F821
    os.remove(png)  # noqa: F821
view.save_image_with_options(png, image_width, image_height, 0, 2, 0, frame.to_dtype(dbu), False)  # noqa: F821
written = pya.PixelBuffer.read_png(png)  # noqa: F821
if (written.width(), written.height()) != (image_width, image_height):
    fail(f"{png} is {written.width()} x {written.height()} pixels")  # noqa: F821
print(f"Picture: {png}, {image_width} x {image_height} pixels")  # noqa: F821
