#!/usr/bin/env python3
import argparse
import re
import sys

FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^[A-Za-z][A-Za-z0-9]*_ASAP7_75t_(SL|L|R|SRAM)$")

# fill, decap and tap cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def netlist_masters(path):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for line in open(path):
        found = instance.match(line)
        if found and found.group(1) not in keywords:
            yield found.group(1)


def def_masters(path):
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            found = component.match(line)
            if found:
                yield found.group(2)


def fail(text):
    print(f"FAIL vt-mix: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="netlist (.v) or routed DEF (.def)")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        masters = list(def_masters(args.input) if args.input.endswith(".def") else netlist_masters(args.input))
    except OSError as error:
        fail(f"cannot read {args.input} ({error.strerror})")

    counts = {flavor: 0 for flavor in FLAVORS}
    physical = 0
    other = {}
    for master in masters:
        found = CELL.match(master)
        if found is None:
            other[master] = other.get(master, 0) + 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[found.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells in {args.input}")
    share = 100.0 * counts["SL"] / total

    print(f"vt-mix: {args.input}: {total:,} standard cells, " +
          ", ".join(f"{FLAVORS[f]} {counts[f]:,}" for f in FLAVORS if counts[f]) +
          f"; {physical:,} fill, decap and tap cells and " +
          ", ".join(f"{count} {name}" for name, count in sorted(other.items())) + " left out")
    figure = f"SLVT {counts['SL']:,} of {total:,} standard cells, {share:.1f}% (limit {args.limit:g}%)"
    if share > args.limit:
        fail(figure)
    print(f"PASS vt-mix: {figure}")


if __name__ == "__main__":
    main()
