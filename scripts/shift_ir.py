#!/usr/bin/env python3
"""Shift-mode static drop from the scan shift simulation's activity"""

import argparse
import hashlib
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
SRAM = "fakeregfile_64x64"
TILE_COUNT = 8
SRAM_COUNT = 8
KINDS = {"cell": "cells", "tile": "tile pins", "sram": "SRAM pins"}
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "shift_ir.tcl")


class Failure(Exception):
    pass


# Dump rewrite

def plain_name(name):
    """A net name without Verilog or timer escapes, for matching the dump against the database"""
    name = name[1:] if name.startswith("\\") else name
    return re.sub(r"\\(.)", r"\1", name)


def read_pin_map(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0]:
                nets[plain_name(fields[0])] = (fields[0], fields[1:])
    if not nets:
        raise Failure(f"{path} lists no net")
    return nets


def vcd_tokens(handle):
    for line in handle:
        yield from line.split()


def short_code(number):
    """Identifier code of a VCD signal, printable characters from ! to ~"""
    digits = []
    while True:
        number, rest = divmod(number, 94)
        digits.append(chr(33 + rest))
        if number == 0:
            return "".join(digits)
        number -= 1


UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def timescale_seconds(words):
    match = re.match(r"(\d+)\s*([munpf]?s)$", " ".join(words))
    if not match:
        raise Failure(f"cannot read the timescale {' '.join(words)}")
    return int(match.group(1)) * UNITS[match.group(2)]


