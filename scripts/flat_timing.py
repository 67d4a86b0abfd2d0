#!/usr/bin/env python3
"""Flat timing across the hierarchy"""

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

TILE = "iq_tile"
TOP = "baroque_iq"
TILE_COPIES = [f"u_tile{index}" for index in range(8)]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
CELL_LIBERTY = ["asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
                "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
CELL_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"]
SRAM_LIBERTY = "fakeregfile_64x64.lib"


PRINT_LOCK = threading.Lock()


class Failure(Exception):
    pass


def report(text):
    with PRINT_LOCK:
        print(text, flush=True)


def first_existing(paths):
    for path in paths:
        if os.path.isfile(path):
            return path
    return None


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


def snapshot(path, folder, copies):
    """Copy an input once, so that a flow that rewrites it meanwhile cannot mix two versions in one run"""
    if path not in copies:
        os.makedirs(folder, exist_ok=True)
        before = os.stat(path)
        target = os.path.join(folder, f"{len(copies)}_{os.path.basename(path)}")
        shutil.copyfile(path, target)
        after = os.stat(path)
        if (before.st_mtime, before.st_size) != (after.st_mtime, after.st_size):
            raise Failure(f"{path} changed while it was copied")
        copies[path] = target
    return copies[path]


def level_spef(name, build, corner):
    """Parasitics of one level at one corner, extracted by the flow's view stage of that corner"""
    # Take no other extraction: one from another run or of another corner would be timed silently.
    return first_existing([f"{build}/{name}_{corner.lower()}.spef"])


def top_spef(args, corner):
    if args.top_spef:
        path = args.top_spef.replace("CORNER", corner)
        return path if os.path.isfile(path) else None
    return level_spef(TOP, args.top_build, corner)


def plan_sessions(args):
    """The netlists, parasitics and constraints of every session"""
    if args.level == "auto":
        missing = [] if os.path.isfile(args.top_netlist) else [args.top_netlist]
        for corner in args.corners.split(","):
            if not missing and top_spef(args, corner) is None:
                missing.append(f"{corner} parasitics")
        level = "tile" if missing else "block"
        if missing:
            print(f"flat: the tile is timed alone, because the block has no {missing[0]} yet", flush=True)
    else:
        level = args.level
    top = TOP if level == "block" else TILE
    sources = [args.tile_netlist] + ([args.top_netlist] if level == "block" else [])
    inputs = os.path.join(args.out, level, "inputs")
    shutil.rmtree(inputs, ignore_errors=True)
    copies = {}
    for path in sources:
        if not os.path.isfile(path):
            raise Failure(f"cannot read {path}")
        print(f"flat: netlist {path} ({stamp(path)})", flush=True)
    netlists = [snapshot(path, inputs, copies) for path in sources]

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set, so the kit's views cannot be found")
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in CELL_LEFS]

    sessions = []
    for corner in args.corners.split(","):
        liberty = [os.path.join(lib_dir, name.format(vt=vt, corner=corner))
                   for vt in ("LVT", "RVT", "SLVT") for name in CELL_LIBERTY]
        liberty.append(os.path.join(lib_dir, SRAM_LIBERTY))
        for path in liberty + lefs:
            if not os.path.isfile(path):
                raise Failure(f"cannot read {path}")

        # Pair each level with its parasitics
        tile_spef = level_spef(TILE, args.tile_build, corner)
        if tile_spef is None:
            raise Failure(f"no {corner} parasitics of the tile in {args.tile_build} or build/signoff/{TILE}")
        spef = []
        if level == "block":
            block_spef = top_spef(args, corner)
            if block_spef is None:
                raise Failure(f"no {corner} parasitics of the block in {args.top_build} or build/signoff/{TOP}")
            spef += ["-", block_spef]
            spef += [item for copy in TILE_COPIES for item in (copy, tile_spef)]
            pairs = [(args.top_netlist, block_spef), (args.tile_netlist, tile_spef)]
        else:
            spef += ["-", tile_spef]
            pairs = [(args.tile_netlist, tile_spef)]
        for netlist_path, spef_path in pairs:
            print(f"flat: {corner} parasitics {spef_path} ({stamp(spef_path)})", flush=True)
            if os.path.getmtime(spef_path) < os.path.getmtime(netlist_path):
                raise Failure(f"{spef_path} is older than {netlist_path}")
        spef = [item if item in TILE_COPIES + ["-"] else snapshot(item, inputs, copies) for item in spef]

        for mode in args.modes.split(","):
            sdc = f"constraints/{top}.{mode}.sdc"
            if not os.path.isfile(sdc):
                raise Failure(f"cannot read {sdc}")
            sessions.append({"level": level, "top": top, "corner": corner, "mode": mode, "netlists": netlists,
                             "liberty": liberty, "lefs": lefs, "spef": spef, "sdc": sdc})
    return level, sessions


