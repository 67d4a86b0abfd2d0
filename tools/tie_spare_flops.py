#!/usr/bin/env python3
"""Netlist copy with each unused spare flop replaced by a tie-high cell on its output"""

import re
import sys

SPARE_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(spare_\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    # Map each net to the pins on it
    loads = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(match.group(3)))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((match.group(1), pin, pins))

    # Tie each spare flop whose D is on a tie net and whose output reaches only scan inputs
    # With D tied low its QN is 1 from the first clock, and scan_en = 0 keeps SI out of every register.
    count = 0

    def replace(match):
        nonlocal count
        pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(match.group(3)))
        if "_low_" not in pins.get("D", ""):
            return match.group(0)
        net = pins["QN"]
        stack = [net]
        while stack:
            current = stack.pop()
            for cell, pin, other in loads.get(current, []):
                if pin in ("Y", "QN", "Q"):
                    continue
                if re.match(r"(BUF|HB)", cell) and pin == "A":
                    stack.append(other["Y"])
                elif pin != "SI":
                    sys.exit(f"tie-spares: {match.group(2)} reaches {cell}/{pin}, not only scan inputs")
        count += 1
        return f" TIEHIx1_ASAP7_75t_R {match.group(2)} (.H({net}));"

    text = SPARE_FLOP.sub(replace, text)
    open(target, "w").write(text)
    print(f"tie-spares: {count} unused spare flops tied high on their outputs in {target}")


if __name__ == "__main__":
    main()
