#!/usr/bin/env python3
"""Picture of a placed block with its standard cells coloured by unit and its macros labelled."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = ("u_fit_array", "u_result_out", "u_state_update", "u_line_buffer", "u_color_delay", "u_sharpness",
         "u_ahb_regs", "u_mbist", "u_pixel_in", "u_sequencer", "u_cmd_cdc", "u_status_cdc")
COLOURS = {
    "u_fit_array": "#1f77b4", "u_result_out": "#ff7f0e", "u_state_update": "#2ca02c",
    "u_line_buffer": "#17becf", "u_color_delay": "#9467bd", "u_sharpness": "#8c564b",
    "u_ahb_regs": "#e377c2", "u_mbist": "#bcbd22", "u_pixel_in": "#006d6d", "u_sequencer": "#393b79",
    "u_cmd_cdc": "#ffbb78", "u_status_cdc": "#98df8a", "other": "#c7c7c7",
    "clock tree": "#ff0000", "hold buffers": "#000000",
}
CLASSES = UNITS + ("other", "clock tree", "hold buffers")
# DEF orientations that swap a cell's width and height
TURNED = {"E", "W", "FE", "FW"}
FONT = 2


def read_lefs(paths):
    """Size, class and output pins of every macro of the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise SystemExit(f"FAIL {path}: macro {match.group(1)} has no SIZE or CLASS")
            outputs = set(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+OUTPUT", body, re.M))
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1).split(), outputs)
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    blockages = [[int(value) for value in match.groups()] for match in re.finditer(
        r"^\s*-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)]
    if not units or not die or not components or not nets:
        raise SystemExit(f"FAIL {path}: no UNITS, DIEAREA, COMPONENTS or NETS section")
    scale = int(units.group(1))

    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components.group(2), re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if place:
            cells[match.group(1).replace("\\", "")] = (match.group(2), int(place.group(1)), int(place.group(2)),
                                                       place.group(3))
    if len(cells) == 0:
        raise SystemExit(f"FAIL {path}: no placed component")

    # connections of each net up to its routing
    connections = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?)(?=^\s*[-+]|\Z)", nets.group(2), re.M | re.S):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        connections[match.group(1).replace("\\", "")] = [(cell.replace("\\", ""), pin) for cell, pin in pins
                                                         if cell != "PIN"]
    if len(connections) != int(nets.group(1)):
        raise SystemExit(f"FAIL {path}: NETS declares {nets.group(1)} nets, {len(connections)} read")
    return scale, [int(value) for value in die.groups()], cells, connections, blockages


def classify(cells, masters, connections):
    """Class of each standard cell with logic: its unit, clock tree, hold buffers or other."""
    classes = {}
    for name, (master, _, _, _) in cells.items():
        kind = masters[master][2]
        if kind[0] != "CORE" or len(kind) > 1 and kind[1] in ("SPACER", "WELLTAP", "ENDCAP"):
            continue
        unit = name.split(".")[0]
        if unit in UNITS:
            classes[name] = unit
        elif name.startswith("clkbuf_") or name.startswith("clkload"):
            classes[name] = "clock tree"
        elif re.fullmatch(r"hold\d+", name):
            classes[name] = "hold buffers"
        elif "." in name:
            classes[name] = "other"
        else:
            classes[name] = None

    # Synthesis flattens the design, so only registers keep their unit in the name. Other logic
    # takes the unit of the nearest named cells that its output reaches, by majority.
    driver = {}
    loads = collections.defaultdict(list)
    for net, pins in connections.items():
        for cell, pin in pins:
            if cell not in cells:
                continue
            if pin in masters[cells[cell][0]][3]:
                driver[net] = cell
            else:
                loads[cell].append(net)
    units = {name: value for name, value in classes.items() if value in UNITS}
    frontier = list(units)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for net in loads[cell]:
                source = driver.get(net)
                if source in classes and source not in units:
                    votes[source][units[cell]] += 1
        frontier = []
        for cell, counter in votes.items():
            units[cell] = counter.most_common(1)[0][0]
            frontier.append(cell)
    inferred = 0
    for name, value in classes.items():
        if value is None:
            classes[name] = units.get(name, "other")
            inferred += name in units
    return classes, inferred


