#!/usr/bin/env python3
"""Print the [power] sources of the sign-off configurations: bump pads on the block's M9 straps."""
import argparse
import re

PITCH = 50.0
PAD = 16.0
STEP = 4.0


def strap_centers(def_path):
    centers = {"VDD": set(), "VSS": set()}
    net = None
    in_special = False
    scale = 1000.0
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        if not in_special:
            continue
        start = re.match(r"\s*- (\w+)", line)
        if start:
            net = start.group(1)
        stripe = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if stripe and net in centers and stripe.group(1) == stripe.group(3):
            centers[net].add(int(stripe.group(1)) / scale)
    return {net: sorted(xs) for net, xs in centers.items()}


def pads(first_x, first_y, width, height):
    x = first_x
    while x < width:
        y = first_y
        while y < height:
            yield x, y
            y += PITCH
        x += PITCH


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    die = None
    for line in open(args.def_file):
        match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
        if match:
            die = (int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0)
            break
    straps = strap_centers(args.def_file)
    if die is None or not straps["VDD"] or not straps["VSS"]:
        raise SystemExit("bump_sources: no die area or no M9 straps in the DEF")

    # VDD pads on the first VDD strap, VSS pads offset by half the pitch both ways
    starts = {"VDD": (straps["VDD"][0], PITCH / 2), "VSS": (straps["VDD"][0] + PITCH / 2, PITCH)}
    print("[power]")
    print('mode = "func"')
    for net in ("VDD", "VSS"):
        points = []
        for x, y in pads(*starts[net], *die):
            for strap in straps[net]:
                if abs(strap - x) <= PAD / 2:
                    for step in range(int(PAD / STEP) + 1):
                        points.append((strap, y - PAD / 2 + step * STEP))
        text = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{text}]")


if __name__ == "__main__":
    main()
