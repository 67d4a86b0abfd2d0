#!/usr/bin/env python3
"""Own checks on good and bad inputs"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

STEP = 10.8
BUFFER = re.compile(r"^(BUF|HB)")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


class BuildError(Exception):
    pass


class Case:
    def __init__(self, name, script, kind, action, command, expect=None, build=None, timeout=300):
        self.name = name
        self.script = script
        self.kind = kind
        self.action = action
        self.command = command
        self.expect = expect
        self.build = build
        self.timeout = timeout


# Inputs

def snapshot(source, target):
    """Copy one input, keeping its time, and refuse a file that changed meanwhile"""
    if not os.path.isfile(source):
        return None
    os.makedirs(os.path.dirname(target), exist_ok=True)
    before = os.stat(source)
    shutil.copy2(source, target)
    after = os.stat(source)
    if (before.st_mtime, before.st_size) != (after.st_mtime, after.st_size):
        raise BuildError(f"{source} changed while it was copied")
    return target


def need(path):
    if path is None:
        raise BuildError("an input is missing; see the copy step")
    if not os.path.isfile(path):
        raise BuildError(f"input {path} is missing")
    return path


def read(path):
    with open(need(path)) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def replace_once(text, pattern, replacement, what, flags=re.M):
    result, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise BuildError(f"{what} not found")
    return result


# DEF edits

def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise BuildError(f"no {name} section")
    return match


def widen_die(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise BuildError("no DIEAREA")
    x1, y1, x2, y2 = map(int, match.groups())
    wider = f"DIEAREA ( {x1} {y1} ) ( {x2 + round(STEP * units)} {y2} ) ;"
    return text[:match.start()] + wider + text[match.end():]


def join_chains(text):
    """Feed chain 1 from the end of chain 0, and strap scan_out[0] to scan_in[0]"""
    section = def_section(text, "NETS")
    entries = re.split(r"(?<=;)\n", section.group(1))

    # Find the nets around the join
    def entry_with(connection):
        found = [index for index, entry in enumerate(entries) if connection in entry.split(" + ")[0]]
        if len(found) != 1:
            raise BuildError(f"{len(found)} nets hold {connection}")
        return found[0]

    input_0 = entry_with("( PIN scan_in[0] )")
    input_1 = entry_with("( PIN scan_in[1] )")
    heads = re.findall(r"\( (\S+) SI \)", entries[input_1])
    if len(heads) != 1:
        raise BuildError("scan_in[1] does not feed exactly one SI pin directly")
    output_0 = entry_with("( PIN scan_out[0] )")
    buffers = re.findall(r"\( (scan_out_buffer_0) Y \)", entries[output_0])
    if not buffers:
        raise BuildError("scan_out[0] has no output buffer")
    tail_0 = entry_with("( scan_out_buffer_0 A )")

    # Move the chain 1 head onto the tail net and the output buffer onto scan_in[0]
    head = f" ( {heads[0]} SI )"
    buffer = " ( scan_out_buffer_0 A )"
    entries[input_1] = entries[input_1].replace(head, "", 1)
    entries[tail_0] = entries[tail_0].replace(buffer, head, 1)
    entries[input_0] = re.sub(r"^(\s*- \S+)", lambda match: match.group(1) + buffer, entries[input_0], count=1)
    return text[:section.start(1)] + "\n".join(entries) + text[section.end(1):]


def untie_spare(text):
    """Move input A of the first NAND2 of the centre spare group from its tie net onto scan_en"""
    section = def_section(text, "NETS")
    body = section.group(1)
    pin = " ( spare_c01r1_nand2x1_0 A )"
    if body.count(pin) != 1:
        raise BuildError(f"{pin.strip()} is not on exactly one net")
    body = body.replace(pin, "")
    body = replace_once(body, r"^(\s*- scan_en \( PIN scan_en \))", r"\1" + pin, "the scan_en net")
    return text[:section.start(1)] + body + text[section.end(1):]


def flip_tile(text, tile):
    match = re.search(rf"^(\s*- {tile} \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+) ;", text, re.M)
    if not match:
        raise BuildError(f"no placed {tile}")
    turned = {"N": "FS", "FS": "N"}.get(match.group(2))
    if turned is None:
        raise BuildError(f"{tile} has orientation {match.group(2)}")
    return text[:match.start(2)] + turned + text[match.end(2):]


def rename_to_slvt(text):
    """Give every second standard cell the SLVT flavour"""
    section = def_section(text, "COMPONENTS")
    lines = section.group(1).split("\n")
    count = 0
    for index, line in enumerate(lines):
        match = re.match(r"^(\s*- \S+ \w+_ASAP7_75t_)(R|L)\b", line)
        if match and not re.search(r" (TAPCELL|FILLER|DECAP)", line):
            count += 1
            if count % 2 == 0:
                lines[index] = match.group(1) + "SL" + line[match.end():]
    if count < 100:
        raise BuildError(f"only {count} LVT and RVT cells found")
    return text[:section.start(1)] + "\n".join(lines) + text[section.end(1):]


# Spare list edits

def drop_used_gate(text):
    """Leave the last spare gate out of an ECO's list of used spares"""
    lines = [line for line in text.splitlines() if line.strip()]
    gates = [index for index, line in enumerate(lines) if len(line.split()) == 5 and not line.split()[2].startswith("SDF")]
    if len(lines) < 2 or not gates:
        raise BuildError("the list of used spares holds fewer than two cells or no gate")
    print(f"   left out: {lines[gates[-1]]}", flush=True)
    del lines[gates[-1]]
    return "\n".join(lines) + "\n"


