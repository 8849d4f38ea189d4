#!/usr/bin/env python3
"""Writes the low- and super-low-threshold twins of the kit's regular cell models that a netlist uses."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Port directions of each regular-threshold model
ports = {}
for path in arguments.models:
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+_ASAP7_75t_R)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
        name, header, body = match.groups()
        order = [port.strip() for port in header.split(",") if port.strip()]
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        ports[name] = [(port, directions[port]) for port in order]

# Twins used by the netlist
used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", open(arguments.netlist).read(), re.M)))
missing = []
with open(arguments.out, "w") as out:
    for name in used:
        regular = re.sub(r"_(L|SL)$", "_R", name)
        if regular not in ports:
            missing.append(name)
            continue
        names = [port for port, _ in ports[regular]]
        out.write(f"module {name} ({', '.join(names)});\n")
        for port, direction in ports[regular]:
            out.write(f"  {direction} {port};\n")
        connections = ", ".join(f".{port}({port})" for port in names)
        out.write(f"  {regular} twin ({connections});\n")
        out.write("endmodule\n\n")
if missing:
    raise SystemExit(f"no regular-threshold model for: {' '.join(missing)}")
print(f"{len(used)} threshold twins written to {arguments.out}")
