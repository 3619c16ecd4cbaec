#!/usr/bin/env python3
import re
import sys

source, target, instance = sys.argv[1], sys.argv[2], sys.argv[3]
pattern = re.compile(r"^(\s*- %s \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(N|FN)( ;)" % re.escape(instance))
flipped = 0
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        match = pattern.match(line.replace("\\/", "/"))
        if match:
            before = match.group(2)
            after = "FN" if before == "N" else "N"
            line = re.sub(r"\) (N|FN) ;", ") %s ;" % after, line)
            flipped += 1
        out.write(line)
if flipped != 1:
    sys.exit("%s: %d components named %s" % (source, flipped, instance))
print("%s: %s to %s" % (instance, before, after))