def label_text(name, width, height):
    """Instance name broken after some of its dots, with the size and turn that fit the box best."""
    parts = [part + "." for part in name.split(".")[:-1]] + [name.split(".")[-1]]
    best = None
    for breaks in range(1 << (len(parts) - 1)):
        lines = [parts[0]]
        for index, part in enumerate(parts[1:]):
            if breaks >> index & 1:
                lines.append(part)
            else:
                lines[-1] += part
        longest = max(len(line) for line in lines)
        for turned, along, across in ((False, width, height), (True, height, width)):
            size = min(0.92 * along / (0.86 * longest), 0.92 * across / (1.8 * len(lines)), 3.0)
            if best is None or size > best[0]:
                best = (size, turned, lines)
    return "\n".join(best[2]), best[0], best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--output", required=True, help="PNG file to write")
    parser.add_argument("--size", type=int, default=1600, help="long side of the picture in pixels")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    scale, die, cells, connections, blockages = read_def(arguments.def_file)
    missing = sorted({master for master, _, _, _ in cells.values() if master not in masters})
    if missing:
        raise SystemExit(f"FAIL {arguments.def_file}: no LEF for {' '.join(missing)}")
    classes, inferred = classify(cells, masters, connections)

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("units")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(CLASSES)}
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    blockage_layer = layout.layer(102, 0)

    # cells by class
    counts = collections.Counter()
    macros = []
    for name, (master, x, y, orientation) in cells.items():
        width, height, kind, _ = masters[master]
        if orientation in TURNED:
            width, height = height, width
        box = db.Box(x, y, x + round(width * scale), y + round(height * scale))
        if kind[0] == "BLOCK":
            macros.append((name, box))
        elif classes.get(name):
            top.shapes(layers[classes[name]]).insert(box)
            counts[classes[name]] += 1
    if not macros:
        raise SystemExit(f"FAIL {arguments.def_file}: no macro")

    # die, placement blockages and macros, outlined and labelled
    top.shapes(outline_layer).insert(db.Box(*die))
    for blockage in blockages:
        top.shapes(blockage_layer).insert(db.Box(*blockage))
    for name, box in macros:
        top.shapes(outline_layer).insert(box)
        text, size, turned = label_text(name, box.width() / scale, box.height() / scale)
        label = db.Text(text, db.Trans(db.Trans.R90 if turned else db.Trans.R0, box.center().x, box.center().y))
        label.size = round(size * scale)
        label.font = FONT
        label.halign = db.Text.HAlignCenter
        label.valign = db.Text.VAlignCenter
        top.shapes(text_layer).insert(label)

    # legend beside the east edge
    def write(string, x, y, size):
        text = db.Text(string, db.Trans(x, y))
        text.size = round(size * scale)
        text.font = FONT
        top.shapes(text_layer).insert(text)

    step = round(8 * scale)
    left = die[2] + step
    row = die[3] - step
    write(f"{os.path.basename(arguments.def_file)}: cells by unit", left, row, 3.2)
    row -= round(1.5 * step)
    for name, layer, count in [(name, layers[name], counts[name]) for name in CLASSES] + [
            ("placement blockage", blockage_layer, len(blockages))]:
        top.shapes(layer).insert(db.Box(left, row, left + round(5 * scale), row + round(5 * scale)))
        write(f"{name}  {count:,}", left + round(7 * scale), row + round(0.6 * scale), 3.2)
        row -= step
    die_width = (die[2] - die[0]) / scale
    die_height = (die[3] - die[1]) / scale
    for note in ["logic without a unit in its name", "takes the unit of the registers", "that it drives",
                 f"({inferred:,} cells)", "", f"{len(macros)} macros, outlined",
                 f"die {die_width:.3f} x {die_height:.3f} um"]:
        write(note, left, row + round(2 * scale), 2.6)
        row -= round(0.75 * step)

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    # The text layer's frame colour marks each text's origin, so it is the background's.
    # dither patterns 0, 1 and 5 are solid, hollow and hatched
    for layer, colour, pattern in [(101, "#ffffff", 1), (100, "#000000", 1), (102, "#606060", 5)] + [
            (index + 1, COLOURS[name], 0) for index, name in enumerate(CLASSES)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 1 if pattern == 0 else 2
        view.insert_layer(view.end_layers(), properties)
    margin = 4.0
    legend_width = 80.0
    area = db.DBox(die[0] / scale - margin, die[1] / scale - margin, die[2] / scale + legend_width + margin,
                   die[3] / scale + margin)
    if area.height() >= area.width():
        height = arguments.size
        width = round(arguments.size * area.width() / area.height())
    else:
        width = arguments.size
        height = round(arguments.size * area.height() / area.width())
    view.zoom_box(area)
    view.save_image(arguments.output, width, height)
    print(f"{arguments.output}: {width} x {height} px, {sum(counts.values())} cells, {len(macros)} macros")
    for name in CLASSES:
        print(f"{name:<14} {counts[name]:6d}")
    print(f"{inferred} cells without a unit in their name placed in the unit of the registers that they drive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
