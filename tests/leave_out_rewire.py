#!/usr/bin/env python3
"""Copy of the ECO's netlist with one register pin back on its old net"""

import argparse
import re
import sys


def verilog_name(name):
    """Instance name as the netlist writes it, escaped where it holds brackets or dollars"""
    name = name.replace("\\", "")
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the ECO's final netlist")
    parser.add_argument("moves", help="the ECO's list of moved pins: instance, pin, old net, new net")
    parser.add_argument("out", help="the altered copy")
    parser.add_argument("--index", type=int, default=0, help="which move to leave out")
    args = parser.parse_args()

    # Read the move to leave out
    moves = [line.split() for line in open(args.moves) if line.strip()]
    if len(moves) <= args.index or any(len(move) != 4 for move in moves):
        print(f"leave-out: FAIL {args.moves} has no move {args.index} of four fields")
        sys.exit(1)
    instance, pin, old, new = moves[args.index]
    print(f"leave-out: {instance}/{pin} goes back from {new} to {old}")

    # Put the pin back on its old net within that instance alone
    text = open(args.netlist).read()
    head = re.escape(verilog_name(instance).rstrip()) + r"\s*\("
    match = re.search(head, text)
    if not match:
        print(f"leave-out: FAIL no instance {instance} in {args.netlist}")
        sys.exit(1)
    end = text.index(");", match.end())
    body = text[match.end():end]
    pattern = re.compile(r"\." + pin + r"\(\s*" + re.escape(verilog_name(new).rstrip()) + r"\s*\)")
    if len(pattern.findall(body)) != 1:
        print(f"leave-out: FAIL {instance}/{pin} is not on {new}")
        sys.exit(1)
    body = pattern.sub(f".{pin}({verilog_name(old).rstrip()} )", body)
    with open(args.out, "w") as handle:
        handle.write(text[:match.end()] + body + text[end:])
    print(f"leave-out: wrote {args.out}")


if __name__ == "__main__":
    main()
