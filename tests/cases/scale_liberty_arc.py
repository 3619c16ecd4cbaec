#!/usr/bin/env python3
import re
import sys

source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
with open(source) as handle:
    text = handle.read()
start = text.find('pin("%s") {' % pin)
if start < 0:
    sys.exit("%s: no pin %s" % (source, pin))

# the pin's group ends where its braces close
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
group = text[start:end + 1]
scaled = 0


def scale(match):
    global scaled
    scaled += 1
    numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: "%g" % (float(number.group(0)) * factor), match.group(2))
    return match.group(1) + numbers + match.group(3)


group = re.sub(r"((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\()(.*?)(\);)", scale, group, flags=re.S)
if scaled == 0:
    sys.exit("%s: pin %s has no delay table" % (source, pin))
with open(target, "w") as handle:
    handle.write(text[:start] + group + text[end + 1:])
print("%s: %d delay tables of %s scaled by %g" % (target, scaled, pin, factor))
