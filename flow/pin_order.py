#!/usr/bin/env python3
"""Pin order of a placed block: every pin shape with its edge, layer, centre, size and order."""

import argparse
import csv
import os
import re
import sys

# (x, y) of a shape corner for each DEF orientation, from its offset in the pin's own frame
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGES = ("W", "E", "S", "N")


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not design or not units or not die or not section:
        raise SystemExit(f"FAIL {path}: no DESIGN, UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    outline = [int(value) for value in die.groups()]
    pins = []
    for entry in section.group(2).split(";"):
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise SystemExit(f"FAIL {path}: unexpected text in PINS: {' '.join(tokens[:6])}")
        pin = {"name": tokens[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "shapes": []}
        port = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if token == "+" and following == "DIRECTION":
                pin["direction"] = tokens[index + 2]
                index += 3
            elif token == "+" and following == "USE":
                pin["use"] = tokens[index + 2]
                index += 3
            elif token == "+" and following == "PORT":
                port = {"boxes": [], "location": None}
                pin["shapes"].append(port)
                index += 2
            elif token == "+" and following == "LAYER":
                if port is None:
                    port = {"boxes": [], "location": None}
                    pin["shapes"].append(port)
                layer = tokens[index + 2]
                index += 3
                while index < len(tokens) and tokens[index] != "(":
                    index += 1
                box = tokens[index:index + 8]
                if len(box) != 8 or box[0::4] != ["(", "("] or box[3::4] != [")", ")"]:
                    raise SystemExit(f"FAIL {path}: pin {pin['name']}: no box on layer {layer}")
                port["boxes"].append((layer, [int(box[1]), int(box[2]), int(box[5]), int(box[6])]))
                index += 8
            elif token == "+" and following in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"boxes": [], "location": None}
                    pin["shapes"].append(port)
                x, y, orientation = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
                port["location"] = (x, y, orientation)
                index += 7
            else:
                index += 1
        pins.append(pin)
    declared = int(section.group(1))
    if declared != len(pins):
        raise SystemExit(f"FAIL {path}: PINS declares {declared} pins, {len(pins)} read")
    return design.group(1), scale, outline, pins


def shapes_of(pin, scale, outline, path):
    rows = []
    if not pin["shapes"]:
        raise SystemExit(f"FAIL {path}: pin {pin['name']} has no shape")
    for port in pin["shapes"]:
        if port["location"] is None or not port["boxes"]:
            raise SystemExit(f"FAIL {path}: pin {pin['name']} has a port with no placement or no box")
        x, y, orientation = port["location"]
        if orientation not in ORIENTATIONS:
            raise SystemExit(f"FAIL {path}: pin {pin['name']}: orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, (x0, y0, x1, y1) in port["boxes"]:
            corners = [turn(x0, y0), turn(x1, y1)]
            left = x + min(corner[0] for corner in corners)
            right = x + max(corner[0] for corner in corners)
            bottom = y + min(corner[1] for corner in corners)
            top = y + max(corner[1] for corner in corners)
            gaps = {"W": left - outline[0], "E": outline[2] - right, "S": bottom - outline[1], "N": outline[3] - top}
            touching = [edge for edge in EDGES if gaps[edge] <= 0]
            if len(touching) == 1:
                edge = touching[0]
            elif pin["use"] in ("POWER", "GROUND") and not touching:
                edge = "core"
            else:
                raise SystemExit(f"FAIL {path}: pin {pin['name']} on {layer} touches edges {touching or 'none'}")
            rows.append({
                "pin": pin["name"], "direction": pin["direction"].lower(), "use": pin["use"].lower(),
                "edge": edge, "layer": layer,
                "left": left / scale, "right": right / scale, "bottom": bottom / scale, "top": top / scale,
            })
    return rows


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--output", required=True, help="CSV file to write")
    arguments = parser.parse_args()

    design, scale, outline, pins = read_pins(arguments.def_file)
    rows = [row for pin in pins for row in shapes_of(pin, scale, outline, arguments.def_file)]

    # order along each edge, west to east on the south and north edges and over the core,
    # south to north on the west and east edges
    for edge in EDGES + ("core",):
        along = [row for row in rows if row["edge"] == edge]
        vertical = edge in ("W", "E")
        along.sort(key=lambda row: (row["bottom"], row["left"]) if vertical else (row["left"], row["bottom"]))
        for order, row in enumerate(along, 1):
            row["order"] = order

    # The first line names the generator and the DEF by its file name alone, so that views built in
    # different folders compare equal. The die outline follows as a row of its own.
    with open(arguments.output, "w", newline="") as handle:
        handle.write(f"# written by flow/pin_order.py from {os.path.basename(arguments.def_file)} of {design}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "direction", "use", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"])
        writer.writerow([
            design, "", "outline", "", "", "",
            f"{(outline[0] + outline[2]) / 2 / scale:.3f}", f"{(outline[1] + outline[3]) / 2 / scale:.3f}",
            f"{(outline[2] - outline[0]) / scale:.3f}", f"{(outline[3] - outline[1]) / scale:.3f}",
        ])
        for row in sorted(rows, key=lambda row: ((EDGES + ("core",)).index(row["edge"]), row["order"])):
            writer.writerow([
                row["pin"], row["direction"], row["use"], row["edge"], row["order"], row["layer"],
                f"{(row['left'] + row['right']) / 2:.3f}", f"{(row['bottom'] + row['top']) / 2:.3f}",
                f"{row['right'] - row['left']:.3f}", f"{row['top'] - row['bottom']:.3f}",
            ])

    width = (outline[2] - outline[0]) / scale
    height = (outline[3] - outline[1]) / scale
    print(f"pins of {arguments.def_file}: outline {width:.3f} x {height:.3f} um, {len(pins)} pins, {len(rows)} shapes")
    for edge in EDGES + ("core",):
        along = [row for row in rows if row["edge"] == edge]
        if not along:
            print(f"{edge:<4} no pins")
            continue
        vertical = edge in ("W", "E")
        groups = {}
        for row in along:
            groups.setdefault(group_of(row["pin"]), []).append(row)
        for name, members in groups.items():
            low = min(row["bottom"] if vertical else row["left"] for row in members)
            high = max(row["top"] if vertical else row["right"] for row in members)
            layers = " ".join(sorted({row["layer"] for row in members}))
            axis = "y" if vertical else "x"
            print(f"{edge:<4} {name:<14} {len(members):4d} shapes on {layers}, {axis} {low:8.3f} to {high:8.3f} um")
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
