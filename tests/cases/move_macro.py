#!/usr/bin/env python3
"""Bad input for the frozen comparison: the first memory of a DEF moved one
site (0.054 um) east."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = False
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if not moved and re.search(r"\bfakeram\S* \+ FIXED \( (\d+) ", line):
            line = re.sub(r"\+ FIXED \( (\d+) ", lambda m: "+ FIXED ( %d " % (int(m.group(1)) + 54), line, count=1)
            moved = True
        out.write(line)
if not moved:
    sys.exit("move_macro: no fixed memory in %s" % source)
