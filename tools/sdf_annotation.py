#!/usr/bin/env python3
import argparse
import csv
import re
import sys

SUMMARY = re.compile(r"^\[sdf\] (\S+) \(Max, scope (\S+)\): (.*)$")
TIMING_CHECKS = re.compile(r"^\[tchk\] timing checks \(report-only, unit 1ps\): (\d+) violation")
FIGURES = {
    "cells": r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
    "interconnects": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
    "skipped": r"skipped constructs (\d+)",
    "parse_errors": r"parse errors (\d+)",
    "coverage": r"coverage: (\d+) of (\d+) annotatable instances fully annotated "
                r"\((\d+) partial, (\d+) not, (\d+) path rows at default\)",
    "shells": r"macro shells: (\d+)/(\d+) matched",
}


def port_interconnects(sdf_path):
    count = 0
    with open(sdf_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 2 and words[0] == "(INTERCONNECT" and "/" not in words[2]:
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(
        description="Judge the simulator's annotation of an SDF file and its timing checks from the "
                    "run's log.")
    parser.add_argument("--check", required=True, help="name of the check in the verdict line")
    parser.add_argument("--log", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--timing-checks", required=True, help="the simulator's report of violations")
    args = parser.parse_args()

    faults = []
    summary = None
    violations = None
    with open(args.log) as handle:
        for line in handle:
            found = SUMMARY.match(line)
            if found and found.group(1) == args.sdf:
                summary = found.group(3)
            found = TIMING_CHECKS.match(line)
            if found:
                violations = int(found.group(1))

    if summary is None:
        print(f"FAIL {args.check}: no annotation of {args.sdf} in the log")
        return 1
    figures = {}
    for name, pattern in FIGURES.items():
        found = re.search(pattern, summary)
        if found is None:
            print(f"FAIL {args.check}: the annotation summary gives no {name}")
            return 1
        figures[name] = [int(value) for value in found.groups()]

    # every cell of the SDF found, under its own cell type
    matched, total, not_found, mismatched = figures["cells"]
    if matched != total or not_found or mismatched:
        faults.append(f"{total - matched} of {total} cells not matched ({not_found} not found, "
                      f"{mismatched} of another type)")

    # Wires to the block's output ports stay unannotated: the testbench reads the ports far from
    # any edge.
    wires, applied, unresolved = figures["interconnects"]
    port_wires = port_interconnects(args.sdf)
    if unresolved or wires - applied != port_wires:
        faults.append(f"{wires - applied} of {wires} wires not annotated ({unresolved} unresolved), "
                      f"{port_wires} of them to output ports")
    if figures["skipped"][0] or figures["parse_errors"][0]:
        faults.append(f"{figures['skipped'][0]} constructs skipped, {figures['parse_errors'][0]} parse errors")

    # Models without a specify block (clock gates and macros) are timed at their pins, and take no
    # conditional rows, so they alone may stay in part.
    full, annotatable, partial, bare, default_rows = figures["coverage"]
    shells, shell_total = figures["shells"]
    if bare or default_rows or partial > shells or shells != shell_total:
        faults.append(f"{full} of {annotatable} instances fully annotated, {partial} in part, {bare} not, "
                      f"{default_rows} paths at their model's delay, {shells} of {shell_total} pin-timed models")

    # timing checks
    with open(args.timing_checks, newline="") as handle:
        reported = list(csv.DictReader(handle, delimiter="\t"))
    if violations is None:
        faults.append("no count of timing check violations in the log")
    elif violations or reported:
        first = reported[0] if reported else {}
        faults.append(f"{max(violations, len(reported))} timing check violations, the first "
                      f"{first.get('check', '?')} of {first.get('instance', '?')} at {first.get('t', '?')} ps")

    if faults:
        for fault in faults:
            print(f"FAIL {args.check}: {fault}")
        return 1
    print(f"annotation of {args.sdf}: {total} cells, {full} of {annotatable} instances in full, "
          f"{partial} pin-timed in part, {wires - applied} port wires left out, no timing check violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
