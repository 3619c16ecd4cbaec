#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

KEEPOUT_SIZE_UM = 24.0
KEEPOUT_CENTER = (0.40, 0.45)
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
START_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 0.5
CHANNEL_UM = {"fakeram7_256x256": 20.0, "fakeregfile_128x64": 14.0}
NORTH_ROW = re.compile(r"^u_state_update[./]u_bank_[4-7][./]u_macro$")
MAX_CHAIN_LENGTH = 1000
SCAN_CLOCK_ORDER = ["hclk", "clk_core"]
TOP_SIGNAL_LAYER = 7


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            block = re.search(r"CLASS BLOCK", body) is not None
            pin_x = []
            if block:
                for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                    if "USE SIGNAL" not in pin.group(2):
                        continue
                    for rect in re.finditer(r"RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+", pin.group(2)):
                        pin_x.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            width, height = float(size.group(1)), float(size.group(2))
            side = None
            if pin_x:
                side = "west" if sum(pin_x) / len(pin_x) < width / 2 else "east"
            masters[name] = {"width": width, "height": height, "block": block, "pin_side": side}
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        component = {"name": plain(name), "master": master, "placed": place is not None}
        if place:
            component.update(status=place.group(1), x=float(place.group(2)) / units,
                             y=float(place.group(3)) / units, orient=place.group(4))
        components.append(component)
    pins = []
    for statement in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", statement)
        if not match:
            continue
        use = re.search(r"\+ USE (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        shapes = [(layer, [float(v) / units for v in box]) for layer, *box in re.findall(
            r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        pins.append({"name": plain(match.group(1)), "use": use.group(1) if use else "SIGNAL",
                     "place": (float(place.group(2)) / units, float(place.group(3)) / units,
                               place.group(4)) if place else None, "shapes": shapes})
    blockages = []
    for statement in section(text, "BLOCKAGES").split(";"):
        kind = re.search(r"-\s+(LAYER (\S+)|PLACEMENT)", statement)
        if not kind:
            continue
        soft = "+ SOFT" in statement or "+ PARTIAL" in statement
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            blockages.append({"layer": kind.group(2), "soft": soft, "box": [float(v) / units for v in box]})
    wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "NETS")))
    return {"die": die, "components": components, "pins": pins, "blockages": blockages,
            "wire_layers": wire_layers}


def component_box(component, masters):
    master = masters[component["master"]]
    return [component["x"], component["y"], component["x"] + master["width"],
            component["y"] + master["height"]]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_box(pin):
    x, y, orient = pin["place"]
    boxes = []
    for _, (x1, y1, x2, y2) in pin["shapes"]:
        if orient in ("S", "FS"):
            x1, y1, x2, y2 = -x2, -y2, -x1, -y1
        elif orient in ("E", "W", "FE", "FW"):
            x1, y1, x2, y2 = y1, x1, y2, x2
        boxes.append([x + x1, y + y1, x + x2, y + y2])
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
            max(b[3] for b in boxes)]


def pin_edge(box, die):
    edges = []
    if abs(box[0] - die[0]) < 1e-3:
        edges.append("west")
    if abs(box[2] - die[2]) < 1e-3:
        edges.append("east")
    if abs(box[1] - die[1]) < 1e-3:
        edges.append("south")
    if abs(box[3] - die[3]) < 1e-3:
        edges.append("north")
    return edges


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else None


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# The starting utilization is judged on the die as it stands, the kept outline of the pin order
# view included, against the target and its tolerance.
def check_utilization(checks, floorplan, masters):
    die = floorplan["die"]
    area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
               for c in floorplan["components"])
    width, height = die[2] - die[0], die[3] - die[1]
    utilization = 100.0 * area / (width * height)
    top = (START_UTILIZATION + UTILIZATION_TOLERANCE) / 100.0 * width * height - area
    detail = "%.2f%% of %.3f x %.3f um at the floorplan, target %.0f +/- %.1f%%, margin to the top %.1f um2" % (
        utilization, width, height, START_UTILIZATION, UTILIZATION_TOLERANCE, top)
    checks.report("utilization", abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE, detail)
    width, height = die[2] - die[0], die[3] - die[1]
    checks.report("aspect", abs(height / width - 1.5) < 0.02, "height / width %.3f, target 1.5"
                  % (height / width))


