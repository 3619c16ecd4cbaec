#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy sign-off's per-instance power table with one row cut short after its third field, "
                    "as a write that stopped part way would leave it.")
    parser.add_argument("--input", required=True, help="power/instances.tsv of a sign-off folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--instance", help="row to break; the first macro row if left out")
    arguments = parser.parse_args()

    lines = open(arguments.input).read().split("\n")
    chosen = None
    for index, line in enumerate(lines[1:], 1):
        fields = line.split("\t")
        if arguments.instance and fields[0] == arguments.instance:
            chosen = index
        elif not arguments.instance and fields[1:2] and fields[1].startswith(("fakeram", "fakeregfile")):
            chosen = index
        if chosen:
            break
    if chosen is None:
        sys.exit(f"{arguments.input}: no row to break")

    lines[chosen] = "\t".join(lines[chosen].split("\t")[:3])
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{arguments.output}: line {chosen + 1} cut to three fields")


if __name__ == "__main__":
    main()
