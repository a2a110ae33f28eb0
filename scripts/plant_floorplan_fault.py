#!/usr/bin/env python3
"""Write copies of a slice's placed and floorplan DEFs with floorplan faults, for the check's own test."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
floorplan_source, floorplan_target = (sys.argv[3], sys.argv[4]) if len(sys.argv) > 4 else (None, None)

# One north-edge output pin moves to the east edge, among bank 2's pins.
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
body = pins[1]
match = re.search(r"(- cand_metric\[0\] .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", body, re.S)
if not match:
    sys.exit("no placed cand_metric[0] pin in " + source)
moved = body[:match.start()] + match[1] + "107958 50000" + match[4] + body[match.end():]
text = text[:pins.start(1)] + moved + text[pins.end(1):]

# One SRAM turns its pin edge away from the logic.
text, count = re.subn(r"(fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1)
if count != 1:
    sys.exit("no mirrored SRAM in " + source)

# Enough cells move to the super-low threshold to pass the limit.
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
turned = re.sub(r"(- \S+ \w+_ASAP7_75t_)(?:L|R)( )", r"\1SL\2", components[1])
text = text[:components.start(1)] + turned + text[components.end(1):]

open(target, "w").write(text)

# The floorplan keeps its outline but loses its top four rows, which leaves
# the 348 rows of the Release 1.6 slice.
if floorplan_source:
    plan = open(floorplan_source).read()
    rows = sorted({int(m[1]) for m in re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", plan, re.M)})
    if len(rows) < 5:
        sys.exit("too few rows in " + floorplan_source)
    dropped = set(rows[-4:])
    plan = "".join(line for line in plan.splitlines(True)
                   if not (line.startswith("ROW ") and int(line.split()[4]) in dropped))
    open(floorplan_target, "w").write(plan)
