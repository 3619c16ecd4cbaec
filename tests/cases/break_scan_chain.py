#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def chain_flops(path, chain):
    with open(path, newline="") as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if int(row["chain"]) == chain]
    return [row["instance"] for row in rows if row["cell"] != "lockup"]


def instance_span(text, name):
    declaration = re.search(r"\s\\" + re.escape(name) + r"\s+\(", text)
    if declaration is None:
        sys.exit(f"instance {name} not found")
    end = text.index(");", declaration.end())
    return declaration.start(), end


def scan_input(text, span):
    found = re.search(r"\.SI\(([^()]*)\)", text[span[0]:span[1]])
    if found is None:
        sys.exit("no SI pin in the instance")
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Copy a scan-inserted netlist with one flop's scan input taken from the net that feeds "
                    "the flop before it, which drops that flop out of its chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=4)
    parser.add_argument("--position", type=int, default=300)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    flops = chain_flops(args.chains, args.chain)
    if not 2 <= args.position < len(flops):
        sys.exit(f"chain {args.chain} has {len(flops)} flops")
    text = open(args.netlist).read()

    skipped = instance_span(text, flops[args.position - 1])
    bypass_net = scan_input(text, skipped).group(1)
    target = instance_span(text, flops[args.position])
    pin = scan_input(text, target)
    start = target[0] + pin.start(1)
    end = target[0] + pin.end(1)
    text = text[:start] + bypass_net + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain}: {flops[args.position]} now takes SI from {bypass_net.strip()}, "
          f"so {flops[args.position - 1]} leaves the chain")


if __name__ == "__main__":
    main()
