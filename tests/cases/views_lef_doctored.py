#!/usr/bin/env python3
# ==============================================================================
# views_lef_doctored.py
# LEF view with three faults against its layout
# ==============================================================================

# The outline grows by one row on the north side, where no pin lies, the
# first client pin moves from the west edge to the east edge, and the M5
# obstruction goes
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as lef:
    lines = lef.read().split("\n")

row = 0.270
width = None
done = set()
pin = None
in_obstruction = False
layer = None
doctored = []
for line in lines:
    words = line.split()
    size = re.match(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+)(\S+)(\s*;.*)$", line)
    if size and "size" not in done:
        width = float(size.group(2))
        line = f"{size.group(1)}{size.group(2)}{size.group(3)}{float(size.group(4)) + row:.3f}{size.group(5)}"
        done.add("size")
    elif words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
        pin = None
    elif pin == "client_valid[0]" and words[:1] == ["RECT"] and "pin" not in done:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        if x1 != 0 or width is None:
            sys.exit(f"{source}: client_valid[0] is not on the west edge")
        line = f"        RECT  {width - x2:.3f} {y1:g} {width:.3f} {y2:g} ;"
        done.add("pin")
    elif words == ["OBS"]:
        in_obstruction = True
    elif in_obstruction and words[:1] == ["LAYER"]:
        layer = words[1]
        if layer == "M5":
            done.add("obstruction")
            continue
    elif in_obstruction and words[:1] == ["RECT"] and layer == "M5":
        continue
    elif in_obstruction and words == ["END"]:
        in_obstruction = False
    doctored.append(line)

if done != {"size", "pin", "obstruction"}:
    sys.exit(f"{source}: only {sorted(done)} doctored")
with open(target, "w") as lef:
    lef.write("\n".join(doctored))
print(f"{target}: outline {row} um taller, client_valid[0] on the east edge, no M5 obstruction")