def check_keepout(checks, placed, masters):
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    center = (die[0] + KEEPOUT_CENTER[0] * width, die[1] + KEEPOUT_CENTER[1] * height)
    expected = [center[0] - KEEPOUT_SIZE_UM / 2, center[1] - KEEPOUT_SIZE_UM / 2,
                center[0] + KEEPOUT_SIZE_UM / 2, center[1] + KEEPOUT_SIZE_UM / 2]

    def covers(box):
        return all(abs(a - b) <= 0.01 for a, b in zip(box, expected))

    hard = [b for b in placed["blockages"] if b["layer"] is None and not b["soft"] and covers(b["box"])]
    checks.report("keepout-placement", bool(hard), "hard placement blockage %s at (%.2f, %.2f) um"
                  % ("found" if hard else "missing", center[0], center[1]))
    for layer in KEEPOUT_LAYERS:
        found = [b for b in placed["blockages"] if b["layer"] == layer and covers(b["box"])]
        checks.report("keepout-%s" % layer, bool(found), "routing obstruction %s"
                      % ("found" if found else "missing"))
    inside = [c["name"] for c in placed["components"]
              if c["placed"] and overlaps(component_box(c, masters), expected)]
    checks.report("keepout-empty", not inside, "%d cells inside%s" % (
        len(inside), (", such as " + ", ".join(inside[:3])) if inside else ""))


