#!/usr/bin/env python3
# Spare group map

import argparse
import glob
import os
import re
import sys
from xml.sax.saxutils import escape

WIDTH = 800
MARGIN = 20
LEGEND_HEIGHT = 58
COLORS = {
    "grid": "#1f5fbf",
    "unit": "#e07b00",
    "hole": "#2e9e3e",
}
LABELS = {
    "grid": "grid group",
    "unit": "extra group beside a unit's registers",
    "hole": "group added where a logic cell was still beyond the reach",
}


def fail(message):
    sys.exit("spare_map: FAIL " + message)


# Read the layout's settings that the spare stage uses for the channels
def read_settings(path):
    values = {}
    with open(path) as settings:
        for line in settings:
            found = re.match(r"\s*set\s+(channel|macro_halo)\s+([0-9.]+)\s*$", line)
            if found:
                values[found.group(1)] = float(found.group(2))
    for name in ("channel", "macro_halo"):
        if name not in values:
            fail("no %s in %s" % (name, path))
    return values["channel"], values["macro_halo"]


# Read macro sizes from the LEF files
def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                    macro = None
    return sizes


def default_lefs():
    folders = []
    if os.environ.get("FLOW_HOME"):
        folders.append(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef"))
    if os.environ.get("PDK_ROOT"):
        folders.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
    paths = []
    for folder in folders:
        paths.extend(sorted(glob.glob(os.path.join(folder, "RM_IHPSG13_*.lef"))))
    return paths


# Read the die, the rows and the components of the DEF, up to the end of the components
def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    statement = ""
    in_components = False
    with open(path) as layout:
        for line in layout:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    words = statement.split()
                    if words and words[0] == "-":
                        components.append(words)
                    statement = ""
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == "COMPONENTS":
                in_components = True
    if units is None or die is None or not rows or not components:
        fail("%s lacks units, die area, rows or components" % path)
    return units, die, rows, components


# Core from the rows: the top row's height is the smallest step between rows
def core_area(rows, units):
    heights = sorted({row[1] for row in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    if not steps:
        fail("cannot tell the row height from the rows")
    x_low = min(row[0] for row in rows)
    x_high = max(row[0] + row[2] * row[3] for row in rows)
    return (x_low / units, heights[0] / units, x_high / units, (heights[-1] + min(steps)) / units)


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            return float(words[index + 2]), float(words[index + 3]), words[index + 5]
    return None


def macro_label(name, master):
    parts = [part for part in name.split(".") if not part.startswith("g_") and part != "u_macro"]
    parts = [re.sub(r"_ram$", "", re.sub(r"^u_", "", part)) for part in parts]
    parts = [re.sub(r"([a-z])(\d)", r"\1 \2", part) for part in parts]
    size = re.search(r"_(\d+x\d+)_", master)
    return " ".join(parts), size.group(1) if size else master


# Channels between facing macros, as the spare stage finds them
def find_channels(macros, channel, halo):
    channels = []
    for lower in macros:
        for upper in macros:
            left = max(lower["box"][0], upper["box"][0])
            right = min(lower["box"][2], upper["box"][2])
            gap = upper["box"][1] - lower["box"][3]
            if left < right and 0 < gap <= 2 * channel:
                channels.append((left - halo, lower["box"][3], right + halo, upper["box"][1]))
    return channels


def read_groups(path):
    groups = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                fail("%s line %d is not: name kind x y" % (path, number))
            name, kind, x, y = words
            if kind not in ("grid", "hole"):
                kind = "unit"
            groups.append({"name": name, "kind": kind, "x": float(x), "y": float(y)})
    if not groups:
        fail("%s holds no group" % path)
    return groups


def main():
    parser = argparse.ArgumentParser(description="Draw the spare groups over the floorplan as SVG")
    parser.add_argument("def_file", help="routed DEF with the spare cells")
    parser.add_argument("groups", help="group list: name, kind, centre x and y in um")
    parser.add_argument("output", help="SVG to write")
    parser.add_argument("--ring", nargs="*", default=[], help="groups to ring")
    parser.add_argument("--ring-label", default="used by the metal-only change", help="legend text of the rings")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with channel and macro_halo")
    parser.add_argument("--lef", action="append", default=[], help="LEF with macro sizes; the kit's SRAMs by default")
    arguments = parser.parse_args()

    # Read the inputs
    channel, halo = read_settings(arguments.settings)
    lefs = arguments.lef or default_lefs()
    sizes = read_sizes(lefs)
    if not sizes:
        fail("no macro size in %d LEF files; set FLOW_HOME and PDK_ROOT or give --lef" % len(lefs))
    print("spare_map: reading %s" % arguments.def_file, flush=True)
    units, die, rows, components = read_def(arguments.def_file)
    die = tuple(value / units for value in die)
    core = core_area(rows, units)
    print("spare_map: die %.2f x %.2f um, core %.2f x %.2f um from %d rows" % (
        die[2] - die[0], die[3] - die[1], core[2] - core[0], core[3] - core[1], len(rows)))

    # Collect macros and spare cells
    macros = []
    spares = {}
    for words in components:
        name, master = words[1], words[2]
        place = placement(words)
        if master.startswith("RM_IHPSG13_"):
            if master not in sizes:
                fail("no LEF size for %s" % master)
            if place is None:
                fail("%s is not placed" % name)
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = place[0] / units, place[1] / units
            macros.append({"name": name, "master": master, "box": (x, y, x + width, y + height)})
        group = re.match(r"^(spare_g\d+)_", name)
        if group:
            spares[group.group(1)] = spares.get(group.group(1), 0) + 1
    if not macros:
        fail("no SRAM macro in %s" % arguments.def_file)
    channels = find_channels(macros, channel, halo)
    print("spare_map: %d macros, %d channels, %d spare cells in %d groups in the DEF" % (
        len(macros), len(channels), sum(spares.values()), len(spares)))

    # Match the group list with the DEF and the rings with the list
    groups = read_groups(arguments.groups)
    names = {group["name"] for group in groups}
    missing = sorted(names - set(spares))
    if missing:
        fail("groups without cells in the DEF: %s" % " ".join(missing[:8]))
    unlisted = sorted(set(spares) - names)
    if unlisted:
        fail("spare cells of groups missing from the list: %s" % " ".join(unlisted[:8]))
    unknown = [name for name in arguments.ring if name not in names]
    if unknown:
        fail("ringed groups not in the list: %s" % " ".join(unknown))
    counts = {kind: sum(1 for group in groups if group["kind"] == kind) for kind in COLORS}
    print("spare_map: %d groups: %d grid, %d extra, %d added; %d ringed" % (
        len(groups), counts["grid"], counts["unit"], counts["hole"], len(arguments.ring)))

    # Scale the die to the picture, north up
    scale = (WIDTH - 2 * MARGIN) / (die[2] - die[0])
    layout_height = (die[3] - die[1]) * scale
    height = round(2 * MARGIN + layout_height + LEGEND_HEIGHT)

    def px(x):
        return MARGIN + (x - die[0]) * scale

    def py(y):
        return MARGIN + (die[3] - y) * scale

    def rectangle(box, style):
        return '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" %s/>' % (
            px(box[0]), py(box[3]), (box[2] - box[0]) * scale, (box[3] - box[1]) * scale, style)

    # Write the picture
    out = []
    out.append('<?xml version="1.0" encoding="UTF-8"?>')
    out.append('<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d" viewBox="0 0 %d %d" '
               'font-family="DejaVu Sans, Arial, sans-serif">' % (WIDTH, height, WIDTH, height))
    out.append("<!-- Generated by scripts/spare_map.py from %s and %s%s. -->" % (
        escape(arguments.def_file), escape(arguments.groups),
        ", ringed: " + " ".join(arguments.ring) if arguments.ring else ""))
    out.append('<defs><pattern id="hatch" width="6" height="6" patternUnits="userSpaceOnUse" '
               'patternTransform="rotate(45)"><line x1="0" y1="0" x2="0" y2="6" stroke="#8a8a8a" '
               'stroke-width="2"/></pattern></defs>')
    out.append('<rect x="0" y="0" width="%d" height="%d" fill="#ffffff"/>' % (WIDTH, height))
    out.append(rectangle(die, 'fill="#f4f4f4" stroke="#9a9a9a" stroke-width="1"'))
    out.append(rectangle(core, 'fill="#ffffff" stroke="#000000" stroke-width="1.2"'))

    # Channels, then macros with their names
    for box in channels:
        out.append(rectangle(box, 'fill="url(#hatch)" stroke="#8a8a8a" stroke-width="0.6"'))
    for macro in macros:
        out.append(rectangle(macro["box"], 'fill="#c0392b" fill-opacity="0.85" stroke="#7b241c" stroke-width="0.8"'))
        name, size = macro_label(macro["name"], macro["master"])
        centre_x = px((macro["box"][0] + macro["box"][2]) / 2)
        centre_y = py((macro["box"][1] + macro["box"][3]) / 2)
        box_width = (macro["box"][2] - macro["box"][0]) * scale
        lines = [name + " " + size] if len(name + " " + size) * 5.2 < box_width - 4 else [name, size]
        for index, text in enumerate(lines):
            offset = (index - (len(lines) - 1) / 2) * 10 + 3
            out.append('<text x="%.1f" y="%.1f" font-size="9" fill="#ffffff" text-anchor="middle">%s</text>' % (
                centre_x, centre_y + offset, escape(text)))

    # Groups, rings on top
    for group in groups:
        out.append('<circle cx="%.1f" cy="%.1f" r="3" fill="%s"><title>%s</title></circle>' % (
            px(group["x"]), py(group["y"]), COLORS[group["kind"]], group["name"]))
    for group in groups:
        if group["name"] in arguments.ring:
            out.append('<circle cx="%.1f" cy="%.1f" r="6.5" fill="none" stroke="#000000" stroke-width="1.4"/>' % (
                px(group["x"]), py(group["y"])))

    # Legend under the layout
    top = MARGIN + layout_height + 16
    entries = [(kind, "%s (%d)" % (LABELS[kind], counts[kind])) for kind in ("grid", "unit", "hole")]
    for index, (kind, text) in enumerate(entries):
        y = top + index * 16
        out.append('<circle cx="%d" cy="%.1f" r="3.5" fill="%s"/>' % (MARGIN + 6, y, COLORS[kind]))
        out.append('<text x="%d" y="%.1f" font-size="11">%s</text>' % (MARGIN + 16, y + 4, escape(text)))
    right = WIDTH // 2 + 40
    out.append('<circle cx="%d" cy="%.1f" r="6.5" fill="none" stroke="#000000" stroke-width="1.4"/>' % (right + 6, top))
    out.append('<text x="%d" y="%.1f" font-size="11">%s (%d)</text>' % (
        right + 18, top + 4, escape(arguments.ring_label), len(arguments.ring)))
    out.append('<rect x="%d" y="%.1f" width="12" height="9" fill="#c0392b"/>' % (right, top + 11.5))
    out.append('<text x="%d" y="%.1f" font-size="11">SRAM macro</text>' % (right + 18, top + 20))
    out.append('<rect x="%d" y="%.1f" width="12" height="9" fill="url(#hatch)" stroke="#8a8a8a" stroke-width="0.6"/>' % (
        right, top + 27.5))
    out.append('<text x="%d" y="%.1f" font-size="11">channel, no spare cells</text>' % (right + 18, top + 36))

    # Scale bar of 200 um beside the legend
    bar_x = WIDTH - MARGIN - 200 * scale
    out.append('<line x1="%.1f" y1="%.1f" x2="%d" y2="%.1f" stroke="#000000" stroke-width="2"/>' % (
        bar_x, top + 36, WIDTH - MARGIN, top + 36))
    out.append('<text x="%.1f" y="%.1f" font-size="11" text-anchor="middle">200 um</text>' % (
        bar_x + 100 * scale, top + 30))
    out.append("</svg>")

    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as picture:
        picture.write("\n".join(out) + "\n")
    print("spare_map: wrote %s, %d x %d px" % (arguments.output, WIDTH, height))


if __name__ == "__main__":
    main()
