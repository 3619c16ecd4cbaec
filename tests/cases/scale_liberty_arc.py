#!/usr/bin/env python3
import re
import sys

# SOURCE TARGET PIN FACTOR [TIMING_TYPE]: with a timing type (hold_rising, setup_rising), the
# constraint tables of the pin's arcs of that type are scaled, else its delay tables
source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
timing_type = sys.argv[5] if len(sys.argv) > 5 else None
with open(source) as handle:
    text = handle.read()
start = text.find('pin("%s") {' % pin)
if start < 0:
    sys.exit("%s: no pin %s" % (source, pin))


def group_end(text, start):
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return end
    sys.exit("%s: unbalanced braces after %s" % (source, text[start:start + 40]))


def scale(match):
    global scaled
    scaled += 1
    numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: "%g" % (float(number.group(0)) * factor), match.group(2))
    return match.group(1) + numbers + match.group(3)


# the pin's group, and its arcs of the timing type
end = group_end(text, start)
group = text[start:end + 1]
scaled = 0
if timing_type is None:
    tables = r"((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\()(.*?)(\);)"
    group = re.sub(tables, scale, group, flags=re.S)
else:
    tables = r"((?:rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{\s*values\()(.*?)(\);)"
    pieces = []
    position = 0
    for arc in re.finditer(r"timing\s*\(\s*\)\s*\{", group):
        arc_end = group_end(group, arc.start())
        body = group[arc.start():arc_end + 1]
        if re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, body):
            pieces.append(group[position:arc.start()])
            pieces.append(re.sub(tables, scale, body, flags=re.S))
            position = arc_end + 1
    group = "".join(pieces) + group[position:]
if scaled == 0:
    sys.exit("%s: pin %s has no %s table" % (source, pin, timing_type or "delay"))
with open(target, "w") as handle:
    handle.write(text[:start] + group + text[end + 1:])
print("%s: %d %s tables of %s scaled by %g" % (target, scaled, timing_type or "delay", pin, factor))
