#!/usr/bin/env python3
"""Standard-cell area of flat netlists by class and by unit, from the cells' LEF outlines.

Each netlist is one flat structural module as synthesis writes it. Areas are the LEF SIZE of each
master (the figure that the floorplan check sums), not the Liberty area. Registers, clock gates and
macros carry their unit in their flat names (u_unit.name); a gate that synthesis made carries none,
and is counted to the unit of the nearest register, clock gate, macro or output port that it
drives (breadth first through other gates; on a tie, the first unit by name). The utilization
figure is (cells + macros) / die, as the floorplan check counts it before scan.

usage: area_report.py --lef-dir DIR --die W H [--depth N] LABEL=NETLIST [LABEL=NETLIST ...]
"""
import argparse
import glob
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

CLASSES = ("flops", "logic", "buffers", "clock gates", "ties", "macros")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\(\s*(.*?)\s*\)\s*,?\s*$")
SKIP = re.compile(r"^\s*(//.*|/\*.*\*/|module\b.*|endmodule\b.*|input\b.*|output\b.*|inout\b.*|wire\b.*|assign\b.*|\);|)\s*$")


def fail(text):
    sys.exit("FAIL area-report: " + text)


def read_lefs(folder):
    masters = {}
    files = sorted(glob.glob(str(Path(folder) / "*.lef")))
    if not files:
        fail("no LEF file in %s" % folder)
    for path in files:
        macro = pin = direction = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"area": None, "outputs": set(), "path": path}
            elif macro and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                masters[macro]["area"] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                masters[macro]["outputs"].add(pin)
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters


