"""Doctored copy of a routed DEF for the routed-design check's self test: the first macro is
unplaced and the first routed signal net loses its wiring."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# Unplace the first SRAM macro
for index, line in enumerate(lines):
    if re.search(r" fakeram_256x64 \+ (FIXED|FIRM|PLACED) ", line):
        lines[index] = re.sub(r"\+ (FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) \S+", "+ UNPLACED", line)
        break
else:
    sys.exit("no placed macro found")

# Strip the routing of the first routed net in the NETS section
start = lines.index(next(line for line in lines if line.startswith("NETS ")))
first = next(i for i in range(start, len(lines)) if lines[i].lstrip().startswith("+ ROUTED"))
last = next(i for i in range(first, len(lines)) if lines[i].rstrip().endswith(";"))
lines[first - 1] += " ;"
del lines[first:last + 1]
open(target, "w").write("\n".join(lines))
print(f"doctored {target}: one macro unplaced, the wiring of line {first} removed")
