#!/usr/bin/env python3
"""Scale the delay tables of a block's timing view by the on-chip variation of its constraints."""

import argparse
import re
import sys

# The writer gives every delay arc twice, the late times in a plain group and the early times in a
# group with an sdf_cond, and says so in a comment of the library header, which --early-note
# gives. It derates the check arcs (setup, hold, pulse width, period) itself, but writes the delay
# arcs and the clock tree paths without on-chip variation.
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "three_state_enable", "three_state_disable"}
TREE_TYPES = {"max_clock_tree_path": "late", "min_clock_tree_path": "early"}
CHECK_TYPES = re.compile(r"(setup|hold|recovery|removal)_(rising|falling)")
DELAY_TABLES = re.compile(r"((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\()(.*?)(\);)", re.S)
CHECK_TABLES = re.compile(r"((?:rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{\s*values\()(.*?)(\);)", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def derates(sdc):
    """Design-wide cell and net derates of the constraints, the largest late and the smallest early."""
    found = {"late": [], "early": []}
    with open(sdc) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "set_timing_derate" or any(word.startswith("[") for word in words):
                continue
            for side in found:
                if f"-{side}" in words and ("-cell_delay" in words or "-net_delay" in words):
                    found[side].append(float(words[words.index(f"-{side}") + 1]))
    if not found["late"] or not found["early"]:
        raise SystemExit(f"FAIL {sdc}: no design-wide late and early set_timing_derate")
    return max(found["late"]), min(found["early"])


def min_periods(path):
    """Minimum period of each clock in ps, from the view session."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"FAIL {path}: not a clock line: {line!r}")
            figures[fields[0]] = float(fields[1])
    if not figures:
        raise SystemExit(f"FAIL {path}: no clocks")
    return figures


def group_end(text, start):
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return end
    raise SystemExit(f"FAIL unbalanced braces after {text[start:start + 40]!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="constraints that the view was written from")
    parser.add_argument("--input", required=True, help="view as the writer gave it")
    parser.add_argument("--output", required=True, help="view with the derated delay tables")
    parser.add_argument("--early-note", required=True,
                        help="the writer's note, in the view, that the early times stand apart")
    parser.add_argument("--periods", required=True, help="minimum period of each clock from the view session")
    parser.add_argument("--guard", type=float, default=0.0,
                        help="ps added to late delays and to setup and hold, taken off early delays")
    arguments = parser.parse_args()

    late, early = derates(arguments.sdc)
    periods = min_periods(arguments.periods)
    replaced = {}
    factors = {"late": late, "early": early, "check": 1.0, "late tree": late, "early tree": early}
    guards = {"late": arguments.guard, "early": -arguments.guard, "check": arguments.guard,
              "late tree": 0.0, "early tree": 0.0}
    with open(arguments.input) as handle:
        text = handle.read()
    if arguments.early_note not in text:
        raise SystemExit(f"FAIL {arguments.input}: no note that the early times stand apart, so a top "
                         "would read one table for both")

    # each timing group: its kind, then its delay tables scaled
    counts = dict.fromkeys(factors, 0)
    early_pins = set()
    late_pins = set()
    pieces = []
    position = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        body = text[match.start():end + 1]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        kind = kind.group(1) if kind else "combinational"
        tables = DELAY_TABLES
        if kind in DELAY_TYPES:
            side = "early" if re.search(r"\bsdf_cond\s*:", body) else "late"
        elif kind in TREE_TYPES:
            side = f"{TREE_TYPES[kind]} tree"
        elif CHECK_TYPES.fullmatch(kind):
            side = "check"
            tables = CHECK_TABLES
        elif kind == "minimum_period":
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            clock = clock.group(1) if clock else ""
            if clock not in periods:
                raise SystemExit(f"FAIL {arguments.periods}: no minimum period for {clock or 'a clock pin'}")
            written = [float(number) for table in CHECK_TABLES.findall(body) for number in NUMBER.findall(table[1])]
            replaced[clock] = (written, periods[clock])
            pieces.append(text[position:match.start()])
            pieces.append(CHECK_TABLES.sub(lambda table: f'{table.group(1)}"{periods[clock]:.2f}"{table.group(3)}', body))
            position = end + 1
            continue
        else:
            continue
        pin = text.rfind('pin("', 0, match.start())
        pin = text[pin + 5:text.index('"', pin + 5)]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        arc = (pin, related.group(1) if related else "", kind)
        if kind in DELAY_TYPES:
            (early_pins if side == "early" else late_pins).add(arc)

        def scale(table):
            counts[side] += 1
            numbers = NUMBER.sub(lambda number: f"{float(number.group(0)) * factors[side] + guards[side]:.4f}"
                                 .rstrip("0").rstrip("."), table.group(2))
            return table.group(1) + numbers + table.group(3)

        pieces.append(text[position:match.start()])
        pieces.append(tables.sub(scale, body))
        position = end + 1
    pieces.append(text[position:])
    text = "".join(pieces)

    # A delay arc without its early twin would be read at the top with its late table for hold.
    single = sorted(late_pins ^ early_pins)
    if single:
        raise SystemExit(f"FAIL {arguments.input}: {len(single)} delay arcs without a late and an early "
                         f"group, first {single[0][1]} to {single[0][0]} ({single[0][2]})")
    if not counts["late"] or not counts["early"]:
        raise SystemExit(f"FAIL {arguments.input}: no delay tables")
    missing = sorted(set(periods) - set(replaced))
    if missing:
        raise SystemExit(f"FAIL {arguments.input}: no minimum_period arc on {' '.join(missing)}")

    note = (f"  /* Delays and clock tree paths scaled by the block's on-chip variation, late {late:g} and "
            f"early {early:g}, and {arguments.guard:g} ps more on late delays, setup and hold, less on early "
            "delays, and minimum periods from the block's own paths; flow/derate_view.py. */\n")
    header = text.index("{") + 1
    header = text.index("\n", header) + 1
    with open(arguments.output, "w") as handle:
        handle.write(text[:header] + note + text[header:])
    for clock, (written, figure) in sorted(replaced.items()):
        print(f"{arguments.output}: minimum period of {clock} {figure:.2f} ps, written as "
              f"{' '.join(f'{value:.2f}' for value in sorted(set(written)))} ps")
    print(f"{arguments.output}: {counts['late']} late delay tables scaled by {late:g}, {counts['early']} early "
          f"by {early:g}, {counts['check']} check tables, {len(late_pins)} delay arcs, guard {arguments.guard:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
