# Routing trial antenna markers

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that each rule of the deck judges
RATIO_OF_STEP = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def read_def(def_file):
    """Return the placed components and each net's component pins."""
    text = open(def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components[name] = (master, int(x) / units, int(y) / units, orient)
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    nets = {}
    for item in section.split("\n    - ")[1:]:
        name = item.split()[0]
        head = re.split(r"\+ (?:ROUTED|USE|FIXED|COVER|NOSHIELD)", item)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return components, nets


def read_masters(lef_files):
    """Return each LEF macro's size and input pins."""
    sizes = {}
    inputs = {}
    for lef in lef_files:
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", open(lef).read(), re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            inputs[name] = set(re.findall(r"^\s*PIN (\S+)\s*$\s*DIRECTION INPUT", body, re.M))
    return sizes, inputs


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--edge-cells", required=True)
    parser.add_argument("--allowance", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    components, nets = read_def(arguments.def_file)
    sizes, input_pins = read_masters(arguments.lef)
    blocks = [name for name, component in components.items() if component[0] == arguments.block]
    if len(blocks) != 1:
        sys.exit(f"antenna: {len(blocks)} instances of {arguments.block} in {arguments.def_file}")
    block = blocks[0]
    block_box = box_of(components[block], sizes)
    input_nets_of = {}
    for net, pins in nets.items():
        for component, pin in pins:
            if component in components and pin in input_pins.get(components[component][0], ()):
                input_nets_of.setdefault(component, []).append(net)

    # Cells of the block on its port nets, moved into the top
    edge_cells = []
    for line in open(arguments.edge_cells):
        port, cell, master, *box = line.split()
        box = [float(value) for value in box]
        edge_cells.append((port, cell, (box[0] + block_box[0], box[1] + block_box[1], box[2] + block_box[0], box[3] + block_box[1])))

    # Read the rules and their limits, and the markers with their ratios
    database = ElementTree.parse(arguments.lyrdb).getroot()
    limits = {}
    for category in database.iter("category"):
        found = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", category.findtext("description", ""))
        limits[category.findtext("name")] = float(found.group(1)) if found else None
    markers = []
    for item in database.iter("item"):
        rule = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shapes = [value for value in values if re.match(r"(polygon|box|edge-pair|edge): ", value)]
        if not shapes:
            sys.exit(f"antenna: a marker of {rule} has no shape")
        numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", shapes[0].split(":", 1)[1])]
        xs, ys = numbers[0::2], numbers[1::2]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        ratios = dict(re.findall(r"^\[#(\S+)\] float: (\S+)$", "\n".join(values), re.M))
        step = rule.split("_", 1)[1] if "_" in rule else None
        ratio = float(ratios[RATIO_OF_STEP[step]]) if step in RATIO_OF_STEP and RATIO_OF_STEP[step] in ratios else None
        markers.append((rule, centre, ratio))

    # Place each marker: on a block port net, on a top net that crosses the block edge, on a top net alone,
    # or on a net inside the block only
    lines = []
    judged_failures = 0
    worst = None
    counts = {"crossing": 0, "top": 0, "block": 0}
    for rule, centre, ratio in markers:
        limit = limits.get(rule)
        if inside(centre, block_box):
            ports = sorted({port for port, cell, box in edge_cells if inside(centre, box)})
            if ports:
                where = "crossing"
                owner = f"block cell on port {', '.join(ports)}"
            else:
                where = "block"
                owner = "block net inside the block"
        else:
            cells = [name for name, component in components.items()
                     if name != block and component[0] in sizes and inside(centre, box_of(component, sizes))]
            crossing = [net for cell in cells for net in input_nets_of.get(cell, [])
                        if any(component == block for component, pin in nets[net])]
            where = "crossing" if crossing else "top"
            owner = f"top cell {', '.join(cells) or 'none'}" + (f" on {', '.join(crossing)}" if crossing else "")
        counts[where] += 1
        allowed = limit * arguments.allowance if limit is not None and ratio is not None else None
        stands = allowed is not None and ratio <= allowed
        judged = where != "block"
        if judged and not stands:
            judged_failures += 1
        if ratio is not None and (worst is None or ratio > worst[0]):
            worst = (ratio, rule, where)
        verdict = ("stands" if stands else "fails") if judged else "left to the block's sign-off"
        ratio_text = f"ratio {ratio:.1f} against {limit:g}" if ratio is not None and limit is not None else "no ratio"
        lines.append(f"antenna: {rule} at ({centre[0]:.2f}, {centre[1]:.2f}) {ratio_text}, {owner}, "
                     f"{'crosses the block edge' if where == 'crossing' else 'does not cross the block edge'}, {verdict}")

    worst_text = f", worst ratio {worst[0]:.1f} ({worst[1]}, {worst[2]})" if worst else ""
    lines.append(f"antenna: {len(markers)} markers: {counts['crossing']} on nets across the block edge, "
                 f"{counts['top']} on top nets, {counts['block']} on nets inside the block{worst_text}")
    lines.append(f"trial: {'FAIL' if judged_failures else 'PASS'} {arguments.name} "
                 f"({len(markers)} markers, {judged_failures} beyond {arguments.allowance:g} times the limit off the block's own nets{worst_text})")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
