#!/usr/bin/env python3
"""Copy of a DEF with one spare cell made faulty: make_spare_faults.py --fault open-input|other-domain IN OUT

open-input takes the A input of the first switched NAND2 spare off its tie net, and other-domain moves that
spare onto the place of the first always-on NAND2 spare. The spare's name goes to standard output."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--fault", choices=("open-input", "other-domain"), required=True)
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

spare = "spare_sw_0_NAND2x1_0"
always_on = "spare_ao_0_NAND2x1_0"
text = open(arguments.source).read()
component = re.compile(r"^(\s*- (\S+) \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) \S+ ;)$", re.M)
places = {match.group(2): (match.group(3), match.group(4)) for match in component.finditer(text)}
if spare not in places or always_on not in places:
    sys.exit(f"make_spare_faults: {spare} or {always_on} is not a fixed component of {arguments.source}")

if arguments.fault == "open-input":
    connection = f" ( {spare} A )"
    if text.count(connection) != 1:
        sys.exit(f"make_spare_faults: {spare} A is on {text.count(connection)} nets")
    text = text.replace(connection, "")
    print(f"{spare} A")
else:
    x, y = places[always_on]
    text = component.sub(lambda match: f"{match.group(1)}{x} {y}{match.group(5)}" if match.group(2) == spare
                         else match.group(0), text)
    print(spare)
open(arguments.target, "w").write(text)
