#!/usr/bin/env python3
# Global routing congestion picture
#
# congestion_picture.py DEF CONGESTION_REPORT MACRO_LEF_DIR... -o PICTURE [--width PIXELS]
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("report")
parser.add_argument("lefs", nargs="+")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()


def fail(message):
    print(f"congestion_picture: FAIL {message}")
    sys.exit(1)


# Read the macro sizes from their views
sizes = {}
for path in arguments.lefs:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# Read the die and the macros of the layout, which stand before its first net
die = None
macros = []
units = 1000
with open(arguments.layout) as stream:
    for line in stream:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) / units for value in found.groups()]
        found = re.match(r"\s+- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if found and found.group(2) in sizes:
            width, height = sizes[found.group(2)]
            x, y = int(found.group(3)) / units, int(found.group(4)) / units
            if found.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((found.group(1), x, y, x + width, y + height))
        if line.startswith("NETS"):
            break
if die is None or not macros:
    fail(f"no die or no macros in {arguments.layout}")

# Sum the overflow of each congested gcell edge into the gcell that holds it
overflow = collections.Counter()
report = open(arguments.report).read()
items = re.findall(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
if report.count("violation type") != len(items):
    fail(f"{report.count('violation type')} entries in {arguments.report}, {len(items)} read")
for amount, x_low, y_low, x_high, y_high in items:
    overflow[(float(x_low), float(y_low), float(x_high), float(y_high))] += int(amount)
print(f"congestion_picture: {len(items)} congested gcell edges, overflow {sum(overflow.values())} tracks")

# Draw the die, the macros and the congested gcells in three shades by overflow
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "low", "middle", "high"], 1)}
box = lambda x_low, y_low, x_high, y_high: db.DBox(x_low, y_low, x_high, y_high)
top.shapes(layers["die"]).insert(box(*die))
for name, *corners in macros:
    top.shapes(layers["macro"]).insert(box(*corners))
for corners, amount in overflow.items():
    shade = "low" if amount <= 1 else "middle" if amount <= 3 else "high"
    x_low, y_low, x_high, y_high = corners
    grow = 3.0
    top.shapes(layers[shade]).insert(box(x_low - grow, y_low - grow, x_high + grow, y_high + grow))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
colours = {"die": 0x808080, "macro": 0xc00000, "low": 0xffff00, "middle": 0xff8000, "high": 0xff00ff}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(arguments.output, arguments.width, height)
print(f"congestion_picture: wrote {arguments.output}, {len(macros)} macros")
