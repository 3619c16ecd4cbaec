#!/usr/bin/env python3
"""Turn named output ports of a flat netlist into internal wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        if len(declaration.findall(text)) != 1:
            sys.exit(f"drop_outputs: output {port} is not declared exactly once")
        text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)

        header_end = text.index(");")
        header = text[:header_end]
        listed = re.compile(r"\s*" + re.escape(port) + r"\s*(,|$)")
        if not listed.search(header):
            sys.exit(f"drop_outputs: {port} is not in the port list")
        header = re.sub(r",\s*" + re.escape(port) + r"\s*$", "", header)
        header = re.sub(r"\b" + re.escape(port) + r"\s*,\s*", "", header)
        text = header + text[header_end:]

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