def rewrite_dump(vcd, scope, pin_map, out, clocks, keep_rate):
    """Copy the recorded window of a dump with one bit a signal, each given to the pins on its net

    The window ends at the first $dumpoff, because the testbench stops recording there while the
    file runs on to the end of the simulation and would dilute every rate. Where the dump's clock
    runs at another period than the constraints give, its times are stretched to that period, so
    that the activity of each cycle is the simulation's and the rate is the mode's.
    """
    nets = read_pin_map(pin_map)
    wanted = scope.split("/")
    stack = []
    timescale = []
    codes = {}
    seen_scope = False
    with open(vcd) as handle:
        tokens = vcd_tokens(handle)

        # Read the declarations of the scope itself, leaving out the levels below it
        for token in tokens:
            if token == "$timescale":
                for item in tokens:
                    if item == "$end":
                        break
                    timescale.append(item)
            elif token == "$scope":
                next(tokens)
                stack.append(next(tokens))
                next(tokens)
                seen_scope |= stack == wanted
            elif token == "$upscope":
                stack.pop()
                next(tokens)
            elif token == "$var":
                fields = []
                for item in tokens:
                    if item == "$end":
                        break
                    fields.append(item)
                if stack != wanted:
                    continue
                width, code, name = int(fields[1]), fields[2], plain_name(fields[3])
                if width == 1:
                    codes.setdefault(code, []).append(name + "".join(fields[4:]))
                    continue
                match = re.match(r"\[(\d+):(\d+)\]$", "".join(fields[4:]))
                if not match:
                    raise Failure(f"{vcd}: vector {name} has no range")
                msb, lsb = int(match.group(1)), int(match.group(2))
                step = -1 if msb >= lsb else 1
                codes.setdefault(code, []).append([f"{name}[{index}]" for index in range(msb, lsb + step, step)])
            elif token == "$enddefinitions":
                next(tokens)
                break
        if not seen_scope:
            raise Failure(f"{vcd} has no scope {scope}")
        if not codes:
            raise Failure(f"{vcd} declares no signal in scope {scope}")
        unit = timescale_seconds(timescale)

        # Number the bits that meet a database net
        signals = {}
        unknown = []
        matched = set()
        for code, entries in codes.items():
            for entry in entries:
                bits = entry if isinstance(entry, list) else [entry]
                for position, bit in enumerate(bits):
                    if bit not in nets:
                        unknown.append(bit)
                    elif bit not in matched:
                        signals.setdefault((code, position if isinstance(entry, list) else None), []).append(bit)
                        matched.add(bit)
        missing = sorted(set(nets) - matched)
        number = {key: short_code(index) for index, key in enumerate(signals)}
        widths = {code: len(entry) for code, entries in codes.items() for entry in entries if isinstance(entry, list)}
        clock_codes = {number[key]: bit for key, bits in signals.items() for bit in bits if bit in clocks}
        print(f"shift_ir: dump signals {len(signals)} on {sum(len(nets[bit][1]) for bits in signals.values() for bit in bits)} "
              f"pins, {len(unknown)} without a database net, {len(missing)} database nets not dumped", flush=True)
        for name in unknown[:5]:
            print(f"shift_ir: dump signal without a database net: {name}", flush=True)
        for name in missing[:5]:
            print(f"shift_ir: database net not dumped: {name}", flush=True)

        # Copy the value changes of the window with the original times
        start = end = None
        changes = 0
        last = {}
        rises = {code: [] for code in clock_codes}
        body_path = out + ".body"
        with open(body_path, "w") as body:
            def change(value, code):
                if code in rises and value == "1" and last.get(code) == "0":
                    rises[code].append(end)
                last[code] = value
                body.write(f"{value}{code}\n")

            for token in tokens:
                if token[0] == "#":
                    end = int(token[1:])
                    start = end if start is None else start
                    body.write(token + "\n")
                elif token == "$dumpoff":
                    break
                elif token in ("$dumpvars", "$dumpon", "$dumpall", "$end"):
                    continue
                elif token[0] in "bBrR":
                    code = next(tokens)
                    if code not in widths or token[0] in "rR":
                        continue
                    width = widths[code]
                    value = token[1:].lower()
                    value = value.rjust(width, "0" if value[0] in "01" else value[0])
                    for position in range(width):
                        key = (code, position)
                        if key in number:
                            change(value[position], number[key])
                            changes += 1
                elif token[0] in "01xXzZ":
                    key = (token[1:], None)
                    if key in number:
                        change(token[0].lower(), number[key])
                        changes += 1
                else:
                    raise Failure(f"{vcd}: cannot read the value change {token}")
    if start is None or end == start or changes == 0:
        os.remove(body_path)
        raise Failure(f"{vcd} records no value change of the database's nets in scope {scope}")

    # Compare the dump's clock periods with the constraints
    factors = []
    notes = []
    for code, times in rises.items():
        port = clock_codes[code]
        if len(times) < 2:
            notes.append(f"clock {port} does not toggle in the dump")
            continue
        period = (times[-1] - times[0]) / (len(times) - 1) * unit
        factor = clocks[port] / period
        factors.append(factor)
        notes.append(f"clock {port}: {len(times)} rising edges at a period of {period * 1e12:.0f} ps, "
                     f"{clocks[port] * 1e12:.0f} ps in the constraints")
    if not factors:
        raise Failure(f"no clock of the constraints toggles in {vcd}")
    if max(factors) / min(factors) > 1.02:
        raise Failure(f"the clocks of {vcd} run at different ratios to the constraints")
    factor = sum(factors) / len(factors)
    if keep_rate or abs(factor - 1) < 0.02:
        factor = 1.0
    else:
        notes.append(f"times stretched by {factor:.3f} to the constraints' clock period")

    # Write the declarations and the stretched value changes
    with open(out, "w") as target:
        target.write(f"$timescale {' '.join(timescale)} $end\n")
        for level in wanted:
            target.write(f"$scope module {level} $end\n")
        for key, bits in signals.items():
            for bit in bits:
                net_name, net_pins = nets[bit]
                for name in [net_name] + net_pins:
                    target.write(f"$var wire 1 {number[key]} {name} $end\n")
        target.write("$upscope $end\n" * len(wanted))
        target.write("$enddefinitions $end\n")
        with open(body_path) as body:
            for line in body:
                target.write(f"#{round(int(line[1:]) * factor)}\n" if line[0] == "#" else line)
    os.remove(body_path)
    return {"changes": changes, "window": (end - start) * unit, "factor": factor, "notes": notes}


