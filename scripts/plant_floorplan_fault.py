#!/usr/bin/env python3
"""Write a copy of a placed slice DEF with two floorplan faults, for the check's own test."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# One output pin moves into the pin-free band of the east edge.
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
body = pins[1]
match = re.search(r"(- cand_metric\[0\] .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", body, re.S)
if not match:
    sys.exit("no placed cand_metric[0] pin in " + source)
moved = body[:match.start()] + match[1] + match[2] + " 80000" + match[4] + body[match.end():]
text = text[:pins.start(1)] + moved + text[pins.end(1):]

# One SRAM turns its pin edge away from the logic.
text, count = re.subn(r"(fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1)
if count != 1:
    sys.exit("no mirrored SRAM in " + source)

open(target, "w").write(text)
