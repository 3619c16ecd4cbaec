#!/usr/bin/env python3
"""Compare the port timing of a block's Liberty view, read at a top, with the block's own."""

import argparse
import re
import sys
import tomllib


ARCS = {("input", "max"): "setup", ("input", "min"): "hold",
        ("output", "max"): "clock to output", ("output", "min"): "min clock to output"}

# Direction in which the view may differ from the block at the top: a setup or hold need and a
# max clock to output no smaller than the block's own, a min clock to output no larger.
BOUND = {"setup": 1, "hold": 1, "clock to output": 1, "min clock to output": -1}

# Both reports give their figures to 0.01 ps, so two equal figures can read up to 0.01 ps apart.
ROUNDING_PS = 0.01


def read_ports(path):
    """Timing of each port and path delay (max or min), keyed by both."""
    ports = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in ("input", "output") or fields[2] not in ("max", "min"):
            raise SystemExit(f"FAIL {path} line {number}: not a port line: {line!r}")
        name, direction, delay, clock, figure, delays = fields
        if clock == "-" or ">" in clock:
            ports[name, delay] = (direction, None if clock == "-" else clock, None, None)
            continue
        try:
            ports[name, delay] = (direction, clock, float(figure), float(delays))
        except ValueError:
            raise SystemExit(f"FAIL {path} line {number}: not a number: {line!r}")
    if not ports:
        raise SystemExit(f"FAIL {path}: no ports")
    return ports


def untimed_names(config):
    """Ports that the sign-off configuration lists as constant outputs or unread inputs."""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    names = []
    for entry in settings.get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            names.extend(entry.get("names", []))
    return names


def listed(port, names):
    return any(port == name or re.fullmatch(re.escape(name) + r"\[\d+\]", port) for name in names)


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="port timing of the routed block")
    parser.add_argument("--model", required=True, help="port timing of the view at the top")
    parser.add_argument("--label", required=True, help="mode and corner, for the report")
    parser.add_argument("--config", required=True, help="sign-off configuration with the untimed ports")
    parser.add_argument("--share", type=float, default=0.05, help="tolerance, as a share of the path's delays")
    parser.add_argument("--table", required=True, help="file for the table of every port")
    arguments = parser.parse_args()

    block = read_ports(arguments.block)
    model = read_ports(arguments.model)
    allowed = untimed_names(arguments.config)
    failures = []
    rows = []
    groups = {}
    untimed = []
    crossings = []

    for key in sorted(set(block) | set(model)):
        port, delay = key
        label = port if delay == "max" else f"{port} (min)"
        if key not in block or key not in model:
            failures.append(f"{label}: missing from the {'block' if key not in block else 'model'} report")
            continue
        block_direction, block_clock, block_figure, delays = block[key]
        model_direction, model_clock, model_figure, _ = model[key]
        if block_direction != model_direction:
            failures.append(f"{label}: {block_direction} in the block, {model_direction} in the model")
            continue
        if block_clock is None and model_clock is None:
            if listed(port, allowed):
                untimed.append(label)
            else:
                failures.append(f"{label}: no timed path in the block or the model, and not listed as unread or constant")
            continue
        if block_clock and model_clock and ">" in block_clock + model_clock:
            if block_clock == model_clock:
                crossings.append(f"{label} ({block_clock})")
            else:
                failures.append(f"{label}: {block_clock} in the block, {model_clock} in the model")
            continue
        if block_clock is None or model_clock is None:
            side = "block" if block_clock is None else "model"
            failures.append(f"{label}: no timed path in the {side}")
            continue
        if block_clock != model_clock:
            failures.append(f"{label}: clock {block_clock} in the block, {model_clock} in the model")
            continue
        arc = ARCS[block_direction, delay]
        difference = model_figure - block_figure
        tolerance = arguments.share * delays
        verdict = "ok"
        if BOUND[arc] * difference < -ROUNDING_PS - 1e-9:
            verdict = "FAIL"
            side = "under" if BOUND[arc] > 0 else "over"
            failures.append(f"{label}: {arc} {model_figure:.2f} ps in the model, {side} the block's own "
                            f"{block_figure:.2f} ps by {abs(difference):.2f} ps")
        elif abs(difference) > tolerance:
            verdict = "FAIL"
            failures.append(f"{label}: {arc} {model_figure:.2f} ps in the model against {block_figure:.2f} ps "
                            f"in the block, off by {difference:+.2f} ps, tolerance {tolerance:.2f} ps")
        rows.append((port, arc, block_clock, block_figure, model_figure, difference, tolerance, verdict))
        group = groups.setdefault((group_of(port), arc, block_clock), [0, None])
        group[0] += 1
        used = abs(difference) / tolerance if tolerance > 0 else float("inf")
        if group[1] is None or used > group[1][0]:
            group[1] = (used, port, block_figure, model_figure, difference, tolerance)

    header = f"{'port':<18} {'arc':<19} {'clock':<9} {'block ps':>9} {'model ps':>9} {'diff ps':>8} {'tol ps':>7}  result"
    with open(arguments.table, "w") as handle:
        handle.write(header + "\n")
        for port, arc, clock, block_figure, model_figure, difference, tolerance, verdict in rows:
            handle.write(f"{port:<18} {arc:<19} {clock:<9} {block_figure:9.2f} {model_figure:9.2f} "
                         f"{difference:+8.2f} {tolerance:7.2f}  {verdict}\n")

    print(f"timing model {arguments.label}: worst port of each group, model at the top against the routed block")
    print(f"{'group':<14} {'arc':<19} {'clock':<9} {'ports':>5}  {'worst port':<18} {'block ps':>9} "
          f"{'model ps':>9} {'diff ps':>8} {'tol ps':>7}")
    for (name, arc, clock), (count, worst) in sorted(groups.items(), key=lambda item: list(ARCS.values()).index(item[0][1])):
        share, port, block_figure, model_figure, difference, tolerance = worst
        print(f"{name:<14} {arc:<19} {clock:<9} {count:5d}  {port:<18} {block_figure:9.2f} "
              f"{model_figure:9.2f} {difference:+8.2f} {tolerance:7.2f}")
    if untimed:
        print(f"untimed in both, listed as unread inputs or constant outputs: {' '.join(untimed)}")
    if crossings:
        print("not compared, a crossing into another clock that the block bounds by set_max_delay and the view "
              f"times as a setup check: {' '.join(crossings)}")
    for failure in failures:
        print(f"FAIL {arguments.label} {failure}")
    compared = len(rows)
    ports = {port for port, _ in set(block) | set(model)}
    if failures or not compared:
        failing = len({failure.split(":")[0].removesuffix(" (min)") for failure in failures})
        print(f"FAIL timing model {arguments.label}: {failing} of {len(ports)} ports")
        return 1
    worst = max(rows, key=lambda row: abs(row[5]) / row[6] if row[6] > 0 else float("inf"))
    print(f"PASS timing model {arguments.label}: {compared} arcs of {len(ports)} ports no better than the block "
          f"and within {arguments.share:.0%} of their path delays, largest {abs(worst[5]) / worst[6]:.0%} of the "
          f"tolerance at {worst[0]} ({worst[1]}); {len(untimed)} untimed in both, {len(crossings)} not compared "
          "as crossings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
