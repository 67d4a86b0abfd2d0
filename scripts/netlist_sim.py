#!/usr/bin/env python3
"""Bench runs on the routed netlists"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOP_MODULE = "baroque_iq"
TILE_MODULE = "iq_tile"
SRAM_MODULE = "fakeregfile_64x64"
SRAM_MODEL = "models/fakeregfile_64x64.v"
TILE_COUNT = 8
SRAM_COUNT = 8
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
FLAVOUR_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", re.M)
MBIST_RUN = re.compile(r"(^|\s)\+(test=mbist\w*|ram_stuck=|ram_alias=)")
TEST_LINE = re.compile(r"^test (\S+) seed (-?\d+) period ")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$")
HEADLINE = [
    ("head_loop_cycles", "head loop, cycles"),
    ("wakeup_cycles", "cross-tile wakeup, cycles"),
    ("dispatch_to_issue_cycles", "dispatch to issue, cycles"),
    ("issue_per_cycle", "issue rate, ops a cycle"),
]


class Failure(Exception):
    pass


def snapshot(path, folder):
    """Copy one input, and refuse a file that changed while it was copied"""
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    before = os.stat(path)
    shutil.copyfile(path, copy)
    after = os.stat(path)
    if (before.st_mtime, before.st_size) != (after.st_mtime, after.st_size):
        raise Failure(f"{path} changed while it was copied")
    return os.path.abspath(copy)


def check_netlist(path, module, instances):
    """Refuse a file that is not the level's netlist, and count the macros it places"""
    with open(path) as handle:
        text = handle.read()
    defined = MODULE.findall(text)
    if defined != [module]:
        raise Failure(f"{path} defines {', '.join(defined) or 'no module'}, expected {module} alone")
    for cell, count in instances.items():
        found = len(re.findall(rf"^\s*{cell}\s+\S+\s*\(", text, re.M))
        if found != count:
            raise Failure(f"{path} places {found} {cell}, expected {count}")
    return set(FLAVOUR_CELL.findall(text))


def run_name(index, plusargs):
    words = [re.sub(r"[^\w.-]", "_", word.lstrip("+").replace("=", "-")) for word in plusargs.split()]
    return f"{index:02d}_{'_'.join(words)}"


def judge(lines, plusargs):
    """Verdict of one run from its log: (passed, reason, figures)"""
    figures = {}
    passes = 0
    failures = []
    test = None
    for line in lines:
        if line.startswith("FIGURE"):
            match = FIGURE_LINE.match(line)
            if not match:
                return False, f"unparsed figure line: {line}", figures
            figures[match.group(1)] = match.group(2)
        elif line == "BENCH PASS":
            passes += 1
        elif line.startswith("BENCH FAIL"):
            failures.append(line)
        elif test is None and TEST_LINE.match(line):
            test = TEST_LINE.match(line).group(1)
    wanted = re.search(r"(?:^|\s)\+test=(\S+)", plusargs)
    if test is None:
        return False, "the bench printed no test line", figures
    if wanted and wanted.group(1) != test:
        return False, f"the bench ran test {test}, not {wanted.group(1)}", figures
    if failures:
        return False, f"{failures[0]} ({len(failures)} BENCH FAIL lines)", figures
    if passes != 1:
        return False, f"the bench printed BENCH PASS {passes} times", figures
    return True, "BENCH PASS", figures


def simulate(command, log_path, timeout, echo):
    """Run the simulator, keep its log and show the bench's own progress lines"""
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if echo(line):
                print(f"    {line.rstrip()}", flush=True)
        status = process.wait()
        watchdog.cancel()
    return status, lines


def progress_line(line):
    return bool(re.match(r"(\[\d+\] |BENCH |FIGURE |test |.*\berror\b)", line))


