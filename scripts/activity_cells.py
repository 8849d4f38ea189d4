#!/usr/bin/env python3
"""Cell models for a workload run on a layout netlist, each cell a scope of its own in the activity file."""

import argparse
import re
import sys
from pathlib import Path

FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)


def model_ports(text):
    ports = {}
    for match in MODULE.finditer(re.sub(r"//[^\n]*", "", text)):
        name, header, body = match.groups()
        directions = {}
        for found in re.finditer(r"\b(input|output|inout)\b([^;)]*)", header + ";" + body):
            names = re.sub(r"\b(logic|wire|reg)\b|\[.*?\]", " ", found.group(2))
            for port in re.findall(r"\w+", names):
                directions[port] = found.group(1)
        names = re.sub(r"\b(input|output|inout|logic|wire|reg)\b|\[.*?\]", " ", header)
        ports[name] = [(port, directions[port]) for port in re.findall(r"\w+", names) if port in directions]
    return ports


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

# Kit models under a name of their own
# The simulator folds small leaf modules into their parent and then writes no activity for their pins, so
# each kit cell runs inside a wrapper that carries the netlist's cell name.
ports = {}
renamed = []
for path in arguments.models:
    text = Path(path).read_text()
    ports.update(model_ports(text))
    renamed.append(re.sub(r"^(\s*module\s+)(\w+)", r"\1\2_kit", text, flags=re.M))
(out / "kit_cells.v").write_text("\n".join(renamed))

# One wrapper for each cell of the netlist
netlist = Path(arguments.netlist).read_text()
masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S", netlist, re.M))
wrappers = []
for master in sorted(masters):
    base = FLAVOUR.match(master).group(1) + "_ASAP7_75t_R"
    if base not in ports:
        sys.exit(f"activity_cells: no model of {base} for {master}")
    declarations = "".join(f"  {direction} {port};\n" for port, direction in ports[base])
    connections = ", ".join(f".{port}({port})" for port, _ in ports[base])
    names = ", ".join(port for port, _ in ports[base])
    wrappers.append(f"module {master} ({names});\n{declarations}  {base}_kit kit_cell ({connections});\nendmodule\n")
(out / "cell_wrappers.v").write_text("".join(wrappers))
print(f"activity_cells: {len(wrappers)} cell wrappers, {len(ports)} kit models")
