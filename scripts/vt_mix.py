#!/usr/bin/env python3
"""Threshold-voltage mix of a level's cells"""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(SL|SRAM|L|R)$")


def masters_from_def(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_from_verilog(path):
    masters = []
    for line in open(path):
        match = re.match(r"\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", line)
        if match:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlists (.v) or DEF files, one per level")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()
    failed = False
    for path in args.files:
        try:
            masters = masters_from_def(path) if path.endswith(".def") else masters_from_verilog(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: cannot read ({error})", flush=True)
            return 2
        counts = Counter()
        for master in masters:
            match = CELL.match(master)
            if match and not PHYSICAL.match(match.group(1)):
                counts[FLAVOURS[match.group(2)]] += 1
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL {path}: no standard cells found", flush=True)
            return 2
        share = 100.0 * counts["SLVT"] / total
        mix = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM") if counts[name])
        passed = share <= args.limit
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {path}: SLVT {share:.1f}% of {total} cells (limit {args.limit:.0f}%); {mix}",
              flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
