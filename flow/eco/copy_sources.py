#!/usr/bin/env python3
"""Copy the frozen sources and apply an ECO patch to the copy"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

FOLDERS = ["rtl", "tb", "models", "constraints"]
FILES = ["design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="unified diff against the frozen sources")
    parser.add_argument("out", help="folder of the patched copy, emptied first")
    args = parser.parse_args()

    # Copy the frozen sources
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in FOLDERS:
        shutil.copytree(folder, out / folder)
    for name in FILES:
        shutil.copy(name, out / name)
    print(f"eco: copied {', '.join(FOLDERS + FILES)} into {out}", flush=True)

    # Apply the patch, which must fit exactly
    result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out),
                             "-i", str(pathlib.Path(args.patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="", flush=True)
    if result.returncode != 0:
        print(result.stderr, end="")
        print(f"eco: FAIL {args.patch} does not apply", flush=True)
        sys.exit(1)

    # Point the copied design description at the copy, since the sign-off command reads paths from the root
    path = out / "design.json"
    design = json.loads(path.read_text())
    design["files"] = [f"{out}/{item}" for item in design["files"]]
    design["bench"]["files"] = [f"{out}/{item}" for item in design["bench"]["files"]]
    design["model"] = f"{out}/{design['model']}"
    design["spec"] = f"{out}/{design['spec']}" if (out / design["spec"]).exists() else design["spec"]
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco: {path} names the patched sources", flush=True)


if __name__ == "__main__":
    main()
