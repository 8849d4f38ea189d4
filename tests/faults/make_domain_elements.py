#!/usr/bin/env python3
# Deliberate bad input for the UPF read-back: one power domain given another list of elements

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("upf")
    parser.add_argument("output")
    parser.add_argument("--domain", default="PD_SW")
    parser.add_argument("--elements", default="u_switched/u_bank_array")
    args = parser.parse_args()

    with open(args.upf) as handle:
        text = handle.read()

    command = re.compile(r"(create_power_domain\s+%s\s+-elements\s+)\{([^}]*)\}" % re.escape(args.domain))
    match = command.search(text)
    if not match:
        sys.exit("no element list of %s in %s" % (args.domain, args.upf))

    with open(args.output, "w") as handle:
        handle.write(text[:match.start()] + match.group(1) + "{%s}" % args.elements + text[match.end():])
    print("elements of %s: {%s} made {%s}" % (args.domain, match.group(2), args.elements))


if __name__ == "__main__":
    main()