def list_free_spare(used_text, spares_text):
    """Add a spare gate of a group that the ECO did not touch to its list of used spares"""
    listed = [line.split() for line in used_text.splitlines() if line.strip()]
    groups = {re.match(r"spare_(c\d+r\d+)_", words[1]).group(1) for words in listed if re.match(r"spare_c\d+r\d+_", words[1])}
    for line in spares_text.splitlines():
        words = line.split()
        match = re.match(r"spare_(c\d+r\d+)_", words[0]) if words else None
        if match and match.group(1) not in groups and not words[1].startswith(("TIE", "SDF")):
            print(f"   added: {words[0]} {words[1]}", flush=True)
            return used_text.rstrip("\n") + f"\nunused_gate {words[0]} {words[1]} 0.00 0.00\n"
    raise BuildError("no spare gate outside the used groups")


# Netlist edits

def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        found[name] = {"cell": match.group(1), "start": match.start(3), "end": match.end(3), "pins": pins}
    if not found:
        raise BuildError("no cell instances parsed")
    return found


def chain_head(cells, loads, port):
    """The scan flop that a scan_in bit reaches through buffers"""
    nets = [port]
    heads = []
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if pin == "SI":
                heads.append(name)
            elif pin == "A" and BUFFER.match(cell["cell"]) and "Y" in cell["pins"]:
                nets.append(cell["pins"]["Y"])
    if len(heads) != 1:
        raise BuildError(f"{port} reaches {len(heads)} SI pins")
    return heads[0]


def scan_heads(text):
    cells = instances(text)
    loads = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            loads.setdefault(net, []).append((name, pin))
    return cells, [chain_head(cells, loads, f"scan_in[{index}]") for index in range(2)]


def set_pins(text, cells, changes):
    """Reconnect (instance, pin, net) triples, last in the file first"""
    for name, pin, net in sorted(changes, key=lambda change: -cells[change[0]]["start"]):
        cell = cells[name]
        body = text[cell["start"]:cell["end"]]
        body = replace_once(body, rf"\.{pin}\([^()]*\)", f".{pin}({net})", f"pin {pin} of {name}", flags=0)
        text = text[:cell["start"]] + body + text[cell["end"]:]
    return text


def tie_first_si(text):
    cells, heads = scan_heads(text)
    return set_pins(text, cells, [(heads[0], "SI", "1'b0")])


def swap_first_si(text):
    cells, heads = scan_heads(text)
    first, second = (cells[head]["pins"]["SI"] for head in heads)
    return set_pins(text, cells, [(heads[0], "SI", second), (heads[1], "SI", first)])


