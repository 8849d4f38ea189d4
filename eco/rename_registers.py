#!/usr/bin/env python3
"""Copy of a netlist in which spare flops take the names of the registers they hold."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("registers")
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

pairs = []
for number, line in enumerate(open(arguments.registers), 1):
    if not line.strip() or line.lstrip().startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 2:
        sys.exit(f"rename: {arguments.registers}:{number}: line not read: {line.strip()}")
    pairs.append(fields)
if not pairs:
    sys.exit(f"rename: no register in {arguments.registers}")

text = open(arguments.netlist).read()
for spare, register in pairs:
    if re.search(r"^\s*\w+\s+" + re.escape("\\" + register) + r"\s+\(", text, re.M):
        sys.exit(f"rename: {register} already names an instance in {arguments.netlist}")
    instance = re.compile(r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
    text, count = instance.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
    if count != 1:
        sys.exit(f"rename: {spare} stands {count} times as an instance in {arguments.netlist}")
    print(f"rename: {spare} -> {register}")
with open(arguments.output, "w") as channel:
    channel.write(text)