def rewrite_command(argv):
    parser = argparse.ArgumentParser(description="rewrite a dump for read_vcd")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD in seconds")
    parser.add_argument("--keep-rate", action="store_true")
    args = parser.parse_args(argv)
    try:
        clocks = {port: float(period) for port, period in (item.split("=") for item in args.clock)}
        found = rewrite_dump(args.vcd, args.scope, args.pins, args.out, clocks, args.keep_rate)
    except (Failure, OSError) as error:
        print(f"shift_ir: dump: FAIL: {error}", flush=True)
        return 1
    print(f"shift_ir: dump window {found['window'] * 1e9:.1f} ns, {found['changes']} changes")
    for note in found["notes"]:
        print(f"shift_ir: dump {note}")
    print(f"shift_ir: dump stretch {found['factor']:.4f}")
    return 0


# Inputs

def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


def need(path, what):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {what} {path}")
    if os.path.getsize(path) == 0:
        raise Failure(f"{what} {path} is empty")
    print(f"shift_ir: {what} {path} ({stamp(path)})", flush=True)
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def snapshot(path, folder):
    """Copy an input, so that a flow that rewrites it meanwhile cannot mix two versions in one run"""
    os.makedirs(folder, exist_ok=True)
    before = os.stat(path)
    target = os.path.join(folder, os.path.basename(path))
    shutil.copyfile(path, target)
    after = os.stat(path)
    if (before.st_mtime, before.st_size) != (after.st_mtime, after.st_size):
        raise Failure(f"{path} changed while it was copied")
    return target


def database_netlist(build):
    """The netlist written beside final.odb by the same stage"""
    database = need(f"{build}/final.odb", "database")
    netlist = need(f"{build}/final.v", "netlist")
    if os.path.getmtime(netlist) < os.path.getmtime(database):
        raise Failure(f"{netlist} is older than {database}, so the database's netlist is unknown")
    return database, netlist


def check_dump_netlists(vcd, netlists):
    """Hold the dump to the netlists that its testbench simulated, as listed beside it"""
    listing = os.path.join(os.path.dirname(vcd), "sources.f")
    if not os.path.isfile(listing):
        raise Failure(f"no {listing} beside {vcd}, so the netlist that the dump was recorded on is unknown")
    with open(listing) as handle:
        simulated = [line.strip() for line in handle if line.strip()]
    for path in [listing] + simulated:
        if os.path.isfile(path) and os.path.getmtime(path) > os.path.getmtime(vcd):
            raise Failure(f"{path} is newer than {vcd}, so the dump may come from an earlier simulation")
    digests = {digest(path) for path in simulated if os.path.isfile(path)}
    for netlist in netlists:
        if digest(netlist) not in digests:
            raise Failure(f"{vcd} was recorded on another netlist than {netlist} ({stamp(netlist)}); "
                          f"run the scan shift simulation again on the final netlists")
    print(f"shift_ir: {vcd} was recorded on {', '.join(netlists)}", flush=True)


def check_bumps(path, voltage):
    with open(path) as handle:
        rows = [[value.strip() for value in line.split(",")] for line in handle if line.strip()]
    if not rows or any(len(row) != 4 for row in rows):
        raise Failure(f"{path} holds no bumps of four fields")
    if any(abs(float(row[3]) - voltage) > 1e-6 for row in rows):
        raise Failure(f"{path} feeds another voltage than {voltage} V")
    return len(rows)


# Timer runs

