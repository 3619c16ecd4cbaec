#!/usr/bin/env python3
"""Check the minimum period of each clock in a block's timing view against the block's own."""

import argparse
import re
import sys


def view_periods(path):
    """Minimum period arcs of the view in ps, by clock pin."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"FAIL {path}: {error.strerror}")
    periods = {}
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)\}", text):
        body = match.group(1)
        if not re.search(r"timing_type\s*:\s*minimum_period\s*;", body):
            continue
        clock = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        values = [float(value) for value in re.findall(r'values\(\s*"\s*([-0-9.eE+]+)\s*"\s*\)', body)]
        if not clock or not values:
            raise SystemExit(f"FAIL {path}: a minimum_period arc without a clock pin or a value")
        periods[clock.group(1)] = max(values + [periods.get(clock.group(1), 0.0)])
    return periods


def block_periods(path):
    """The block's own minimum period in ps and what sets it, by clock."""
    periods = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL {path}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        try:
            periods[fields[0]] = (float(fields[1]), fields[2])
        except (IndexError, ValueError):
            raise SystemExit(f"FAIL {path}: not a clock line: {line!r}")
    if not periods:
        raise SystemExit(f"FAIL {path}: no clocks")
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="timing view of the block")
    parser.add_argument("--block", required=True, help="minimum periods of the routed block")
    parser.add_argument("--label", required=True, help="grade, mode and corner, for the report")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps by which the two may differ")
    parser.add_argument("--limit", action="append", default=[], metavar="CLOCK=PS",
                        help="period of the grade, which the view's figure may not exceed")
    arguments = parser.parse_args()

    view = view_periods(arguments.view)
    block = block_periods(arguments.block)
    limits = {}
    for limit in arguments.limit:
        clock, _, period = limit.partition("=")
        limits[clock] = float(period)

    failures = []
    failing = set()
    lines = []
    for clock in sorted(set(view) | set(block) | set(limits)):
        if clock not in view:
            failures.append(f"{clock}: no minimum_period arc in the view")
            continue
        if clock not in block:
            failures.append(f"{clock}: minimum period {view[clock]:.2f} ps in the view, none from the block")
            continue
        figure, source = block[clock]
        if abs(view[clock] - figure) > arguments.tolerance:
            failures.append(f"{clock}: minimum period {view[clock]:.2f} ps in the view against the block's own "
                            f"{figure:.2f} ps, off by {view[clock] - figure:+.2f} ps ({source})")
        if clock in limits and view[clock] > limits[clock]:
            failures.append(f"{clock}: minimum period {view[clock]:.2f} ps in the view, over the grade's period "
                            f"{limits[clock]:g} ps, so a top at that period reads a violation")
        limit = f", period {limits[clock]:g} ps" if clock in limits else ""
        lines.append(f"{clock} {view[clock]:.2f} ps (block {figure:.2f}{limit})")

    for failure in failures:
        print(f"FAIL {arguments.label} {failure}")
        failing.add(failure.split(":")[0])
    if failures:
        print(f"FAIL minimum period {arguments.label}: {len(failing)} of {len(set(view) | set(block))} clocks")
        return 1
    print(f"PASS minimum period {arguments.label}: {', '.join(lines)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
