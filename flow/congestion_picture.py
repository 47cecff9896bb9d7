import os
import re
import pya

# INPUTS
# Passed with klayout -rd: def_file, report, png and lef_files (separated by spaces)
sizes = {}
for path in lef_files.split():
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))
design = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design).groups()]
components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]

# PICTURE LAYOUT
# The die, the macros and the core's cells as outlines, and the crowded gcell edges over them
picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell(re.search(r"^DESIGN (\S+)", design, re.M).group(1))
layers = {}
for number, name in enumerate(("die", "cells", "macros", "horizontal", "vertical", "three or more")):
    layers[name] = picture.layer(1000 + number, 0, name)
top.shapes(layers["die"]).insert(pya.DBox(*die))
for master, x, y in re.findall(r"^\s*- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    layer = layers["macros" if master.startswith("RM_IHPSG13") else "cells"]
    top.shapes(layer).insert(pya.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))

# One layer for each direction, and the edges over their capacity by three tracks or more on a third
text = open(report).read()
pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
count = 0
for direction, tracks, x0, y0, x1, y1 in pattern.findall(text):
    name = "three or more" if int(tracks) >= 3 else direction.lower()
    top.shapes(layers[name]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
    count += 1

view = pya.LayoutView()
stream = png + ".gds"
picture.write(stream)
view.load_layout(stream, True)
os.remove(stream)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
styles = {"die": (0x000000, 1), "cells": (0xc8c8c8, 0), "macros": (0x707070, 0), "horizontal": (0xe05000, 0),
          "vertical": (0x0050e0, 0), "three or more": (0x000000, 0)}
numbers = {1000 + number: style for number, style in enumerate(styles.values())}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    color, dither = numbers[int(properties.source.split("/")[0])]
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = dither
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(png, 1600, int(1600 * box.height() / box.width()))
print("congestion picture %s: %d crowded gcell edges" % (png, count))
