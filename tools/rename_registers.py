#!/usr/bin/env python3
"""Give registers of a netlist the names that synthesis gave their RTL registers"""

import re
import sys


def main():
    netlist, names_file, synth = sys.argv[1:4]
    text = open(netlist).read()
    synthesized = open(synth).read()
    for line in open(names_file):
        if not line.strip():
            continue
        instance, register = line.split()
        instance = instance.replace("\\", "")

        # Find the synthesized name, which carries the flop kind after a dollar sign
        found = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S+)", synthesized)))
        if len(found) != 1:
            print(f"rename: FAIL {len(found)} registers named {register} in {synth}")
            sys.exit(1)
        old = ("\\" + instance + " ") if re.search(r"[^\w]", instance) else instance + " "
        if text.count(" " + old) != 1:
            print(f"rename: FAIL {instance} is not one instance of {netlist}")
            sys.exit(1)
        text = text.replace(" " + old, " \\" + found[0] + " ")
        print(f"rename: {instance} is {found[0]}")
    open(netlist, "w").write(text)


if __name__ == "__main__":
    main()
