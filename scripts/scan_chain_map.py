#!/usr/bin/env python3
import argparse
import csv
import sys


def read_chains(path):
    chains = {}
    lockups = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = int(row["chain"])
            chains.setdefault(chain, [])
            lockups.setdefault(chain, 0)
            if row["cell"] == "lockup":
                lockups[chain] += 1
            else:
                chains[chain].append(row["instance"])
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return [chains[c] for c in range(len(chains))], [lockups[c] for c in range(len(chains))]


def escaped(name):
    return f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain list of the scan stage (tsv)")
    parser.add_argument("--instance", default="dut", help="instance of the top in the testbench")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    chains, lockups = read_chains(args.chains)
    longest = max(len(flops) for flops in chains)

    lines = [
        f"// written by scripts/scan_chain_map.py from {args.chains}",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        f"localparam int FLOPS = {sum(len(flops) for flops in chains)};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(f)) for f in chains) + "};",
        "localparam int CHAIN_LOCKUPS [CHAINS] = '{" + ", ".join(str(n) for n in lockups) + "};",
        "",
        "// QN of every flop, in shift order",
        "task automatic sample_chains(output logic [LONGEST-1:0] state [CHAINS]);",
    ]
    for chain, flops in enumerate(chains):
        lines.append(f"  state[{chain}] = 'x;")
        for position, name in enumerate(flops):
            lines.append(f"  state[{chain}][{position}] = {args.instance}.{escaped(name)}.QN;")
    lines.append("endtask")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
