#!/usr/bin/env python3
"""Write the sign-off's frozen table of an ECO from its edits"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edits", help="summary of the ECO's edits, as JSON")
    parser.add_argument("start", help="the released layout that the ECO starts from")
    parser.add_argument("out", help="TOML file with the [frozen] table")
    args = parser.parse_args()

    # List the released cells that the patch removes
    summary = json.load(open(args.edits))
    removed = sorted(summary["removed_instances"])
    names = ",\n  ".join(json.dumps(name) for name in removed)
    text = f"""# Frozen table of the dispatch throttle ECO
# Written by flow/eco/frozen_table.py from the ECO's edits; make eco-frozen-table renews the committed copy.
[frozen]
start = "{args.start}"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  {names}]
reason = "the {len(removed)} excepted cells are the released gates that the patch leaves without a load, which the ECO removes; no released cell moves"
"""
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco: {args.out} excepts {len(removed)} removed cells", flush=True)


if __name__ == "__main__":
    main()
