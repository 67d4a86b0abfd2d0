#!/usr/bin/env python3
"""Copy a netlist with one gate turned into another of the same pins"""

import argparse
import re
import sys

SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--prefix", default="", help="alter the first such gate whose name starts with this")
    args = parser.parse_args()

    # Find the first gate of the prefix with a swap of the same pins
    text = open(args.netlist).read()
    pattern = re.compile(r"^(\s*)(" + "|".join(SWAPS) + r")(_ASAP7_75t_\w+)(\s+\\?" + re.escape(args.prefix) + r"\S*)",
                         re.M)
    match = pattern.search(text)
    if match is None:
        print(f"alter: FAIL no gate of {', '.join(SWAPS)} named {args.prefix}* in {args.netlist}")
        sys.exit(1)
    altered = SWAPS[match.group(2)]
    text = text[:match.start(2)] + altered + text[match.end(2):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"alter: {match.group(4).strip()} is now {altered}{match.group(3)} in place of {match.group(2)}{match.group(3)}")


if __name__ == "__main__":
    main()
