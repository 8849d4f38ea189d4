#!/usr/bin/env python3
"""Copy a Verilog netlist with chosen output ports of its top module turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Header of the top module
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"remove_port: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    port_list = header.group(1)
    body_end = text.find("endmodule", header.end())

    for port in args.port:
        if port not in names:
            sys.exit(f"remove_port: {port} is not a port of {args.top}")
        names.remove(port)
        port_list = re.sub(r"\s*,\s*" + re.escape(port) + r"\s*$", "", port_list, count=1)
        port_list = re.sub(r"(^|,)\s*" + re.escape(port) + r"\s*,", r"\1", port_list, count=1)

        # The declaration becomes a wire, so its drivers and readers stay connected.
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        matches = list(declaration.finditer(text, header.end(), body_end))
        if len(matches) != 1:
            sys.exit(f"remove_port: {len(matches)} output declarations of {port}")
        match = matches[0]
        wire = match.group(1) + "wire" + match.group(2).replace("wire", "", 1) + port + ";"
        text = text[:match.start()] + wire + text[match.end():]

    if [name.strip() for name in port_list.split(",")] != names:
        sys.exit("remove_port: the port list could not be edited")
    text = text[:header.start(1)] + port_list + text[header.end(1):]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