def tie_middle_se(text):
    cells = instances(text)
    flops = sorted(name for name, cell in cells.items() if "SE" in cell["pins"] and "SI" in cell["pins"])
    if not flops:
        raise BuildError("no scan flops")
    return set_pins(text, cells, [(flops[len(flops) // 2], "SE", "1'b0")])


def count_turns_in_hold(text):
    """Feed bit 0 of window 0's count with its own complement, so that it turns over where it should hold"""
    cells = instances(text)
    flops = [name for name in cells if "g_window[0].u_window.count_q[0]" in name]
    if len(flops) != 1:
        raise BuildError(f"{len(flops)} flops hold bit 0 of window 0's count")
    pins = cells[flops[0]]["pins"]
    if "QN" not in pins:
        raise BuildError(f"{flops[0]} has no QN pin")
    text = set_pins(text, cells, [(flops[0], "D", "count_turn_d")])
    text = replace_once(text, r"^ input rst;$", " input rst;\n wire count_turn_run;\n wire count_turn_d;", "input rst")
    added = (" INVx1_ASAP7_75t_R count_turn_reset (.A(rst),\n    .Y(count_turn_run));\n"
             f" AND2x2_ASAP7_75t_R count_turn_gate (.A(count_turn_run),\n    .B({pins['QN']}),\n    .Y(count_turn_d));\n")
    return replace_once(text, r"^endmodule", added + "endmodule", "endmodule")


def unknown_master(text):
    return replace_once(text, r"^ (BUFx\w*?)_ASAP7_75t_R ", r" \1_ASAP7_75t_X ", "a buffer instance")


def rename_clock_port(text):
    result, count = re.subn(r"\bclk\b", "core_clk", text)
    if count < 3:
        raise BuildError("no clk port")
    return result


def copy_tag_bit(text):
    """Drive the tile's iss_dst_tag[0] from the net of bit 1"""
    cells = instances(text)
    drivers = {cell["pins"].get("Y"): name for name, cell in cells.items()}
    first, second = drivers.get("iss_dst_tag[0]"), drivers.get("iss_dst_tag[1]")
    if first is None or second is None or "A" not in cells[first]["pins"] or "A" not in cells[second]["pins"]:
        raise BuildError("iss_dst_tag[0] and iss_dst_tag[1] are not both driven by one-input cells")
    return set_pins(text, cells, [(first, "A", cells[second]["pins"]["A"])])


def clock_pair0_late(text):
    """Feed the pair 0 clock multiplexer from scan phase 1 instead of phase 0"""
    cells = instances(text)
    names = [f"\\u_clock_mux_pair{index}.u_cell" for index in range(2)]
    if any(name not in cells or "B1" not in cells[name]["pins"] for name in names):
        raise BuildError("no clock multiplexers of pairs 0 and 1 with a B1 pin")
    return set_pins(text, cells, [(names[0], "B1", cells[names[1]]["pins"]["B1"])])


# SPEF edits

def cut_spef(text):
    """Drop the second half of the nets at a net boundary"""
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)]
    if len(starts) < 100:
        raise BuildError("too few nets in the parasitics")
    return text[:starts[len(starts) // 2]], len(starts) - len(starts) // 2


# Running

def run_case(case, args, log):
    print(f"\n== {case.name} ({case.kind} input of {case.script})", flush=True)
    print(f"   {case.action}", flush=True)
    started = time.time()
    try:
        if case.build:
            case.build()
        command = case.command()
    except (BuildError, OSError) as error:
        print(f"   could not build the input: {error}", flush=True)
        return {"case": case, "result": "NOT BUILT", "status": None, "seconds": time.time() - started, "line": str(error)}
    print(f"   $ {' '.join(command)}", flush=True)
    environment = dict(os.environ, THREADS=str(args.threads))
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
    timer = threading.Timer(case.timeout, process.kill)
    timer.start()
    lines = []
    for line in process.stdout:
        lines.append(line.rstrip("\n"))
        log.write(f"{case.name}: {line}")
        print(f"   | {line.rstrip()}", flush=True)
    status = process.wait()
    timed_out = not timer.is_alive() and status < 0
    timer.cancel()
    seconds = time.time() - started

    # Judge the exit and the message
    telling = None
    if case.expect:
        telling = next((line for line in lines if re.search(case.expect, line)), None)
    if timed_out or status < 0:
        result = "TIMED OUT" if timed_out else f"KILLED ({-status})"
    elif case.kind == "good":
        result = "pass" if status == 0 else "FAILED"
    elif status == 0:
        result = "NOT CAUGHT"
    elif telling is None:
        result = "NOT CAUGHT (exit without the expected message)"
    else:
        result = "caught"
    line = telling or (lines[-1] if lines else "")
    print(f"   -> {result}, exit {status}, {seconds:.0f} s: {line.strip()}", flush=True)
    return {"case": case, "result": result, "status": status, "seconds": seconds, "line": line.strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", default="tools/simulate.sh", help="simulator hook")
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-build", default="build/tile")
    parser.add_argument("--top-build", default="build/top")
    parser.add_argument("--eco-build", default="build/eco/top", help="the spare ECO's block folder")
    parser.add_argument("--eco", action="store_true", help="also run the cases of the spare ECO's target check")
    parser.add_argument("--synth-dir", default="build/synth")
    parser.add_argument("--out", default="build/selftest")
    parser.add_argument("--only", help="run only the cases whose names contain this text")
    args = parser.parse_args()
    if not os.environ.get("FLOW_HOME"):
        print("selftest: FAIL: FLOW_HOME is not set", flush=True)
        return 2
    started = time.time()
    out = args.out
    inputs = os.path.join(out, "inputs")
    cases_dir = os.path.join(out, "cases")
    shutil.rmtree(cases_dir, ignore_errors=True)
    os.makedirs(cases_dir)

    # Copy the inputs once, so that a flow running meanwhile cannot change them under the cases
    print(f"selftest: copying the inputs into {inputs}", flush=True)
    sources = {
        "tile_def": (f"{args.tile_build}/global_place.def", "tile/global_place.def"),
        "tile_spares": (f"{args.tile_build}/global_place.spares", "tile/global_place.spares"),
        "tile_netlist": (f"{args.tile_build}/final.v", "tile/final.v"),
        "tile_ss_spef": (f"{args.tile_build}/iq_tile_ss.spef", "tile/iq_tile_ss.spef"),
        "tile_ff_spef": (f"{args.tile_build}/iq_tile_ff.spef", "tile/iq_tile_ff.spef"),
        "top_def": (f"{args.top_build}/final.def", "top/final.def"),
        "top_spares": (f"{args.top_build}/final.spares", "top/final.spares"),
        "top_netlist": (f"{args.top_build}/final.v", "top/final.v"),
        "eco_def": (f"{args.eco_build}/final.def", "eco/final.def"),
        "eco_spares": (f"{args.eco_build}/final.spares", "eco/final.spares"),
        "eco_used": (f"{args.eco_build}/eco_spares.txt", "eco/eco_spares.txt"),
        "bumps_vdd": (f"{args.top_build}/bumps_VDD.csv", "top/bumps_VDD.csv"),
        "bumps_vss": (f"{args.top_build}/bumps_VSS.csv", "top/bumps_VSS.csv"),
        "synth_top": (f"{args.synth_dir}/baroque_iq/synth.v", "synth/baroque_iq.v"),
        "synth_tile": (f"{args.synth_dir}/iq_tile/synth.v", "synth/iq_tile.v"),
    }
    copies = {}
    for key, (source, target) in sources.items():
        if key.startswith("eco_") and not args.eco:
            copies[key] = None
            continue
        try:
            copies[key] = snapshot(source, os.path.join(inputs, target))
        except BuildError as error:
            print(f"selftest: {error}", flush=True)
            copies[key] = None
        if copies[key] is None:
            print(f"selftest: {source} is missing, so the cases that need it will fail", flush=True)
    tile_dir = os.path.join(inputs, "tile")

    def case_dir(name):
        return os.path.join(cases_dir, name)

    def edited(name, key, edit, file_name):
        path = os.path.join(case_dir(name), file_name)
        write(path, edit(read(copies[key])))
        return path

    def timing_folder(name, netlist_edit=None, spef=True):
        """A tile build folder with the snapshot's time stamps, so that the parasitics stay newer than the netlist"""
        folder = os.path.join(case_dir(name), "tile")
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "final.v")
        if netlist_edit:
            write(netlist, netlist_edit(read(copies["tile_netlist"])))
        else:
            shutil.copy2(need(copies["tile_netlist"]), netlist)
        stamp = os.stat(copies["tile_netlist"]).st_mtime
        os.utime(netlist, (stamp, stamp))
        if spef:
            os.symlink(os.path.abspath(need(copies["tile_ss_spef"])), os.path.join(folder, "iq_tile_ss.spef"))
        return folder

    def eco_targets(used):
        return ["python3", "scripts/check_targets.py", "top", need(copies["eco_def"]),
                "--spares", need(copies["eco_spares"]), "--used", used]

    def flat(name, level="tile", corners="SS", modes="func", extra=()):
        return ["python3", "scripts/flat_timing.py", "--timer", args.timer, "--level", level, "--corners", corners,
                "--modes", modes, "--threads", str(args.threads), "--jobs", "1",
                "--tile-netlist", os.path.join(case_dir(name), "tile", "final.v"),
                "--tile-build", os.path.join(case_dir(name), "tile"), "--out", case_dir(name), *extra]

    def scan(name, netlist):
        return ["python3", "scripts/scan_sim.py", "tile", "--simulate", args.simulate, "--netlist", netlist,
                "--out", case_dir(name), "--timeout", "240"]

    def scan_block(name, netlist):
        return ["python3", "scripts/scan_sim.py", "block", "--simulate", args.simulate, "--netlist", netlist,
                "--tile-netlist", need(copies["tile_netlist"]), "--vcd-steps", "1", "--out", case_dir(name), "--timeout", "1200"]

    def netlist_sim(name, tile_netlist, plusargs):
        return ["python3", "scripts/netlist_sim.py", "bench", "--simulate", args.simulate, "--netlist", need(copies["top_netlist"]),
                "--tile-netlist", tile_netlist, "--plusargs", plusargs, "--out", case_dir(name), "--timeout", "600"]

    def shift_ir(name, *extra):
        return ["python3", "scripts/shift_ir.py", "--timer", args.timer, "--threads", str(args.threads), "--level", "tile",
                "--tile-build", args.tile_build, "--work", case_dir(name),
                "--summary", os.path.join(case_dir(name), "summary.txt"), *extra]

    def reset(name, rtl_root=".", views="rtl,netlist", netlist=None):
        command = ["python3", "scripts/reset_sim.py", "--simulate", args.simulate, "--views", views, "--rtl-root", rtl_root,
                   "--out", case_dir(name), "--timeout", "240"]
        if "netlist" in views:
            command += ["--netlist", netlist or need(copies["synth_top"]), "--tile-netlist", need(copies["synth_tile"])]
        return command

    def rtl_without_reset(name, register):
        """Copy the RTL and drop one register's reset assignment from the tile"""
        root = os.path.join(case_dir(name), "root")
        shutil.copytree("rtl", os.path.join(root, "rtl"))
        path = os.path.join(root, "rtl", "tile", "iq_tile.v")
        text = read(path)
        line = f"            {register} <= 1'b0;\n"
        if text.count(line) != 1:
            raise BuildError(f"the reset of {register} was not found once in rtl/tile/iq_tile.v")
        write(path, text.replace(line, ""))
        return root

    def equiv(name, netlist):
        return ["tools/equiv.sh", "iq_tile", netlist, os.path.join(args.synth_dir, "iq_tile"), case_dir(name), "600", "clk"]

    absent = os.path.join(cases_dir, "absent")

    # Floorplan and scan targets
    cases = [
        Case("targets_tile_good", "check_targets.py", "good", "placed tile DEF as the flow wrote it",
             lambda: ["python3", "scripts/check_targets.py", "tile", need(copies["tile_def"])]),
        Case("targets_tile_missing", "check_targets.py", "bad", "a DEF path that does not exist",
             lambda: ["python3", "scripts/check_targets.py", "tile", absent + ".def"],
             r"could not finish: .*No such file"),
        Case("targets_tile_die", "check_targets.py", "bad", f"DIEAREA of the tile widened by {STEP} um on the east side",
             lambda: ["python3", "scripts/check_targets.py", "tile",
                      edited("targets_tile_die", "tile_def", widen_die, "tile.def"),
                      "--spares", need(copies["tile_spares"])],
             r"^FAIL die:"),
        Case("targets_tile_chain", "check_targets.py", "bad",
             "chain 1 fed from the end of chain 0 and scan_out[0] strapped to scan_in[0], as if one chain too few were stitched",
             lambda: ["python3", "scripts/check_targets.py", "tile",
                      edited("targets_tile_chain", "tile_def", join_chains, "tile.def"),
                      "--spares", need(copies["tile_spares"])],
             r"^FAIL chain length: longest ([6-9]\d\d|\d{4,}) flops"),
        Case("targets_tile_spare_tie", "check_targets.py", "bad",
             "input A of a spare NAND2 of the centre group moved from its tie net onto scan_en",
             lambda: ["python3", "scripts/check_targets.py", "tile",
                      edited("targets_tile_spare_tie", "tile_def", untie_spare, "tile.def"),
                      "--spares", need(copies["tile_spares"])],
             r"^FAIL spare ties:.*spare_c01r1_nand2x1_0/A is not on a tie cell"),
        Case("targets_top_good", "check_targets.py", "good", "routed block DEF",
             lambda: ["python3", "scripts/check_targets.py", "top", need(copies["top_def"])]),
        Case("targets_top_orient", "check_targets.py", "bad", "u_tile5 of the south row placed unflipped (FS turned to N)",
             lambda: ["python3", "scripts/check_targets.py", "top",
                      edited("targets_top_orient", "top_def", lambda text: flip_tile(text, "u_tile5"), "top.def"),
                      "--spares", need(copies["top_spares"])],
             r"^FAIL tile orientation:.*u_tile5"),
        Case("targets_eco_good", "check_targets.py", "good", "spare ECO's block DEF with its list of used spares",
             lambda: eco_targets(need(copies["eco_used"]))),
        Case("targets_eco_unlisted", "check_targets.py", "bad",
             "spare ECO's list of used spares with its last gate left out, so that a rewired spare is not listed",
             lambda: eco_targets(edited("targets_eco_unlisted", "eco_used", drop_used_gate, "eco_spares.txt")),
             r"^FAIL spare use: .*in use and not listed: spare_c\d+r\d+_"),
        Case("targets_eco_tied", "check_targets.py", "bad",
             "spare ECO's list of used spares with a gate added from a group that the ECO did not touch",
             lambda: eco_targets(write(os.path.join(case_dir("targets_eco_tied"), "eco_spares.txt"),
                                       list_free_spare(read(copies["eco_used"]), read(copies["eco_spares"])))),
             r"^FAIL spare use: .*spare_c\d+r\d+_\w+ \(unused_gate\) is listed and still tied"),
        Case("targets_eco_list_missing", "check_targets.py", "bad", "a list of used spares that does not exist",
             lambda: eco_targets(absent + ".txt"), r"could not finish: .*No such file"),

        # Threshold-voltage mix
        Case("vt_good", "vt_mix.py", "good", "placed tile DEF",
             lambda: ["python3", "scripts/vt_mix.py", need(copies["tile_def"])]),
        Case("vt_slvt", "vt_mix.py", "bad", "every second LVT or RVT cell of the tile DEF renamed to its SLVT flavour",
             lambda: ["python3", "scripts/vt_mix.py", edited("vt_slvt", "tile_def", rename_to_slvt, "tile.def")],
             r"^FAIL .*: SLVT (2[5-9]|[3-9]\d)\.\d% "),
        Case("vt_missing", "vt_mix.py", "bad", "a DEF path that does not exist",
             lambda: ["python3", "scripts/vt_mix.py", absent + ".def"], r"^FAIL .*cannot read"),

        # Scan shift simulation of the tile
        Case("scan_good", "scan_sim.py", "good", "routed tile netlist",
             lambda: scan("scan_good", need(copies["tile_netlist"]))),
        Case("scan_si_tied", "scan_sim.py", "bad", "SI of the first flop of chain 0 tied to 1'b0",
             lambda: scan("scan_si_tied", edited("scan_si_tied", "tile_netlist", tie_first_si, "tile.v")),
             r"chain 0 ends at 0 after \d+ flops"),
        Case("scan_si_swapped", "scan_sim.py", "bad", "SI nets of the first flops of chains 0 and 1 swapped",
             lambda: scan("scan_si_swapped", edited("scan_si_swapped", "tile_netlist", swap_first_si, "tile.v")),
             r"chain 0 ends at port scan_in\[1\]"),
        Case("scan_se_tied", "scan_sim.py", "bad",
             "SE of one scan flop (the middle one by name) tied to 1'b0, so it captures while the chain shifts",
             lambda: scan("scan_se_tied", edited("scan_se_tied", "tile_netlist", tie_middle_se, "tile.v")),
             r"FAIL: chains [\d ]+ failed"),
        Case("scan_phase_late", "scan_sim.py", "bad",
             "block netlist whose pair 0 clock multiplexer takes scan phase 1, so that its chains shift one phase late",
             lambda: scan_block("scan_phase_late", edited("scan_phase_late", "top_netlist", clock_pair0_late, "top.v")),
             r"scan_out \S+ at phase 1, expected", timeout=1500),

        # Four-state reset simulation
        Case("reset_good", "reset_sim.py", "good", "RTL and synthesized netlists", lambda: reset("reset_good")),
        Case("reset_issue_valid", "reset_sim.py", "bad", "RTL copy whose tile issue_valid_q lost its reset",
             lambda: reset("reset_issue_valid", rtl_without_reset("reset_issue_valid", "issue_valid_q"), "rtl"),
             r"iss_valid .*FAIL"),
        # The spine hides an X on these tile outputs, and bypass_valid_q feeds no output, so the testbench watches the
        # tile outputs and, in RTL, the tile's reset registers.
        Case("reset_wake_valid", "reset_sim.py", "bad", "RTL copy whose tile wake_valid_out_q lost its reset",
             lambda: reset("reset_wake_valid", rtl_without_reset("reset_wake_valid", "wake_valid_out_q"), "rtl"),
             r"tile wake_out_valid .*FAIL"),
        Case("reset_free_issue", "reset_sim.py", "bad", "RTL copy whose tile free_issue_q lost its reset",
             lambda: reset("reset_free_issue", rtl_without_reset("reset_free_issue", "free_issue_q"), "rtl"),
             r"tile free_valid .*FAIL"),
        Case("reset_bypass_valid", "reset_sim.py", "bad", "RTL copy whose tile bypass_valid_q lost its reset",
             lambda: reset("reset_bypass_valid", rtl_without_reset("reset_bypass_valid", "bypass_valid_q"), "rtl"),
             r"tile bypass_valid_q .*FAIL"),
        Case("reset_missing", "reset_sim.py", "bad", "netlist view with a block netlist path that does not exist",
             lambda: reset("reset_missing", views="netlist", netlist=absent + ".v"), r"FAIL: cannot read .*absent"),

        # Bench runs on the routed netlists
        Case("netlist_good", "netlist_sim.py", "good", "routed block and tile netlists, APB run",
             lambda: netlist_sim("netlist_good", need(copies["tile_netlist"]), "+test=apb")),
        Case("netlist_tag_bit", "netlist_sim.py", "bad", "tile netlist whose iss_dst_tag[0] is driven from the net of bit 1",
             lambda: netlist_sim("netlist_tag_bit", edited("netlist_tag_bit", "tile_netlist", copy_tag_bit, "tile.v"),
                                 "+test=workload"),
             r"FAIL \+test=workload: BENCH FAIL cycle \d+: op .* issued destination"),
        Case("netlist_unknown_test", "netlist_sim.py", "bad", "a run line that names no test of the bench",
             lambda: netlist_sim("netlist_unknown_test", need(copies["tile_netlist"]), "+test=no_such_test"),
             r"FAIL \+test=no_such_test: BENCH FAIL .*unknown (or repeated )?test"),
        Case("netlist_missing", "netlist_sim.py", "bad", "a tile netlist path that does not exist",
             lambda: netlist_sim("netlist_missing", absent + ".v", "+test=apb"), r"FAIL: cannot read .*absent"),

        # Flat timing
        Case("flat_good", "flat_timing.py", "good", "routed tile netlist and parasitics, SS and FF, every mode",
             lambda: flat("flat_good", corners="SS,FF", modes="func,shift,capture"),
             build=lambda: [timing_folder("flat_good"),
                            os.symlink(os.path.abspath(need(copies["tile_ff_spef"])),
                                       os.path.join(case_dir("flat_good"), "tile", "iq_tile_ff.spef"))]),
        Case("flat_tile_spef_missing", "flat_timing.py", "bad",
             "tile build folder with the netlist only (the script may fall back to sign-off's older parasitics)",
             lambda: flat("flat_tile_spef_missing"), r"FAIL: (no SS parasitics|.* is older than)",
             build=lambda: timing_folder("flat_tile_spef_missing", spef=False)),
        Case("flat_block_spef_missing", "flat_timing.py", "bad", "block parasitics named by a path that does not exist",
             lambda: flat("flat_block_spef_missing", level="block",
                          extra=("--top-netlist", need(copies["top_netlist"]), "--top-spef", absent + "_CORNER.spef")),
             r"FAIL: no SS parasitics of the block", build=lambda: timing_folder("flat_block_spef_missing")),
        Case("flat_unlinked", "flat_timing.py", "bad", "netlist copy with one buffer's master renamed to a flavour no library has",
             lambda: flat("flat_unlinked"), r"FAIL: func SS: (no setup slack|the timer did not finish).*(ERROR|Error)",
             build=lambda: timing_folder("flat_unlinked", unknown_master)),
        Case("flat_clock_port", "flat_timing.py", "bad", "netlist copy whose clk port is renamed core_clk, so the SDC finds no clock port",
             lambda: flat("flat_clock_port"), r"FAIL: .*clock clk has no source",
             build=lambda: timing_folder("flat_clock_port", rename_clock_port)),
        Case("flat_spef_cut", "flat_timing.py", "bad", "tile parasitics cut at a net boundary, the second half of the nets dropped",
             lambda: flat("flat_spef_cut"), r"FAIL .*\d+ nets without parasitics|FAIL: .*(ERROR|Error)",
             build=lambda: build_cut_spef("flat_spef_cut")),

        # Shift-mode drop of the tile
        Case("shift_ir_scope", "shift_ir.py", "bad", "tile dump read under the testbench's scope, one level above the tile",
             lambda: shift_ir("shift_ir_scope", "--tile-scope", "scan_tb"), r"FAIL: .*declares no signal in scope scan_tb"),
        Case("shift_ir_missing", "shift_ir.py", "bad", "a dump path that does not exist",
             lambda: shift_ir("shift_ir_missing", "--tile-vcd", absent + ".vcd"), r"FAIL: cannot read dump .*absent"),

        # Equivalence with the RTL
        # Where push and pop agree, the reference leaves the count's next value x behind its enable, so the
        # flipped bit must fail the proof rather than match that x.
        Case("equiv_good", "equiv.sh", "good", "routed tile netlist",
             lambda: equiv("equiv_good", need(copies["tile_netlist"])), timeout=900),
        Case("equiv_count_hold", "equiv.sh", "bad",
             "routed tile netlist whose bit 0 of window 0's count turns over where push and pop agree",
             lambda: equiv("equiv_count_hold", edited("equiv_count_hold", "tile_netlist", count_turns_in_hold, "tile.v")),
             r"FAILED \(exit 1\)", timeout=900),

        # Bump feed points
        Case("bumps_good", "bump_sources.py", "good", "routed block DEF and its bump lists",
             lambda: ["python3", "scripts/bump_sources.py", need(copies["top_def"]), os.path.dirname(need(copies["bumps_vdd"])),
                      os.path.join(case_dir("bumps_good"), "sources.toml")],
             build=lambda: need(copies["bumps_vss"])),
        Case("bumps_tile_def", "bump_sources.py", "bad", "the tile DEF, whose grid stops at M6",
             lambda: ["python3", "scripts/bump_sources.py", need(copies["tile_def"]), os.path.dirname(need(copies["bumps_vdd"])),
                      os.path.join(case_dir("bumps_tile_def"), "sources.toml")],
             r"VDD has no M9 stripes"),
        Case("bumps_nm", "bump_sources.py", "bad", "bump lists written in nm instead of um (positions and sizes times 1000)",
             lambda: ["python3", "scripts/bump_sources.py", need(copies["top_def"]), os.path.join(case_dir("bumps_nm"), "bumps"),
                      os.path.join(case_dir("bumps_nm"), "sources.toml")],
             r"no stripe lies under the bump", build=lambda: build_bumps_nm("bumps_nm")),
    ]

    def build_cut_spef(name):
        folder = timing_folder(name, spef=False)
        text, dropped = cut_spef(read(copies["tile_ss_spef"]))
        write(os.path.join(folder, "iq_tile_ss.spef"), text)
        print(f"   dropped {dropped} nets", flush=True)

    def build_bumps_nm(name):
        for key, net in (("bumps_vdd", "VDD"), ("bumps_vss", "VSS")):
            rows = []
            for row in read(copies[key]).splitlines():
                if row.strip():
                    values = [value.strip() for value in row.split(",")]
                    rows.append(", ".join([f"{float(value) * 1000:.0f}" for value in values[:3]] + values[3:]))
            write(os.path.join(case_dir(name), "bumps", f"bumps_{net}.csv"), "\n".join(rows) + "\n")

    # Leave out the spare ECO's cases unless its layout is built
    if not args.eco:
        eco_cases = [case for case in cases if case.name.startswith("targets_eco_")]
        cases = [case for case in cases if not case.name.startswith("targets_eco_")]
        print(f"selftest: {len(eco_cases)} cases of the spare ECO's target check left out, since make does not "
              "build that ECO at this commit (--eco runs them)", flush=True)

    # Run every case in turn
    chosen = [case for case in cases if not args.only or args.only in case.name]
    if len(chosen) != len(cases):
        print(f"selftest: {len(cases) - len(chosen)} cases left out by --only {args.only}", flush=True)
    results = []
    with open(os.path.join(out, "selftest.log"), "w") as log:
        for case in chosen:
            os.makedirs(case_dir(case.name), exist_ok=True)
            results.append(run_case(case, args, log))

    # Summarize
    print(f"\nselftest: {'case':26} {'kind':5} {'exit':>4} {'time':>5}  result", flush=True)
    for result in results:
        case = result["case"]
        status = "-" if result["status"] is None else str(result["status"])
        print(f"selftest: {case.name:26} {case.kind:5} {status:>4} {result['seconds']:4.0f}s  {result['result']}", flush=True)
    missed = [r for r in results if r["case"].kind == "bad" and r["result"] != "caught"]
    missed += [r for r in results if r["case"].kind == "good" and r["result"] == "NOT BUILT"]
    failed_good = [r for r in results if r["case"].kind == "good" and r["result"] not in ("pass", "NOT BUILT")]
    bad_count = sum(r["case"].kind == "bad" for r in results)
    print(f"selftest: {bad_count - sum(r['case'].kind == 'bad' for r in missed)} of {bad_count} bad inputs caught, "
          f"{sum(r['result'] == 'pass' for r in results)} good inputs passed, {len(failed_good)} failed, "
          f"in {time.time() - started:.0f} s", flush=True)
    for result in missed:
        print(f"selftest: FAIL {result['case'].name}: {result['result']}: {result['line']}", flush=True)
    for result in failed_good:
        print(f"selftest: good input of {result['case'].script} failed ({result['case'].name}): {result['line']}", flush=True)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