def check_pins(checks, placed):
    die = placed["die"]
    misplaced = []
    north = []
    unplaced = []
    count = 0
    for pin in placed["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if pin["place"] is None:
            unplaced.append(pin["name"])
            continue
        edges = pin_edge(pin_box(pin), die)
        if pin["name"].startswith("pix_"):
            wanted = "west"
        elif pin["name"].startswith("res_"):
            wanted = "east"
        else:
            wanted = "south"
        if "north" in edges:
            north.append(pin["name"])
        if edges != [wanted]:
            misplaced.append("%s on %s" % (pin["name"], "/".join(edges) or "no edge"))
    checks.report("pins-placed", not unplaced and count > 0, "%d signal pins, %d unplaced"
                  % (count, len(unplaced)))
    checks.report("pins-north", not north, "%d signal pins on the north edge" % len(north))
    checks.report("pins-sides", not misplaced, "%d pins off their edge%s" % (
        len(misplaced), (", such as " + ", ".join(misplaced[:3])) if misplaced else ""))


def check_macros(checks, placed, masters):
    die = placed["die"]
    macros = [c for c in placed["components"] if masters[c["master"]]["block"]]
    checks.report("macros-fixed", macros and all(c["placed"] and c["status"] == "FIXED" for c in macros),
                  "%d macros, all placed and fixed" % len(macros))
    if not all(c["placed"] for c in macros):
        return
    for c in macros:
        c["box"] = component_box(c, masters)
        side = masters[c["master"]]["pin_side"]
        mirrored = c["orient"] in ("FN", "S")
        c["pin_side"] = {"west": "east", "east": "west"}[side] if mirrored else side
    outside = [c["name"] for c in macros if c["box"][0] < die[0] or c["box"][1] < die[1]
               or c["box"][2] > die[2] + 1e-6 or c["box"][3] > die[3] + 1e-6]
    checks.report("macros-inside", not outside, "%d outside the die" % len(outside))
    overlapping = ["%s and %s" % (a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:]
                   if overlaps(a["box"], b["box"])]
    checks.report("macros-overlap", not overlapping, "%d overlapping pairs%s" % (
        len(overlapping), (", such as " + overlapping[0]) if overlapping else ""))
    facing = []
    for c in macros:
        row = [o for o in macros if o is not c and min(c["box"][3], o["box"][3]) -
               max(c["box"][1], o["box"][1]) > 0.5 * (c["box"][3] - c["box"][1])]
        if c["pin_side"] == "west":
            candidates = [(c["box"][0] - o["box"][2], o) for o in row if o["box"][2] <= c["box"][0] + 1e-6]
        else:
            candidates = [(o["box"][0] - c["box"][2], o) for o in row if o["box"][0] >= c["box"][2] - 1e-6]
        if not candidates:
            facing.append("%s (%s) faces no partner" % (c["name"], c["orient"]))
            continue
        gap, partner = min(candidates, key=lambda item: item[0])
        channel = CHANNEL_UM[c["master"]]
        if partner["pin_side"] == c["pin_side"] or abs(gap - channel) > 0.1:
            facing.append("%s (%s, pins %s) and %s (%s, pins %s) %.2f um apart" % (
                c["name"], c["orient"], c["pin_side"], partner["name"], partner["orient"],
                partner["pin_side"], gap))
    checks.report("macros-facing", not facing, "%d macros whose pins do not face their partner across "
                  "its channel%s" % (len(facing), (": " + "; ".join(facing[:3])) if facing else ""))
    north = [c for c in macros if NORTH_ROW.match(c["name"])]
    flush = [c["name"] for c in north if abs(c["box"][3] - die[3]) > 1e-3]
    checks.report("macros-north-row", len(north) == 4 and not flush, "%d of S4 to S7 found, %d not flush "
                  "with the north edge" % (len(north), len(flush)))


def check_chains(checks, placed, chains_path, package_path):
    with open(package_path) as package:
        expected = int(re.search(r"SCAN_CHAINS\s*=\s*(\d+)", package.read()).group(1))
    chains = {}
    with open(chains_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains.setdefault(int(row["chain"]), []).append(row)
    lengths = {k: sum(1 for r in rows if r["cell"] != "lockup") for k, rows in chains.items()}
    checks.report("chains-count", sorted(chains) == list(range(expected)),
                  "%d chains, SCAN_CHAINS is %d" % (len(chains), expected))
    longest = max(lengths.values()) if lengths else 0
    shortest = min(lengths.values()) if lengths else 0
    checks.report("chains-length", 0 < longest <= MAX_CHAIN_LENGTH, "longest chain %d flops, limit %d"
                  % (longest, MAX_CHAIN_LENGTH))
    checks.report("chains-balanced", longest - shortest <= 1, "lengths %d to %d" % (shortest, longest))
    crossings = []
    for k, rows in chains.items():
        for before, after in zip(rows, rows[1:]):
            if before["cell"] != "lockup" and after["cell"] != "lockup" and before["domain"] != after["domain"]:
                crossings.append("chain %d at %s" % (k, after["instance"]))
    checks.report("chains-domains", not crossings, "%d domain changes without a lockup latch" % len(crossings))
    check_chain_clocks(checks, chains)
    listed = [plain(r["instance"]) for rows in chains.values() for r in rows if r["cell"] != "lockup"]
    scan_flops = {c["name"] for c in placed["components"] if c["master"].startswith("SDF")}
    missing = scan_flops - set(listed)
    repeated = len(listed) - len(set(listed))
    unknown = set(listed) - scan_flops
    checks.report("chains-cover", not missing and not repeated and not unknown,
                  "%d scan flops, %d not in a chain, %d listed twice, %d not in the layout"
                  % (len(scan_flops), len(missing), repeated, len(unknown)))


def clock_of(row):
    return row["domain"].split("/")[0]


# A chain changes clock at most once, from hclk to clk_core, through one lockup latch, so that
# every scan output leaves on clk_core.
def check_chain_clocks(checks, chains):
    changing = []
    disordered = []
    misplaced = []
    for k, rows in sorted(chains.items()):
        rows = sorted(rows, key=lambda r: int(r["position"]))
        clocks = [clock_of(r) for r in rows if r["cell"] != "lockup"]
        changes = sum(1 for before, after in zip(clocks, clocks[1:]) if before != after)
        if changes > 1:
            changing.append("chain %d changes %d times" % (k, changes))
        ranks = [SCAN_CLOCK_ORDER.index(c) if c in SCAN_CLOCK_ORDER else -1 for c in clocks]
        if -1 in ranks or ranks != sorted(ranks) or clocks[-1:] != SCAN_CLOCK_ORDER[-1:]:
            disordered.append("chain %d (%s)" % (k, " ".join(c for i, c in enumerate(clocks)
                                                              if i == 0 or c != clocks[i - 1])))
        for i, row in enumerate(rows):
            before = rows[i - 1] if i > 0 else None
            after = rows[i + 1] if i + 1 < len(rows) else None
            if row["cell"] == "lockup":
                at_change = (before is not None and after is not None and "lockup" not in
                             (before["cell"], after["cell"]) and clock_of(before) != clock_of(after)
                             and row["domain"] == before["domain"])
                if not at_change:
                    misplaced.append("chain %d position %s, a latch away from a change of clock"
                                     % (k, row["position"]))
            elif after is not None and after["cell"] != "lockup" and clock_of(row) != clock_of(after):
                misplaced.append("chain %d position %s, a change of clock without a latch" % (k, after["position"]))
    checks.report("chains-clock-changes", not changing, "%d chains change clock more than once%s" % (
        len(changing), (": " + ", ".join(changing[:3])) if changing else ""))
    checks.report("chains-clock-order", not disordered, "%d chains not in the order %s%s" % (
        len(disordered), " then ".join(SCAN_CLOCK_ORDER), (": " + "; ".join(disordered[:3])) if disordered else ""))
    checks.report("chains-lockup", not misplaced, "%d lockup latches out of place or missing%s" % (
        len(misplaced), (": " + "; ".join(misplaced[:3])) if misplaced else ""))


def check_layers(checks, placed, settings_path):
    with open(settings_path) as handle:
        text = handle.read()
    settings = dict(re.findall(r"^(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*[:?]?=\s*(\S+)", text, re.M))
    low = layer_number(settings.get("MIN_ROUTING_LAYER", ""))
    high = layer_number(settings.get("MAX_ROUTING_LAYER", ""))
    checks.report("layers-settings", low is not None and high is not None and 1 <= low <= high <= TOP_SIGNAL_LAYER,
                  "signal routing on %s to %s, allowed M1 to M%d" % (
                      settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"), TOP_SIGNAL_LAYER))
    high_pins = [p["name"] for p in placed["pins"] if p["use"] not in ("POWER", "GROUND")
                 and any((layer_number(layer) or 99) > TOP_SIGNAL_LAYER for layer, _ in p["shapes"])]
    high_wires = [layer for layer in placed["wire_layers"] if (layer_number(layer) or 99) > TOP_SIGNAL_LAYER]
    checks.report("layers-layout", not high_pins and not high_wires, "%d signal pins and %d wire layers above M%d"
                  % (len(high_pins), len(high_wires), TOP_SIGNAL_LAYER))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--package", required=True)
    args = parser.parse_args()

    checks = Checks()
    try:
        lefs = [p for p in glob.glob(os.path.join(args.platform, "lef", "*.lef")) if "_tech_" not in p]
        masters = read_lefs(lefs)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        check_utilization(checks, floorplan, masters)
        check_keepout(checks, placed, masters)
        check_pins(checks, placed)
        check_macros(checks, placed, masters)
        check_chains(checks, placed, args.chains, args.package)
        check_layers(checks, placed, args.settings)
    except Exception as error:
        checks.report("inputs", False, "%s: %s" % (type(error).__name__, error))
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
