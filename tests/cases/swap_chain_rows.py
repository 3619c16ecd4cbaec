#!/usr/bin/env python3
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a scan chain list with the cells of two positions of one chain swapped. The "
                    "defaults put the last clk_core flop of chain 0 among its hclk flops, so that the "
                    "chain changes clock four times and ends on hclk.")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--first", type=int, default=5, help="position, counted from the end when negative")
    parser.add_argument("--second", type=int, default=-1, help="position, counted from the end when negative")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.chains, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        header = reader.fieldnames
        rows = list(reader)
    chain = [row for row in rows if int(row["chain"]) == args.chain]
    chain.sort(key=lambda row: int(row["position"]))
    try:
        first, second = chain[args.first], chain[args.second]
    except IndexError:
        sys.exit(f"chain {args.chain} has {len(chain)} positions")
    for field in ("instance", "domain", "cell"):
        first[field], second[field] = second[field], first[field]

    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=header, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"chain {args.chain}: {first['instance']} at position {first['position']} and "
          f"{second['instance']} at position {second['position']}")


if __name__ == "__main__":
    main()
