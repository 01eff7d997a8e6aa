# Routing trial trace of the routed top

import argparse
import re
import sys

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CONDUCTOR_KINDS = ["NET", "SPNET", "VIA", "PIN", "LEFPIN"]
TOP_KINDS = ["NET", "SPNET", "VIA", "PIN"]
SIGNAL_METALS = METALS[:5]


def read_layout(def_file, lef_files):
    """Read the DEF over the LEF views with each kind of shape on a layer of its own."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 1
    config.instance_property_name = "inst"
    config.pin_property_name = "pin"
    config.produce_cell_outlines = False
    config.produce_blockages = False
    kinds = {
        "NET": ("routing", 0), "PIN": ("pins", 2), "LEFPIN": ("lef_pins", 5), "OBS": ("obstructions", 4),
        "SPNET": ("special_routing", 6), "VIA": ("via_geometry", 7), "LABEL": ("labels", 1), "LEFLABEL": ("lef_labels", 3),
    }
    for kind, (name, datatype) in kinds.items():
        if hasattr(config, f"produce_{name}"):
            setattr(config, f"produce_{name}", True)
        setattr(config, f"{name}_suffix", f".{kind}")
        setattr(config, f"{name}_datatype", datatype)
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def minimum_spacings(tech_lef):
    """Return the least spacing of each signal metal from the technology LEF."""
    text = open(tech_lef).read()
    spacings = {}
    for metal in SIGNAL_METALS:
        body = re.search(rf"^LAYER {metal}\s*$(.*?)^END {metal}\s*$", text, re.S | re.M)
        if not body:
            sys.exit(f"trace: no layer {metal} in {tech_lef}")
        table = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body.group(1), re.S)
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body.group(1), re.M)
        if not table and not plain:
            sys.exit(f"trace: no spacing for {metal} in {tech_lef}")
        spacings[metal] = float((table or plain).group(1))
    return spacings


def inside_point(polygon):
    """Return a point inside a polygon."""
    box = polygon.bbox()
    if polygon.inside(box.center()):
        return box.center()
    return polygon.decompose_convex()[0].bbox().center()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--diode", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    layout = read_layout(arguments.def_file, arguments.lef)
    top = layout.top_cell()
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    spacings = minimum_spacings(arguments.lef[0])
    lines = []
    failures = []

    # Collect the terminals: top pins, and the pins of each cell and of the block
    terminals = []
    for metal in METALS:
        index = layers.get(f"{metal}.PIN")
        if index is None:
            continue
        for shape in top.shapes(index).each():
            name = shape.property("pin")
            if name not in (None, "VDD", "VSS"):
                terminals.append(("port", name, f"{metal}.PIN", inside_point(shape.polygon)))
    block_instance = None
    for instance in top.each_inst():
        name = instance.property("inst")
        if name is None:
            continue
        if instance.cell.name == arguments.block:
            block_instance = instance
        for metal in METALS:
            index = layers.get(f"{metal}.LEFPIN")
            if index is None:
                continue
            seen = set()
            for shape in instance.cell.shapes(index).each():
                pin = shape.property("pin")
                if pin in (None, "VDD", "VSS") or pin in seen:
                    continue
                seen.add(pin)
                point = inside_point(shape.polygon.transformed(instance.trans))
                terminals.append((instance.cell.name, f"{name}/{pin}", f"{metal}.LEFPIN", point))
    if block_instance is None:
        sys.exit(f"trace: no instance of {arguments.block} in {arguments.def_file}")
    block_name = block_instance.property("inst")

    # Gather the top's own shapes and the block's obstructions before the layout is flattened
    top_shapes = {}
    obstructions = {}
    for metal in SIGNAL_METALS:
        region = db.Region()
        for kind in TOP_KINDS:
            if f"{metal}.{kind}" in layers:
                region += db.Region(top.begin_shapes_rec(layers[f"{metal}.{kind}"]))
        top_shapes[metal] = region
        obstruction = db.Region()
        if f"{metal}.OBS" in layers:
            obstruction = db.Region(block_instance.cell.begin_shapes_rec(layers[f"{metal}.OBS"])).transformed(block_instance.trans)
        obstructions[metal] = obstruction

    # Extract the nets of the flattened top from its conductors
    top.flatten(-1, True)
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    regions = {}
    for name, index in layers.items():
        base, _, kind = name.partition(".")
        if kind in CONDUCTOR_KINDS and (base in METALS or (base in CUTS and kind == "VIA")):
            regions[name] = extractor.make_layer(index, name)
    for position, metal in enumerate(METALS):
        own = [regions[f"{metal}.{kind}"] for kind in CONDUCTOR_KINDS if f"{metal}.{kind}" in regions]
        for first, region in enumerate(own):
            extractor.connect(region)
            for other in own[first + 1:]:
                extractor.connect(region, other)
        if position < len(CUTS) and f"{CUTS[position]}.VIA" in regions:
            cut = regions[f"{CUTS[position]}.VIA"]
            extractor.connect(cut)
            above = [regions[f"{METALS[position + 1]}.{kind}"] for kind in CONDUCTOR_KINDS if f"{METALS[position + 1]}.{kind}" in regions]
            for region in own + above:
                extractor.connect(cut, region)
    extractor.extract_netlist()

    # Probe each terminal's net
    nets = {}
    members = {}
    for kind, name, layer, point in terminals:
        net = extractor.probe_net(regions[layer], point)
        if net is None:
            failures.append(f"no conductor under {name} on {layer}")
            continue
        nets[name] = net.cluster_id
        members.setdefault(net.cluster_id, []).append((kind, name))

    # Each port must reach exactly one cell pin on its own net, and that cell's other pin exactly the block
    # pin of the port's name; diodes may join either net
    ports = sorted(name for kind, name, layer, point in terminals if kind == "port")
    connected = 0
    for port in ports:
        if port not in nets:
            continue
        outer = [member for member in members[nets[port]] if member[0] != arguments.diode and member[1] != port]
        if len(outer) != 1 or outer[0][0] == arguments.block:
            failures.append(f"{port}: top pin joins {', '.join(name for kind, name in outer) or 'no cell pin'}")
            continue
        cell = outer[0][1].split("/")[0]
        other_pins = [name for name in nets if name.startswith(cell + "/") and name != outer[0][1]]
        if len(other_pins) != 1:
            failures.append(f"{port}: cell {cell} has {len(other_pins)} other pins traced")
            continue
        inner = [member for member in members[nets[other_pins[0]]] if member[0] != arguments.diode and member[1] != other_pins[0]]
        expected = f"{block_name}/{port}"
        if [name for kind, name in inner] != [expected]:
            failures.append(f"{port}: {other_pins[0]} joins {', '.join(name for kind, name in inner) or 'nothing'}, not {expected}")
            continue
        connected += 1
    block_pins = [name for kind, name, layer, point in terminals if kind == arguments.block]
    lines.append(f"trace: {connected} of {len(ports)} top pins reach their block pins through their cells, "
                 f"{len(block_pins)} block signal pins traced")
    if len(ports) != len(block_pins):
        failures.append(f"{len(ports)} top pins against {len(block_pins)} block signal pins")

    # Each diode must sit on a net with something to protect
    diodes = [name for kind, name, layer, point in terminals if kind == arguments.diode]
    for diode in diodes:
        if diode in nets and all(kind == arguments.diode for kind, name in members[nets[diode]]):
            failures.append(f"diode {diode} joins no other pin")
    lines.append(f"trace: {len(diodes)} diodes traced")
    connection_failed = bool(failures)
    lines.append(f"trial: {'FAIL' if connection_failed else 'PASS'} connection "
                 f"({connected} of {len(block_pins)} block pins reach their top pins)")

    # Keep the top's shapes at least the spacing away from the abstract's obstructions on each signal metal
    close_places = 0
    for metal in SIGNAL_METALS:
        spacing = round(spacings[metal] / layout.dbu)
        overlaps = top_shapes[metal] & obstructions[metal]
        close = obstructions[metal].separation_check(top_shapes[metal], spacing)
        count = overlaps.count() + close.count()
        lines.append(f"trace: {metal}: {count} places where the top's shapes come within {spacings[metal]} um "
                     f"of the abstract's obstructions ({overlaps.count()} overlaps)")
        close_places += count
        if count:
            where = (overlaps.bbox() if overlaps.count() else close.bbox()).to_dtype(layout.dbu)
            failures.append(f"{metal}: {count} places too close to the abstract's obstructions, within {where}")
    lines.append(f"trial: {'FAIL' if close_places else 'PASS'} obstruction clearance "
                 f"({close_places} places closer than the spacing)")

    for failure in failures[:40]:
        lines.append(f"trace: FAIL {failure}")
    if len(failures) > 40:
        lines.append(f"trace: FAIL and {len(failures) - 40} more")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