def cell_class(master):
    if master.startswith("fake"):
        return "macros"
    if master.startswith(("DFF", "SDF")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    if master.startswith("TIE"):
        return "ties"
    return "logic"


def read_netlist(path, masters):
    instances = {}
    outputs = set()
    current = None
    header = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("module"):
            header = not line.rstrip().endswith(");")
            continue
        if header:
            header = not line.rstrip().endswith(");")
            continue
        match = INSTANCE.match(line)
        if match:
            master, name = match.groups()
            if master not in masters:
                fail("%s:%d: master %s has no LEF outline" % (path, number, master))
            if masters[master]["area"] is None:
                fail("%s:%d: master %s has no SIZE" % (path, number, master))
            current = {"master": master, "pins": {}}
            instances[name.lstrip("\\").strip()] = current
            continue
        match = CONNECTION.match(line)
        if match and current is not None:
            current["pins"][match.group(1)] = match.group(2)
            if line.rstrip().endswith(");"):
                current = None
            continue
        if line.strip().startswith("output"):
            for port in re.findall(r"([A-Za-z_]\w*)\s*[;,]", line.split("]")[-1]):
                outputs.add(port)
        if current is not None and line.strip() == ");":
            current = None
            continue
        if SKIP.match(line) or line.strip().startswith(("input", "output", "wire")):
            continue
        fail("%s:%d: line not understood: %s" % (path, number, line.strip()[:80]))
    if not instances:
        fail("%s holds no instance" % path)
    return instances, outputs


def unit_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    parts = [re.sub(r"\[\d+\]", "[]", part) for part in parts[:-1]]
    return ".".join(parts[:depth])


def nets_of(text):
    """the nets of a pin's connection, a concatenation included"""
    return [net.strip() for net in text.strip().lstrip("{").rstrip("}").split(",") if net.strip()]


def attribute(instances, masters, outputs, depth):
    """unit of every instance: by name, or by the nearest named sink that a gate drives"""
    readers = defaultdict(list)
    for name, cell in instances.items():
        outs = masters[cell["master"]]["outputs"]
        for pin, text in cell["pins"].items():
            if pin not in outs:
                for net in nets_of(text):
                    readers[net].append(name)
    units = {}
    for name, cell in instances.items():
        if cell_class(cell["master"]) != "logic" and cell_class(cell["master"]) != "buffers":
            units[name] = unit_of(name, depth) or "top"
    for name, cell in instances.items():
        if name in units:
            continue
        own = unit_of(name, depth)
        if own:
            units[name] = own
    for name, cell in instances.items():
        if name in units:
            continue
        found = None
        seen = {name}
        queue = deque([name])
        while queue and found is None:
            level = []
            for _ in range(len(queue)):
                here = queue.popleft()
                cell_here = instances[here]
                for pin, net in cell_here["pins"].items():
                    if pin not in masters[cell_here["master"]]["outputs"]:
                        continue
                    if net.split("[")[0] in outputs:
                        level.append("top")
                    for reader in readers.get(net, ()):
                        if reader in seen:
                            continue
                        seen.add(reader)
                        master = instances[reader]["master"]
                        if cell_class(master) in ("logic", "buffers") and not unit_of(reader, depth):
                            queue.append(reader)
                        else:
                            level.append(units.get(reader) or unit_of(reader, depth) or "top")
            if level:
                found = sorted(level)[0]
        units[name] = found or "unread"
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's and macros' LEF files")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"), help="die in um")
    parser.add_argument("--band", nargs=2, type=float, default=(52.0, 0.5), metavar=("TARGET", "TOL"),
                        help="utilization target and tolerance in percent")
    parser.add_argument("--depth", type=int, default=1, help="levels of the flat name that make a unit")
    parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST")
    args = parser.parse_args()
    masters = read_lefs(args.lef_dir)
    die = args.die[0] * args.die[1]
    top_cells = die * (args.band[0] + args.band[1]) / 100.0
    columns = []
    for item in args.netlists:
        if "=" not in item:
            fail("%s is not LABEL=NETLIST" % item)
        label, path = item.split("=", 1)
        instances, outputs = read_netlist(path, masters)
        units = attribute(instances, masters, outputs, args.depth)
        by_class = defaultdict(float)
        count = defaultdict(int)
        by_unit = defaultdict(lambda: defaultdict(float))
        flops_by_unit = defaultdict(int)
        for name, cell in instances.items():
            kind = cell_class(cell["master"])
            area = masters[cell["master"]]["area"]
            by_class[kind] += area
            count[kind] += 1
            if kind != "macros":
                by_unit[units[name]][kind] += area
                if kind == "flops":
                    flops_by_unit[units[name]] += 1
        columns.append((label, by_class, count, by_unit, flops_by_unit))

    print("Area in um2 from LEF outlines; die %.3f x %.3f um (%.1f um2); band %.1f +/- %.1f%%"
          % (args.die[0], args.die[1], die, args.band[0], args.band[1]))
    print()
    print("%-28s" % "class" + "".join("%22s" % ("%s (cells)" % c[0]) for c in columns))
    for kind in CLASSES:
        print("%-28s" % kind + "".join("%14.1f %7d" % (c[1][kind], c[2][kind]) for c in columns))
    cells = [sum(v for k, v in c[1].items() if k != "macros") for c in columns]
    print("%-28s" % "standard cells" + "".join("%14.1f %7s" % (a, "") for a in cells))
    print("%-28s" % "utilization" + "".join(
        "%13.2f%% %7s" % (100.0 * (a + c[1]["macros"]) / die, "") for a, c in zip(cells, columns)))
    print("%-28s" % "margin to band top (um2)" + "".join(
        "%14.1f %7s" % (top_cells - a - c[1]["macros"], "") for a, c in zip(cells, columns)))
    print()
    units = sorted(set(u for c in columns for u in c[3]))
    print("%-28s" % "unit: all cells, flops" + "".join("%22s" % c[0] for c in columns))
    for unit in units:
        print("%-28s" % unit[:28] + "".join(
            "%11.1f %5d %4s" % (sum(c[3][unit].values()), c[4][unit], "") for c in columns))
    print()
    print("%-28s" % "unit: logic+buffers+gates" + "".join("%22s" % c[0] for c in columns))
    for unit in units:
        print("%-28s" % unit[:28] + "".join(
            "%14.1f %7s" % (sum(v for k, v in c[3][unit].items() if k != "flops"), "") for c in columns))


if __name__ == "__main__":
    main()
