#!/usr/bin/env python3
"""Before-and-after table of the paths through the ECO's touched nets"""

import pathlib
import sys


def read(path):
    design = {}
    nets = {}
    lines = path.read_text().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    for line in lines:
        words = line.split()
        if words[0] == "design" and len(words) == 6:
            design[words[1]] = (float(words[3]), float(words[5]))
        elif words[0] == "net" and len(words) == 3 and words[2] == "absent":
            nets[words[1]] = None
        elif words[0] == "net" and len(words) == 7:
            nets.setdefault(words[1], {})[words[2]] = (words[4], words[6])
        else:
            raise ValueError(f"{path}: cannot read {line!r}")
    if set(design) != {"slow", "fast"}:
        raise ValueError(f"{path} lacks a design line of each corner")
    return design, nets


def number(text):
    return None if text == "n/a" else float(text)


def main():
    folder = pathlib.Path(sys.argv[1])
    modes = sys.argv[2:]
    failed = []
    for mode in modes:
        try:
            before_design, before = read(folder / f"release.{mode}.txt")
            after_design, after = read(folder / f"eco.{mode}.txt")
        except (OSError, ValueError) as error:
            print(f"timing: FAIL {error}")
            sys.exit(1)
        print(f"mode {mode}")
        for corner in ("slow", "fast"):
            print(f"  design {corner:4}  setup {before_design[corner][0]:8.1f} -> {after_design[corner][0]:8.1f}   "
                  f"hold {before_design[corner][1]:7.1f} -> {after_design[corner][1]:7.1f} ps")
            if after_design[corner][0] < 0 or after_design[corner][1] < 0:
                failed.append(f"{mode} {corner} design")
        print(f"  {'net':32} {'corner':6} {'setup before':>12} {'after':>9} {'hold before':>12} {'after':>9}")
        for net in sorted(after):
            if after[net] is None:
                failed.append(f"{mode} {net} absent from the ECO's block")
                continue
            for corner in ("slow", "fast"):
                setup_after, hold_after = after[net][corner]
                if before.get(net) is None:
                    setup_before, hold_before = "new", "new"
                else:
                    setup_before, hold_before = before[net][corner]
                print(f"  {net:32} {corner:6} {setup_before:>12} {setup_after:>9} {hold_before:>12} {hold_after:>9}")
                for value in (setup_after, hold_after):
                    if number(value) is not None and number(value) < 0:
                        failed.append(f"{mode} {net} {corner}")
    if failed:
        print(f"timing: FAIL negative slack at {', '.join(failed)}")
        sys.exit(1)
    print("timing: every path through a touched net meets setup and hold in every mode at both corners")


if __name__ == "__main__":
    main()