def run_timer(name, args, environment, work):
    os.makedirs(work, exist_ok=True)
    log_path = os.path.join(work, "shift_ir.log")
    command = shlex.split(args.timer) + [SCRIPT]
    environment = dict(os.environ, SHIFT_IR_LEVEL=name, SHIFT_IR_DIR=os.path.abspath(work),
                       SHIFT_IR_THREADS=str(args.threads), SHIFT_IR_SUPPLY=str(args.supply),
                       SHIFT_IR_REWRITE=" ".join([sys.executable, os.path.abspath(__file__), "rewrite"]
                                                 + (["--keep-rate"] if args.dump_rate else [])),
                       **environment)
    print(f"shift_ir: {name}: running {' '.join(command)}, log in {log_path}", flush=True)
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("shift_ir:") or re.match(r"\[ERROR|Error\b", line):
                print(f"   {line.rstrip()}", flush=True)
        status = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    with open(log_path) as log:
        text = log.read()
    if timed_out:
        raise Failure(f"{name}: the timer ran past {args.timeout} s; see {log_path}")
    mismatch = dump_mismatch(name, text, log_path)
    if mismatch:
        raise Failure(mismatch)
    cause = next((": " + line.strip() for line in text.splitlines() if re.match(r"\[ERROR|Error\b|.*FAIL", line)), "")
    if status != 0 or not re.search(r"^shift_ir: done$", text, re.M):
        raise Failure(f"{name}: the timer did not finish (exit {status}); see {log_path}{cause}")
    return read_results(name, text, log_path, time.time() - started)


def dump_mismatch(name, text, log_path):
    match = re.search(r"shift_ir: dump signals \d+ on \d+ pins, (\d+) without a database net, (\d+) database nets", text)
    if match and match.group(1) + match.group(2) != "00":
        return (f"{name}: {match.group(1)} dumped signals are not nets of the database and {match.group(2)} of its nets "
                f"were not dumped, so the dump does not belong to this database or the scope is wrong; see {log_path}")
    return None


def read_results(name, text, log_path, seconds):
    def find(pattern, what):
        match = re.search(pattern, text, re.M)
        if not match:
            raise Failure(f"{name}: no {what} in {log_path}")
        return match.groups()

    result = {"seconds": seconds, "log": log_path}
    pins = int(find(r"^shift_ir: dump signals \d+ on (\d+) pins", "dump matching")[0])
    annotated = int(find(r"^shift_ir: annotated (\d+) pins", "annotation count")[0])
    result["stretch"] = float(find(r"^shift_ir: dump stretch (\S+)$", "dump stretch")[0])
    result["window"] = float(find(r"^shift_ir: dump window (\S+) ns", "dump window")[0])
    result["clocks"] = re.findall(r"^shift_ir: dump (clock .*)$", text, re.M)
    if annotated < pins or annotated == 0:
        raise Failure(f"{name}: the timer took activity for {annotated} of {pins} pins; see {log_path}")
    result["annotated"] = annotated
    for group in ("Total", "Macro"):
        result[group.lower()] = float(find(rf"^shift_ir: power {group} (\S+) W$", f"{group} power")[0])
    if result["total"] <= 0:
        raise Failure(f"{name}: the shift power is {result['total']} W")
    result["drops"] = {}
    for net, kind, volts, where in re.findall(r"^shift_ir: drop (VDD|VSS) (\w+) (\S+) V at (.*)$", text, re.M):
        result["drops"].setdefault(net, {})[kind] = (float(volts), where.strip())
    result["grid_power"] = dict(re.findall(r"^Net\s+: (\S+)\n(?:.*\n){1}Total power\s+: (\S+) W", text, re.M))
    for net in ("VDD", "VSS"):
        if net not in result["drops"]:
            raise Failure(f"{name}: no drop of {net} in {log_path}")
        if net not in result["grid_power"]:
            raise Failure(f"{name}: no drop analysis report of {net} in {log_path}")
    result["macros"] = dict(re.findall(r"^shift_ir: macros (\S+) (\d+) at", text, re.M))
    return result


# Levels

