#!/usr/bin/env python3
"""Netlist copy without one output port"""

import re
import sys


def main():
    source, target, top, port = sys.argv[1:5]
    text = open(source).read()

    # Find the top module's port list
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"unscan: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"unscan: {top} has no port {port}")

    # Keep the port's net as a plain wire
    declaration = re.compile(rf"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?{re.escape(port)}\s*;")
    found = declaration.search(text, header.end())
    if not found:
        sys.exit(f"unscan: no output declaration of {port} in {top}")
    text = text[:found.start()] + f"wire {found.group(2) or ''}{port};" + text[found.end():]

    # Drop the port from the list
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    open(target, "w").write(text)
    print(f"unscan: {target} without output {port}")


if __name__ == "__main__":
    main()