def run(args):
    started = time.time()
    out_dir = os.path.abspath(args.out)
    inputs = os.path.join(out_dir, "inputs")
    runs_dir = os.path.join(out_dir, "runs")
    shutil.rmtree(runs_dir, ignore_errors=True)
    os.makedirs(runs_dir)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set, so the kit's cell models cannot be found")
    if not shutil.which(args.simulate.split()[0]):
        raise Failure(f"no simulator hook {args.simulate.split()[0]}")

    # Pick the runs
    with open(args.design) as handle:
        bench = json.load(handle).get("bench")
    if not bench or not bench.get("top") or not bench.get("files"):
        raise Failure(f"{args.design} gives no bench top and files")
    listed = bench.get("plusargs") or []
    if args.plusargs:
        chosen = args.plusargs
    elif args.runs == "mbist":
        chosen = [plusargs for plusargs in listed if MBIST_RUN.search(plusargs)]
    else:
        chosen = listed
    if not chosen:
        raise Failure(f"no {args.runs} runs in the run list of {args.design}")
    print(f"netlist: {len(chosen)} {args.runs} runs of {len(listed)} listed", flush=True)

    # Copy the netlists and the bench, so that edits made meanwhile cannot mix two versions
    print(f"netlist: copying the inputs into {inputs}", flush=True)
    shutil.rmtree(inputs, ignore_errors=True)
    for path in (args.netlist, args.tile_netlist):
        if not os.path.isfile(path):
            raise Failure(f"cannot read {path}")
        print(f"netlist: reading {path} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))})",
              flush=True)
    top_copy = snapshot(args.netlist, os.path.join(inputs, "top"))
    tile_copy = snapshot(args.tile_netlist, os.path.join(inputs, "tile"))
    bench_files = [snapshot(path, os.path.join(inputs, "bench")) for path in bench["files"]]
    sram_copy = snapshot(SRAM_MODEL, os.path.join(inputs, "models"))

    # Check the levels and write the LVT and SLVT wrappers
    cells = check_netlist(top_copy, TOP_MODULE, {TILE_MODULE: TILE_COUNT, SRAM_MODULE: SRAM_COUNT})
    cells |= check_netlist(tile_copy, TILE_MODULE, {})
    print(f"netlist: {TOP_MODULE} places {TILE_COUNT} {TILE_MODULE} and {SRAM_COUNT} {SRAM_MODULE}", flush=True)
    try:
        models = netlist.kit_models(flow_home)
        wrappers = os.path.join(inputs, "flavours.v")
        netlist.write_flavour_wrappers(wrappers, cells, netlist.cell_pins(models))
    except netlist.NetlistError as error:
        raise Failure(str(error))
    sources = os.path.join(inputs, "sources.f")
    with open(sources, "w") as handle:
        includes = [f"+incdir+{os.path.abspath(folder)}" for folder in bench.get("inc") or []]
        handle.write("\n".join(includes + bench_files + [top_copy, tile_copy, wrappers, sram_copy]) + "\n")
    libraries = os.path.join(inputs, "libraries.f")
    with open(libraries, "w") as handle:
        handle.write("\n".join(models) + "\n")

    # Run the bench once for each line of the list
    results = []
    for index, plusargs in enumerate(chosen):
        name = run_name(index, plusargs)
        work = os.path.join(runs_dir, name)
        os.makedirs(work)
        command = args.simulate.split() + [work, bench["top"], sources, libraries] + shlex.split(plusargs)
        print(f"netlist: run {index + 1} of {len(chosen)}: {plusargs}", flush=True)
        print(f"    $ {' '.join(command)}", flush=True)
        run_started = time.time()
        log_path = os.path.join(work, "simulation.log")
        status, lines = simulate(command, log_path, args.timeout, progress_line)
        seconds = time.time() - run_started
        passed, reason, figures = judge(lines, plusargs)
        if status < 0:
            passed, reason = False, f"stopped after {args.timeout} s or by signal {-status}"
        elif status != 0 and (passed or not any(TEST_LINE.match(line) for line in lines)):
            passed, reason = False, f"the simulator exited with {status}: {lines[-1] if lines else 'no output'}"
        warnings = sum("warning" in line for line in lines)
        print(f"netlist: {plusargs}: {'pass' if passed else 'FAIL'} in {seconds:.0f} s, {warnings} simulator warnings: "
              f"{reason}", flush=True)
        if not passed:
            print(f"    see {log_path}", flush=True)
        results.append({"plusargs": plusargs, "name": name, "passed": passed, "reason": reason, "seconds": round(seconds, 1),
                        "status": status, "figures": figures})

    # Gather the figures
    with open(os.path.join(out_dir, "results.json"), "w") as handle:
        json.dump({"netlist": os.path.abspath(args.netlist), "tile_netlist": os.path.abspath(args.tile_netlist),
                   "runs": results}, handle, indent=1)
    for figure, label in HEADLINE:
        values = [f"{result['figures'][figure]} ({result['plusargs']})" for result in results if figure in result["figures"]]
        print(f"netlist: {label}: {', '.join(values) if values else 'not printed by these runs'}", flush=True)

    failed = [result for result in results if not result["passed"]]
    print(f"netlist: {args.runs}: {len(results) - len(failed)} passed, {len(failed)} failed, "
          f"in {time.time() - started:.0f} s", flush=True)
    for result in failed:
        print(f"netlist: FAIL {result['plusargs']}: {result['reason']}", flush=True)
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", choices=["bench", "mbist"], help="every listed run, or the MBIST runs alone")
    parser.add_argument("--simulate", required=True, help="simulator hook: OUT_DIR TOP SOURCES LIBRARIES PLUSARGS")
    parser.add_argument("--netlist", default="build/top/final.v", help="routed block netlist")
    parser.add_argument("--tile-netlist", default="build/tile/final.v", help="routed tile netlist")
    parser.add_argument("--design", default="design.json", help="holds the bench's files and run list")
    parser.add_argument("--plusargs", action="append", help="run this line instead of the list; may be repeated")
    parser.add_argument("--out", help="work folder, by default build/checks/netlist/RUNS")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    args = parser.parse_args()
    args.out = args.out or f"build/checks/netlist/{args.runs}"
    try:
        passed = run(args)
    except (Failure, OSError, ValueError) as error:
        print(f"netlist: FAIL: {error}", flush=True)
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