def run_session(session, args):
    started = time.time()
    name = f"{session['mode']} {session['corner']}"
    out_dir = os.path.abspath(os.path.join(args.out, session["level"], f"{session['mode']}_{session['corner']}"))
    os.makedirs(out_dir, exist_ok=True)
    environment = dict(os.environ, FLAT_TOP=session["top"], FLAT_REPORT_DIR=out_dir, FLAT_THREADS=str(args.threads),
                       FLAT_LEFS=" ".join(session["lefs"]), FLAT_LIBERTY=" ".join(session["liberty"]),
                       FLAT_NETLISTS=" ".join(session["netlists"]), FLAT_SPEF=" ".join(session["spef"]),
                       FLAT_SDC=session["sdc"])
    command = shlex.split(args.timer) + [SCRIPT]
    log_path = os.path.join(out_dir, "session.log")
    report(f"flat: {name}: started")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{name}: the timer ran past {args.timeout} s; see {log_path}")
    with open(log_path) as log:
        text = log.read()
    cause = next((": " + line.strip() for line in text.splitlines() if re.match(r"\[ERROR|Error\b", line)), "")

    # Read the session's figures
    result = {"session": session, "log": log_path, "seconds": time.time() - started}
    for check in ("setup", "hold"):
        match = re.search(rf"^flat: {check} wns (\S+) tns (\S+)$", text, re.M)
        if not match:
            raise Failure(f"{name}: no {check} slack in {log_path} (timer exit {status}){cause}")
        result[check] = tuple(float(value) for value in match.groups())
    annotation = re.search(r"^flat: unannotated drivers (\d+)", text, re.M)
    instances = re.search(r"^flat: linked \S+, (\d+) instances", text, re.M)
    if status != 0 or not re.search(r"^flat: done$", text, re.M) or not annotation or not instances:
        raise Failure(f"{name}: the timer did not finish (exit {status}); see {log_path}{cause}")
    result["unannotated"] = int(annotation.group(1))
    result["instances"] = int(instances.group(1))
    report(f"flat: {name}: setup wns {result['setup'][0]:.1f} ps, hold wns {result['hold'][0]:.1f} ps, "
           f"{result['instances']} instances, {result['seconds']:.0f} s")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--level", choices=["auto", "tile", "block"], default="auto")
    parser.add_argument("--tile-netlist", default="build/tile/final.v")
    parser.add_argument("--top-netlist", default="build/top/final.v")
    parser.add_argument("--tile-build", default="build/tile")
    parser.add_argument("--top-build", default="build/top")
    parser.add_argument("--top-spef", help="block parasitics, with CORNER standing for SS or FF")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--modes", default="func,shift,capture")
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--threads", type=int, default=4, help="threads a session")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds a session")
    args = parser.parse_args()

    started = time.time()
    try:
        if not shlex.split(args.timer):
            raise Failure("no timer command was given")
        level, sessions = plan_sessions(args)
        print(f"flat: {len(sessions)} sessions of the {level}, {args.jobs} at once", flush=True)
        results = []
        errors = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_session, session, args) for session in sessions]
            for future in futures:
                try:
                    results.append(future.result())
                except Failure as error:
                    report(f"flat: FAIL: {error}")
                    errors.append(str(error))
    except Failure as error:
        print(f"flat: FAIL: {error}", flush=True)
        sys.exit(1)

    # Tabulate and judge
    lines = [f"{'mode':8} {'corner':6} {'setup wns':>10} {'setup tns':>10} {'hold wns':>10} {'hold tns':>10}  result"]
    failed = len(errors)
    for result in results:
        session = result["session"]
        problems = []
        if result["setup"][0] < 0:
            problems.append("setup")
        if result["hold"][0] < 0:
            problems.append("hold")
        if result["unannotated"]:
            problems.append(f"{result['unannotated']} nets without parasitics")
        failed += bool(problems)
        lines.append(f"{session['mode']:8} {session['corner']:6} {result['setup'][0]:10.1f} {result['setup'][1]:10.1f} "
                     f"{result['hold'][0]:10.1f} {result['hold'][1]:10.1f}  {'FAIL ' + ', '.join(problems) if problems else 'pass'}")
    lines.append(f"{len(results) - failed + len(errors)} passed, {failed} failed")
    summary_path = os.path.join(args.out, level, "summary.txt")
    os.makedirs(os.path.dirname(summary_path), exist_ok=True)
    with open(summary_path, "w") as handle:
        handle.write(f"Flat timing of the {level} in ps, {time.strftime('%Y-%m-%d %H:%M')}\n" + "\n".join(lines) + "\n")
    for line in lines:
        print(f"flat: {line}", flush=True)
    print(f"flat: {level} took {time.time() - started:.0f} s, summary in {summary_path}", flush=True)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
