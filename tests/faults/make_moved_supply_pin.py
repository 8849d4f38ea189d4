#!/usr/bin/env python3
# Deliberate bad input for the power netlist read-back: one cell's power pin moved from one supply to another

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", default="VDD")
    parser.add_argument("--source", default="VDD_SW")
    parser.add_argument("--target", default="VDD")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    connection = re.compile(r"\.%s\(%s\)" % (re.escape(args.pin), re.escape(args.source)))
    match = connection.search(text)
    if not match:
        sys.exit("no pin .%s(%s) in %s" % (args.pin, args.source, args.netlist))
    start = text.rfind(";\n", 0, match.start()) + 2
    instance = text[start:match.start()].split("(")[0].split()

    with open(args.output, "w") as handle:
        handle.write(text[:match.start()] + ".%s(%s)" % (args.pin, args.target) + text[match.end():])
    print("moved %s of %s from %s to %s" % (args.pin, " ".join(instance), args.source, args.target))


if __name__ == "__main__":
    main()