def tile_level(args):
    print("shift_ir: tile", flush=True)
    database, netlist = database_netlist(args.tile_build)
    spef = need(f"{args.tile_build}/{TILE}_ss.spef", "parasitics")
    if os.path.getmtime(spef) < os.path.getmtime(database):
        raise Failure(f"{spef} is older than {database}")
    sdc = need(f"constraints/{TILE}.shift.sdc", "constraints")
    vcd = need(args.tile_vcd, "dump")
    work = os.path.join(args.work, "tile")
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(inputs, ignore_errors=True)
    environment = {"SHIFT_IR_DB": snapshot(database, inputs), "SHIFT_IR_SPEF": snapshot(spef, inputs),
                   "SHIFT_IR_SDC": sdc, "SHIFT_IR_VCD": snapshot(vcd, inputs), "SHIFT_IR_SCOPE": args.tile_scope}
    check_dump_netlists(vcd, [netlist])
    return run_timer("tile", args, environment, work)


def block_level(args, tile_power):
    print("shift_ir: block", flush=True)
    database, netlist = database_netlist(args.top_build)
    _, tile_netlist = database_netlist(args.tile_build)
    spef = need(f"{args.top_build}/{TOP}_ss.spef", "parasitics")
    if os.path.getmtime(spef) < os.path.getmtime(database):
        raise Failure(f"{spef} is older than {database}")
    sdc = need(f"constraints/{TOP}.shift.sdc", "constraints")
    for view in (f"{TILE}.lef", f"{TILE}_ss.lib", f"{TILE}_ff.lib"):
        need(f"{args.tile_build}/{view}", "tile view")
    work = os.path.join(args.work, "block")
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(inputs, ignore_errors=True)
    for net, voltage in (("VDD", args.supply), ("VSS", 0.0)):
        bumps = need(f"{args.top_build}/bumps_{net}.csv", "bumps")
        if os.path.getmtime(bumps) > os.path.getmtime(database):
            raise Failure(f"{bumps} is newer than {database}, so the block is being laid out again")
        print(f"shift_ir: {check_bumps(bumps, voltage)} {net} bumps", flush=True)
        snapshot(bumps, inputs)
    vcd = need(args.block_vcd, "dump")
    environment = {"SHIFT_IR_DB": snapshot(database, inputs), "SHIFT_IR_SPEF": snapshot(spef, inputs),
                   "SHIFT_IR_SDC": sdc, "SHIFT_IR_VCD": snapshot(vcd, inputs), "SHIFT_IR_SCOPE": args.block_scope,
                   "SHIFT_IR_BUMPS": os.path.abspath(inputs), "SHIFT_IR_TILE_POWER": f"{tile_power:.6e}",
                   "SHIFT_IR_SRAM_POWER": f"{args.sram_power:.6e}", "TILE_BUILD": args.tile_build,
                   "TOP_BUILD": args.top_build}
    check_dump_netlists(vcd, [netlist, tile_netlist])
    result = run_timer("block", args, environment, work)
    if result["macros"] != {TILE: str(TILE_COUNT), SRAM: str(SRAM_COUNT)}:
        raise Failure(f"block: expected {TILE_COUNT} tiles and {SRAM_COUNT} SRAMs, found {result['macros']}")

    # Hold the analysis to the power set
    result["spine"] = result["total"] - result["macro"]
    result["total"] = result["spine"] + TILE_COUNT * tile_power + SRAM_COUNT * args.sram_power
    for net, watts in result["grid_power"].items():
        if abs(float(watts) - result["total"]) > 0.01 * result["total"]:
            raise Failure(f"block: the {net} analysis drew {watts} W, not the {result['total']:.3e} W set")
    return result


