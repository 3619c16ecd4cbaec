#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")
MACROS = ("fakeram7_", "fakeregfile_")
WIRE_CELLS = re.compile(r"^(BUF|INV|HB)")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (.+)$", block, re.M).group(1).strip()
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        arrival = block.split("data arrival time")[0]
        if slack is None:
            sys.exit(f"path from {start} to {end}: no slack line")
        yield start, end, group, float(slack.group(1)), arrival


def split_delay(start, arrival):
    # the data path begins at the start register's output or at the input port
    lines = arrival.splitlines()
    first = None
    for index, line in enumerate(lines):
        found = LINE.match(line)
        if not found:
            continue
        pin = found.group(4)
        if pin == start or (pin.startswith(start + "/") and not pin.endswith("/CLK")):
            first = index
            break
    if first is None:
        sys.exit(f"path from {start}: its start pin is not in the report")
    parts = {"macro access": 0.0, "bank mux": 0.0, "wire": 0.0, "logic": 0.0}
    after_macro = False
    for line in lines[first:]:
        found = LINE.match(line)
        if not found:
            continue
        delay = float(found.group(1))
        cell = found.group(5)
        if cell is None or cell == "in" or cell == "out":
            parts["wire"] += delay
        elif cell.startswith(MACROS):
            parts["macro access"] += delay
            after_macro = True
        elif WIRE_CELLS.match(cell):
            parts["wire"] += delay
        elif after_macro:
            parts["bank mux"] += delay
        else:
            parts["logic"] += delay
    return parts


def sinks(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                arrivals.setdefault(fields[1], []).append(float(fields[3]))
    if not arrivals:
        sys.exit(f"{path}: no clock sinks")
    print("clock\tsinks\tearliest_ps\tmean_ps\tlatest_ps\tspread_ps")
    for clock, times in sorted(arrivals.items()):
        low, high = min(times), max(times)
        print("\t".join([clock, str(len(times))] + [f"{value * 1000:.1f}" for value in
                                                     (low, sum(times) / len(times), high, high - low)]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report")
    parser.add_argument("--sinks", help="clock sink arrivals from a sign-off timing table (sta.tsv)")
    parser.add_argument("--group", action="append", help="path group; every group if left out")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    if arguments.sinks:
        sinks(arguments.sinks)
        return
    if not arguments.report:
        sys.exit("give --report or --sinks")
    with open(arguments.report) as handle:
        found = [path for path in paths(handle.read()) if not arguments.group or path[2] in arguments.group]
    if not found:
        sys.exit(f"{arguments.report}: no path of group {arguments.group}")
    found.sort(key=lambda path: path[3])
    print("start\tend\tgroup\tslack_ps\tmacro_ps\tmux_ps\twire_ps\tlogic_ps\tdominant")
    for start, end, group, slack, arrival in found[:arguments.count]:
        parts = split_delay(start, arrival)
        dominant = max(parts, key=parts.get)
        print("\t".join([start, end, group, f"{slack * 1000:.1f}"]
                        + [f"{parts[name] * 1000:.1f}" for name in parts] + [dominant]))


if __name__ == "__main__":
    main()
