#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^(\s*)([A-Za-z][A-Za-z0-9]*)_ASAP7_75t_(L|SL)(\s+\S+\s*\()")

# registers and clock gates keep their flavor, so only logic gates move to SLVT
KEPT = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE|FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with LVT logic cells swapped for their SLVT twins, in netlist order, "
                    "until the SLVT share of the standard cells is above the given percentage.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--share", type=float, default=30.0, help="SLVT share to pass, in percent")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    cells = [(index, CELL.match(line)) for index, line in enumerate(lines)]
    cells = [(index, found) for index, found in cells if found]
    total = len(cells)
    slvt = sum(1 for _, found in cells if found.group(3) == "SL")
    if total == 0:
        sys.exit(f"{args.netlist}: no standard cells")

    before = slvt
    for index, found in cells:
        if 100.0 * slvt / total > args.share:
            break
        if found.group(3) == "L" and not KEPT.match(found.group(2)):
            lines[index] = CELL.sub(r"\1\2_ASAP7_75t_SL\4", lines[index], count=1)
            slvt += 1
    if 100.0 * slvt / total <= args.share:
        sys.exit(f"{args.netlist}: only {slvt} of {total} cells can be SLVT")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{slvt - before} cells swapped to SLVT: {slvt} of {total} standard cells, "
          f"{100.0 * slvt / total:.1f}%, were {before} ({100.0 * before / total:.1f}%)")


if __name__ == "__main__":
    main()
