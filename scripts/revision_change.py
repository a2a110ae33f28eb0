#!/usr/bin/env python3
"""Write the layout commands that set REVISION's minor number in metal."""

import argparse
import re
import sys

VALUE = {"TIEHI": 1, "TIELO": 0}


def tie_value(master):
    for prefix, value in VALUE.items():
        if master.startswith(prefix):
            return value
    sys.exit(f"{master} is no tie cell")


def read_connections(def_path):
    # The net on each revision cell's output, from the NETS section.
    text = open(def_path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"no NETS section in {def_path}")
    outputs = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?)(?:\+ |;\s*$)", section[1], re.M | re.S):
        for cell, pin in re.findall(r"\( (\S+) (\S+) \)", match[2]):
            if pin in ("H", "L"):
                outputs[cell.replace("\\", "")] = (match[1], pin)
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_list", help="revision.lst of the base's floorplan")
    parser.add_argument("def_file", help="the base's final DEF")
    parser.add_argument("minor", help="the new minor number, such as 0x08")
    parser.add_argument("--commands", required=True)
    parser.add_argument("--nets", required=True, help="the nets that the change moves, one a line")
    arguments = parser.parse_args()
    minor = int(arguments.minor, 0)
    if not 0 <= minor <= 255:
        sys.exit(f"minor number {arguments.minor} is out of range")

    outputs = read_connections(arguments.def_file)
    lines = ["set block [ord::get_db_block]", "set spare_touched {}", "set spare_new_nets {}", "set spare_drawn {}", ""]
    moved = []
    old_minor = 0
    for entry in open(arguments.revision_list):
        bit, tie, tie_master, partner, partner_master, *_ = entry.split()
        bit = int(bit)
        driving = [(cell, master) for cell, master in ((tie, tie_master), (partner, partner_master))
                   if cell.replace("\\", "") in outputs]
        if len(driving) != 1:
            sys.exit(f"bit {bit}: {len(driving)} cells of its pair drive a net")
        cell, master = driving[0]
        net, pin = outputs[cell.replace("\\", "")]
        old_minor |= tie_value(master) << bit
        wanted = minor >> bit & 1
        if tie_value(master) == wanted:
            continue
        other, other_master = (partner, partner_master) if cell == tie else (tie, tie_master)
        other_pin = "H" if other_master.startswith("TIEHI") else "L"
        # Both cells and the net are dont_touch, which bars the move, and
        # are held again after it. The bit's VIA12 moves to the other pin
        # under the M2 that the base drew over both, so the net is complete
        # and needs no routing.
        lines += [f"# bit {bit}: {tie_value(master)} to {wanted}",
                  f"set net [$block findNet {{{net}}}]",
                  f"set from [$block findInst {{{cell}}}]",
                  f"set to [$block findInst {{{other}}}]",
                  "foreach object [list $net $from $to] { $object setDoNotTouch 0 }",
                  f"[$from findITerm {pin}] disconnect",
                  f"[$to findITerm {other_pin}] connect $net",
                  "move_revision_via $net $from $to",
                  "foreach object [list $net $from $to] { $object setDoNotTouch 1 }",
                  f"lappend spare_drawn {{{net}}}", ""]
        moved.append(net)
    with open(arguments.commands, "w") as out:
        out.write("\n".join(lines))
    with open(arguments.nets, "w") as out:
        out.write("".join(f"{net}\n" for net in moved))
    print(f"revision: minor 0x{old_minor:02x} to 0x{minor:02x}, {len(moved)} bits move")
    return 0


if __name__ == "__main__":
    sys.exit(main())
