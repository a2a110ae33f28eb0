#!/usr/bin/env python3
"""Write a copy of a placed slice DEF with three floorplan faults, for the check's own test."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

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