def judge(level, result, limit, supply):
    rows = []
    for net in ("VDD", "VSS"):
        volts = max(volts for volts, _ in result["drops"][net].values())
        share = 100 * volts / supply
        rows.append({"level": level, "net": net, "power": result["total"], "volts": volts, "share": share,
                     "limit": limit, "passed": share <= limit, "drops": result["drops"][net]})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--level", choices=["tile", "both"], default="both")
    parser.add_argument("--tile-build", default="build/tile")
    parser.add_argument("--top-build", default="build/top")
    parser.add_argument("--tile-vcd", default="build/checks/scan/tile/shift.vcd")
    parser.add_argument("--block-vcd", default="build/checks/scan/block/shift.vcd")
    parser.add_argument("--tile-scope", default="scan_tb/dut", help="tile instance in the tile's scan testbench")
    parser.add_argument("--block-scope", default="scan_tb/dut", help="block instance in the block's scan testbench")
    parser.add_argument("--supply", type=float, default=0.63, help="slow-corner supply in V")
    parser.add_argument("--tile-limit", type=float, default=0.75, help="% of the supply")
    parser.add_argument("--block-limit", type=float, default=2.25, help="% of the supply")
    parser.add_argument("--sram-power", type=float, default=1.5e-3, help="W an SRAM")
    parser.add_argument("--dump-rate", action="store_true", help="keep the dump's own clock rate")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a level")
    parser.add_argument("--work", default="build/shift_ir")
    parser.add_argument("--summary", default="build/checks/shift_ir/summary.txt")
    args = parser.parse_args()

    started = time.time()
    notes = []
    try:
        if not shlex.split(args.timer):
            raise Failure("no timer command was given")
        if not os.environ.get("FLOW_HOME"):
            raise Failure("FLOW_HOME is not set, so the kit's views cannot be found")
        tile = tile_level(args)
        rows = judge("tile", tile, args.tile_limit, args.supply)
        notes.append(f"tile: the tile's own cells with the activity of its scan shift simulation over "
                     f"{tile['window']:.0f} ns, fed at its M6 supply pins")
        notes += [f"tile: {clock}" for clock in tile["clocks"]]
        if tile["stretch"] != 1:
            notes.append(f"tile: the dump's times were stretched by {tile['stretch']:.3f}, so its activity counts at the "
                         f"shift constraints' clock period")
        if args.level == "both":
            block = block_level(args, tile["total"])
            rows += judge("block", block, args.block_limit, args.supply)
            notes.append(f"block: spine cells {1000 * block['spine']:.2f} mW with the activity of the block's scan shift "
                         f"simulation over {block['window']:.0f} ns, fed at the bumps")
            notes += [f"block: {clock}" for clock in block["clocks"]]
            notes.append(f"block: each of the {TILE_COUNT} tiles draws the tile's own shift power of "
                         f"{1000 * tile['total']:.2f} mW from the tile row above")
            notes.append(f"block: each of the {SRAM_COUNT} SRAMs draws the specification's {1000 * args.sram_power:.2f} mW, "
                         f"which is conservative, because the SRAMs do not switch in shift")
    except (Failure, OSError, ValueError) as error:
        print(f"shift_ir: FAIL: {error}", flush=True)
        sys.exit(1)

    # Tabulate and judge
    lines = [f"{'level':6} {'rail':4} {'power mW':>9} {'drop mV':>8} {'drop %':>7} {'limit %':>8}  result"]
    for row in rows:
        lines.append(f"{row['level']:6} {row['net']:4} {1000 * row['power']:9.2f} {1000 * row['volts']:8.2f} "
                     f"{row['share']:7.3f} {row['limit']:8.2f}  {'pass' if row['passed'] else 'FAIL'}")
    failed = sum(not row["passed"] for row in rows)
    lines.append(f"{len(rows) - failed} passed, {failed} failed")
    for row in rows:
        places = sorted(row["drops"].items(), key=lambda item: -item[1][0])
        notes.append(f"{row['level']}: worst {row['net']} drop " + ", ".join(
            f"{1000 * volts:.2f} mV at {KINDS[kind]} ({where})" for kind, (volts, where) in places))
    os.makedirs(os.path.dirname(args.summary) or ".", exist_ok=True)
    with open(args.summary, "w") as handle:
        handle.write(f"Shift-mode static drop at the slow corner, {args.supply} V, {time.strftime('%Y-%m-%d %H:%M')}\n")
        handle.write("\n".join(lines + [""] + notes) + "\n")
    for line in lines + notes:
        print(f"shift_ir: {line}", flush=True)
    print(f"shift_ir: took {time.time() - started:.0f} s, summary in {args.summary}", flush=True)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "rewrite":
        sys.exit(rewrite_command(sys.argv[2:]))
    main()
