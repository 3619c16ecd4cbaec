#!/usr/bin/env python3
"""Holds the bus reset's budget in every func and bist SDC view of each grade: its input delay
and its bound into clk_core, which is that delay plus one clk_core period."""
import argparse
import re
import sys
from pathlib import Path

NUMBER = r"(-?[0-9]+(?:\.[0-9]*)?)"


def read_view(path, port, clock):
    text = path.read_text()
    found = {"max": [], "min": [], "bound": []}
    for line in text.splitlines():
        if line.startswith("#"):
            continue
        if re.search(rf"\[get_ports \{{?{re.escape(port)}\}}?\]\s*$", line) and line.startswith("set_input_delay"):
            for side in ("max", "min"):
                match = re.search(rf"-{side} {NUMBER}", line)
                if match:
                    found[side].append(float(match[1]))
        elif line.startswith("set_max_delay") and f"-from [get_ports {port}]" in line \
                and f"-to [get_clocks {clock}]" in line:
            match = re.match(rf"set_max_delay {NUMBER} ", line)
            if match:
                found["bound"].append(float(match[1]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="folder of the SDC views")
    parser.add_argument("--grade", action="append", required=True,
                        help="NAME=PERIOD_PS: the views' name and the grade's clk_core period")
    parser.add_argument("--port", default="hresetn")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--input-ps", type=float, required=True, help="the port's -max input delay")
    parser.add_argument("--modes", nargs="+", default=["func", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    failures = []
    views = 0
    for grade in args.grade:
        name, period = grade.split("=")
        bound = args.input_ps + float(period)
        for mode in args.modes:
            for corner in args.corners:
                path = args.views / f"{name}_{mode}_{corner}.sdc"
                if not path.is_file():
                    failures.append(f"{path}: missing")
                    continue
                views += 1
                found = read_view(path, args.port, args.clock)
                wanted = {"max": args.input_ps, "min": 0.0, "bound": bound}
                for kind, value in wanted.items():
                    if found[kind] != [value]:
                        failures.append(f"{path.name}: {args.port} {kind} {found[kind] or 'not given'}, "
                                        f"wanted {value:g} ps")
    for failure in failures:
        print(f"FAIL reset-budget: {failure}")
    if failures:
        print(f"FAIL reset-budget: {len(failures)} misses in the views of {', '.join(args.grade)}")
        return 1
    print(f"PASS reset-budget: {args.port} at {args.input_ps:g} ps -max and 0 -min, bound into {args.clock} "
          f"at the input delay plus the period, in {views} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
