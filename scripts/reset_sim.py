#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import glob
import os
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TESTBENCH = "tests/cases/reset_tb.sv"
SRAM_MODEL = "models/fakeregfile_64x64.v"
RTL_FOLDERS = ["rtl/common", "rtl/tile", "rtl/spine"]
FLAVOUR_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", re.M)
TILE_WATCH = re.compile(r"`TILE_WATCH\(tile, t, ([\w.\[\]]+)\)")
RESET_BRANCH = re.compile(r"^(\s*)if \(rst\)(.*)$")
RESET_TARGET = re.compile(r"^\s*(\w+)\s*(?:\[[^\]]*\])?\s*<=")


class Failure(Exception):
    pass


def sources_of(view, args, out_dir, pins):
    """Design files of one view, checked for presence"""
    if view == "rtl":
        files = []
        for folder in RTL_FOLDERS:
            folder = os.path.join(args.rtl_root, folder)
            found = sorted(glob.glob(os.path.join(folder, "*.v")))
            if not found:
                raise Failure(f"no RTL in {folder}")
            files += found
        return files + [SRAM_MODEL]
    files = [args.netlist, args.tile_netlist]
    cells = set()
    for path in files:
        if not os.path.isfile(path):
            raise Failure(f"cannot read {path}")
        print(f"reset: reading {path} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))})",
              flush=True)
        with open(path) as handle:
            cells |= set(FLAVOUR_CELL.findall(handle.read()))
    wrappers = os.path.join(out_dir, "flavours.v")
    netlist.write_flavour_wrappers(wrappers, cells, pins)
    return files + [wrappers, SRAM_MODEL]


def tile_reset_registers(args):
    """Registers that the tile RTL resets, as (file, name)"""
    found = []
    folder = os.path.join(args.rtl_root, "rtl", "tile")
    paths = sorted(glob.glob(os.path.join(folder, "*.v")))
    if not paths:
        raise Failure(f"no RTL in {folder}")
    for path in paths:
        with open(path) as handle:
            lines = handle.read().split("\n")
        for number, line in enumerate(lines):
            branch = RESET_BRANCH.match(line)
            if not branch:
                continue
            if branch.group(2).strip() != "begin":
                raise Failure(f"{path}:{number + 1}: reset branch not in the form 'if (rst) begin': {line.strip()}")
            indent = branch.group(1)
            for inner in lines[number + 1:]:
                if re.match(rf"^{indent}end\b", inner):
                    break
                target = RESET_TARGET.match(inner)
                if target:
                    found.append((os.path.basename(path), target.group(1)))
    if not found:
        raise Failure(f"no reset registers found in {folder}")
    return found


def check_watch_list(args):
    """Refuse a tile RTL that resets a register the testbench does not watch"""
    with open(TESTBENCH) as handle:
        watched = {path.split(".")[-1].split("[")[0] for path in TILE_WATCH.findall(handle.read())}
    registers = tile_reset_registers(args)
    missing = sorted({f"{name} ({file_name})" for file_name, name in registers if name not in watched})
    if missing:
        raise Failure(f"rtl: the testbench does not watch these reset registers of the tile: {', '.join(missing)}")
    print(f"reset: rtl: {len(registers)} reset registers in the tile RTL, every one watched", flush=True)


def simulate(view, args, models, pins):
    started = time.time()
    out_dir = os.path.abspath(os.path.join(args.out, view))
    os.makedirs(out_dir, exist_ok=True)
    files = sources_of(view, args, out_dir, pins)
    if view == "rtl":
        check_watch_list(args)

    # Tell the testbench its view, so that it watches the tile registers in the RTL only
    view_header = os.path.join(out_dir, "view.vh")
    with open(view_header, "w") as handle:
        handle.write("`define RESET_VIEW_RTL\n" if view == "rtl" else "`undef RESET_VIEW_RTL\n")
    sources = os.path.join(out_dir, "sources.f")
    with open(sources, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in [view_header, TESTBENCH] + files) + "\n")
    libraries = os.path.join(out_dir, "libraries.f")
    with open(libraries, "w") as handle:
        handle.write("\n".join(models) + "\n")

    # Run the testbench
    log_path = os.path.join(out_dir, "simulation.log")
    command = args.simulate.split() + [out_dir, "reset_tb", sources, libraries]
    print(f"reset: {view}: running {' '.join(command)}", flush=True)
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("reset:") or "rror" in line:
                print(f"{view}: {line.rstrip()}" if line.startswith("reset:") else line.rstrip(), flush=True)
        status = process.wait()
        watchdog.cancel()
        if status < 0:
            raise Failure(f"{view}: the simulation was stopped after {args.timeout} s or by signal {-status}")

    # Judge the run
    summary = [re.match(r"reset: (\d+) passed, (\d+) failed$", line) for line in lines]
    summary = [match for match in summary if match]
    if not summary:
        raise Failure(f"{view}: the simulation gave no summary; see {log_path}")
    passed, failed = map(int, summary[-1].groups())
    if status != 0 or failed != 0 or passed == 0:
        raise Failure(f"{view}: {failed} checks failed, simulator exit {status}; see {log_path}")
    print(f"reset: {view}: {passed} checks passed in {time.time() - started:.0f} s", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulator hook: OUT_DIR TOP SOURCES LIBRARIES")
    parser.add_argument("--views", default="rtl,netlist", help="rtl, netlist or both")
    parser.add_argument("--rtl-root", default=".", help="folder that holds rtl/")
    parser.add_argument("--netlist", default="build/synth/baroque_iq/synth.v")
    parser.add_argument("--tile-netlist", default="build/synth/iq_tile/synth.v")
    parser.add_argument("--out", default="build/checks/reset")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each view")
    args = parser.parse_args()

    failures = []
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Failure("FLOW_HOME is not set, so the kit's cell models cannot be found")
        if not os.path.isfile(TESTBENCH):
            raise Failure(f"cannot read {TESTBENCH}")
        models = netlist.kit_models(flow_home)
        pins = netlist.cell_pins(models)
        views = args.views.split(",")
        if not views or any(view not in ("rtl", "netlist") for view in views):
            raise Failure(f"unknown views {args.views}")
    except Failure as error:
        print(f"reset: FAIL: {error}", flush=True)
        sys.exit(1)
    for view in views:
        try:
            simulate(view, args, models, pins)
        except (Failure, netlist.NetlistError) as error:
            print(f"reset: FAIL: {error}", flush=True)
            failures.append(view)
    if failures:
        print(f"reset: {len(views) - len(failures)} views passed, {len(failures)} failed ({', '.join(failures)})")
        sys.exit(1)
    print(f"reset: {len(views)} views passed")


if __name__ == "__main__":
    main()
