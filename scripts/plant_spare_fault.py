#!/usr/bin/env python3

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--drop-module", metavar="MODULE", help="take a module's cells and tie nets out")
fault.add_argument("--open", metavar="CELL/PIN", help="take one spare input off its tie net")
fault.add_argument("--unroute", metavar="NET", help="take a net's wiring away, keeping its pins")
arguments = parser.parse_args()
text = open(arguments.source).read()


def section(name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not found:
        sys.exit(f"no {name} section in {arguments.source}")
    return found


def replace(name, body, removed):
    global text
    found = section(name)
    head = f"{name} {int(found[1]) - removed} ;\n"
    text = text[:found.start()] + head + body + text[found.start(2) + len(found[2]):]


# WHOLE MODULE
if arguments.drop_module:
    module = re.escape(arguments.drop_module)
    body, cells = re.subn(rf"^ *- {module}_\d\d_\w+ [^;]*;\n", "", section("COMPONENTS")[2], flags=re.M)
    if not cells:
        sys.exit(f"no cells of {arguments.drop_module} in {arguments.source}")
    replace("COMPONENTS", body, cells)
    body, nets = re.subn(rf"^ *- {module}_(?:lo|hi) [^;]*;\n", "", section("NETS")[2], flags=re.M)
    if nets != 2:
        sys.exit(f"{nets} tie nets of {arguments.drop_module} in {arguments.source}, 2 expected")
    replace("NETS", body, nets)
    print(f"took out {arguments.drop_module}: {cells} cells and {nets} nets")

# UNROUTED NET
elif arguments.unroute:
    body, count = re.subn(rf"^( *- {re.escape(arguments.unroute)} [^;+]*\+ USE SIGNAL)[^;]*;", r"\1 ;",
                          section("NETS")[2], flags=re.M)
    if count != 1:
        sys.exit(f"{arguments.unroute} is {count} nets in {arguments.source}, 1 expected")
    replace("NETS", body, 0)
    print(f"took the wiring of {arguments.unroute} away")

# OPEN INPUT
else:
    cell, _, pin = arguments.open.partition("/")
    body, count = re.subn(rf"\( {re.escape(cell)} {re.escape(pin)} \) ?", "", section("NETS")[2])
    if count != 1:
        sys.exit(f"{arguments.open} is on {count} nets in {arguments.source}, 1 expected")
    replace("NETS", body, 0)
    print(f"took {arguments.open} off its net")

open(arguments.target, "w").write(text)
