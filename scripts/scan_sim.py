#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TILE_MODULE = "iq_tile"
TOP_MODULE = "baroque_iq"
SRAM_MODEL = "models/fakeregfile_64x64.v"
MUX_ROOT = re.compile(r"u_clock_mux_(pair(\d)|spine|apb)\.u_cell$")
SPINE_PHASE = 4


class Failure(Exception):
    pass


def first_existing(paths):
    for path in paths:
        if os.path.exists(path):
            return path
    return None


def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
    for prefix, kind in (("SDFH", "flop"), ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"),
                         ("CKINV", "inverter"), ("ICG", "gate")):
        if base.startswith(prefix):
            return kind
    return "other"


class Design:
    """A netlist with its hierarchy below the top, and the drivers of every net bit"""

    def __init__(self, modules, top, pins):
        self.modules = modules
        self.top = top
        self.pins = pins
        self.drivers = {}
        self.instance_index = {}
        for name, module in modules.items():
            drivers = {}
            index = {}
            for cell, instance, connections in module.instances:
                index[instance] = (cell, connections)
                directions = self.directions(cell)
                for pin, bits in connections.items():
                    if directions.get(pin) != "output":
                        continue
                    if cell in modules:
                        port_bits = modules[cell].bits(pin)
                        if len(port_bits) != len(bits):
                            raise Failure(f"{name}/{instance}: pin {pin} has {len(bits)} bits, the port has {len(port_bits)}")
                    for position, bit in enumerate(bits):
                        if bit[0] == "'":
                            continue
                        if bit in drivers:
                            raise Failure(f"{name}: net {format_bit(bit)} has two drivers")
                        drivers[bit] = (instance, pin, position)
            self.drivers[name] = drivers
            self.instance_index[name] = index

    def directions(self, cell):
        if cell in self.modules:
            return self.modules[cell].directions
        if cell in self.pins:
            return self.pins[cell]
        base = netlist.flavour_base(cell)
        if base in self.pins:
            return self.pins[base]
        raise Failure(f"no model gives the pins of {cell}")

    def module_at(self, path):
        module = self.top
        for instance in path:
            module = self.instance_index[module][instance][0]
        return module

    def step_back(self, path, bit):
        """The driver of a net bit: ('port', path, name, index), ('cell', path, instance, cell), or ('const', value)"""
        while True:
            if bit[0] == "'":
                return ("const", bit[1])
            module_name = self.module_at(path)
            module = self.modules[module_name]
            driver = self.drivers[module_name].get(bit)
            if driver is None:
                if module.directions.get(bit[0]) == "input":
                    if not path:
                        return ("port", path, bit[0], bit[1])
                    parent = path[:-1]
                    cell, connections = self.instance_index[self.module_at(parent)][path[-1]]
                    port_bits = module.bits(bit[0])
                    outer = connections.get(bit[0])
                    if not outer:
                        return ("const", "open")
                    bit = outer[port_bits.index(bit)]
                    path = parent
                    continue
                return ("const", "undriven " + format_bit(bit))
            instance, pin, position = driver
            cell, connections = self.instance_index[module_name][instance]
            if cell in self.modules:
                path = path + (instance,)
                bit = self.modules[cell].bits(pin)[position]
                continue
            return ("cell", path, instance, cell)

    def connection(self, path, instance, pin):
        cell, connections = self.instance_index[self.module_at(path)][instance]
        bits = connections.get(pin)
        if not bits or len(bits) != 1:
            raise Failure(f"{'/'.join(path + (instance,))} ({cell}) has no single net on {pin}")
        return bits[0]


def format_bit(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def clock_root(design, path, bit, cache):
    """Name of the cell or port at the head of a clock net, through buffers, inverters and clock gates"""
    key = (path, bit)
    if key in cache:
        return cache[key]
    seen = []
    while True:
        if (path, bit) in cache:
            root = cache[(path, bit)]
            break
        seen.append((path, bit))
        driver = design.step_back(path, bit)
        if driver[0] == "port":
            root = driver[2]
            break
        if driver[0] == "const":
            root = "constant " + driver[1]
            break
        _, path, instance, cell = driver
        kind = cell_kind(cell)
        if kind in ("buffer", "inverter"):
            bit = design.connection(path, instance, "A")
        elif kind == "gate":
            bit = design.connection(path, instance, "CLK")
        else:
            root = "/".join(path + (instance,))
            break
    for step in seen:
        cache[step] = root
    return root


def trace_chains(design):
    """Follow each scan_out bit back to its scan_in bit and return the chains"""
    top = design.modules[design.top]
    if "scan_out" not in top.directions or "scan_in" not in top.directions:
        raise Failure(f"{design.top} has no scan_in and scan_out ports")
    chains = []
    clock_cache = {}
    for out_bit in top.bits("scan_out"):
        index = out_bit[1] if out_bit[1] is not None else 0
        path, bit = (), out_bit
        flops = []
        inverters = 0
        roots = set()
        tiles = set()
        problem = None
        while True:
            driver = design.step_back(path, bit)
            if driver[0] == "port":
                if driver[2] != "scan_in" or (driver[3] if driver[3] is not None else 0) != index:
                    problem = f"ends at port {format_bit((driver[2], driver[3]))}"
                break
            if driver[0] == "const":
                problem = f"ends at {driver[1]} after {len(flops)} flops"
                break
            _, path, instance, cell = driver
            kind = cell_kind(cell)
            if path:
                tiles.add(path[0])
            if kind == "flop":
                flops.append("/".join(path + (instance,)))
                roots.add(clock_root(design, path, design.connection(path, instance, "CLK"), clock_cache))
                bit = design.connection(path, instance, "SI")
            elif kind in ("buffer", "inverter"):
                inverters += kind == "inverter"
                bit = design.connection(path, instance, "A")
            else:
                problem = f"passes through {cell} {'/'.join(path + (instance,))}"
                break
            if len(flops) > 100000:
                problem = "does not end"
                break
        if not problem and len(roots) != 1:
            problem = f"holds flops of {len(roots)} clock roots: {', '.join(sorted(roots))}"
        if not problem and not flops:
            problem = "holds no flop"
        phase = 0
        root = next(iter(roots)) if len(roots) == 1 else ""
        match = MUX_ROOT.search(root)
        if match:
            phase = int(match.group(2)) if match.group(2) is not None else SPINE_PHASE
        elif design.top == TOP_MODULE and not problem:
            problem = f"is clocked from {root}, not from a clock multiplexer"
        chains.append({
            "index": index,
            "length": len(flops),
            "invert": (len(flops) + inverters) % 2,
            "inverters": inverters,
            "phase": phase,
            "root": root,
            "tiles": sorted(tiles),
            "first": flops[-1] if flops else "",
            "last": flops[0] if flops else "",
            "problem": problem,
            "flops": set(flops),
        })
    chains.sort(key=lambda chain: chain["index"])
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        raise Failure("the scan_out bits are not numbered from 0 up")
    return chains


def scan_flops(design, path=()):
    """Every scan flop below the top, by hierarchical name"""
    found = set()
    for cell, instance, _ in design.modules[design.module_at(path)].instances:
        if cell in design.modules:
            found |= scan_flops(design, path + (instance,))
        elif cell_kind(cell) == "flop":
            found.add("/".join(path + (instance,)))
    return found


def cells_used(modules):
    return {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}


TESTBENCH = """\
// Scan shift testbench, generated by scripts/scan_sim.py from {netlist}
`timescale 1ns/1ps

module scan_tb;

    localparam int CHAINS = {chains};
    localparam int PHASES = {phases};
    localparam int STEPS = {steps};
    localparam int VCD_STEPS = {vcd_steps};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit INVERT [CHAINS] = '{{{inverts}}};
    localparam int PHASE [CHAINS] = '{{{chain_phases}}};

{declarations}

    int errors [CHAINS];
    int checked [CHAINS];
    int unknown_unload;
    int unload_bits;
    int failed;

    {top} dut (
{connections}
    );

    // Hash a pattern bit from chain, shift step and pass
    function automatic bit pattern(int chain, int step, int pass_number);
        bit [31:0] value;
        value = step * 32'h9E3779B1 ^ chain * 32'h85EBCA77 ^ (pass_number + 1) * 32'hC2B2AE3D;
        value = value ^ (value >> 15);
        value = value * 32'h2C1B3C6D;
        value = value ^ (value >> 12);
        return value[7];
    endfunction

    // Shift every chain once, one phase at a time
    // Each output is also checked at the other phases, so that a chain that the phase generator
    // clocks in a later phase than its own fails too.
    task automatic shift_step(int step, int pass_number);
        for (int phase = 0; phase < PHASES; phase++) begin
            #0.5;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (PHASE[chain] != phase) begin
                    int shifted;
                    bit expected;
                    shifted = step + (phase > PHASE[chain]) - LENGTH[chain];
                    if (shifted < 0) continue;
                    expected = pattern(chain, shifted, pass_number) ^ INVERT[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 3)
                            $display("scan: chain %0d pass %0d step %0d: scan_out %b at phase %0d, expected %b", chain,
                                     pass_number + 1, step, scan_out[chain], phase, expected);
                        errors[chain]++;
                    end
                    continue;
                end
                if (step >= LENGTH[chain]) begin
                    bit expected;
                    expected = pattern(chain, step - LENGTH[chain], pass_number) ^ INVERT[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 3)
                            $display("scan: chain %0d pass %0d step %0d: scan_out %b, expected %b", chain, pass_number + 1, step,
                                     scan_out[chain], expected);
                        errors[chain]++;
                    end
                end else if (pass_number > 0) begin
                    unload_bits++;
                    if ($isunknown(scan_out[chain])) unknown_unload++;
                end
                scan_in[chain] = pattern(chain, step, pass_number);
            end
            #0.5 {shift_clock} = 1'b1;
            #1.0 {shift_clock} = 1'b0;
        end
    endtask

    task automatic shift_pass(int pass_number);
        $display("scan: shift %0d, %0d steps of %0d scan clock pulses", pass_number + 1, STEPS, PHASES);
        scan_en = 1'b1;
        for (int step = 0; step < STEPS; step++) begin
            if (pass_number == 1 && step == 0) begin
                $dumpfile("{vcd}");
{dump_scopes}
                $display("scan: recording shift activity for %0d steps into {vcd}", VCD_STEPS);
            end
            if (pass_number == 1 && step == VCD_STEPS) begin
                $dumpoff;
                $dumpflush;
            end
            shift_step(step, pass_number);
            if (step % 100 == 99) $display("scan: shift %0d step %0d of %0d", pass_number + 1, step + 1, STEPS);
        end
        #1.0 scan_en = 1'b0;
    endtask

    initial begin
        $dumpoff;
{idle}
        #5;

        // Load phase 0 into the ring
{ring_load}

        // Shift, capture and shift again
        shift_pass(0);
        $display("scan: capture, one clk pulse with scan_en low");
        #1.0 clk = 1'b1;
        #1.0 clk = 1'b0;
        #1.0;
        shift_pass(1);
        $dumpoff;

        // Report each chain
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] != 0 || checked[chain] == 0) failed++;
            $display("scan: chain %0d length %0d inversion %0d phase %0d: %s, %0d bits checked, %0d wrong", chain,
                     LENGTH[chain], INVERT[chain], PHASE[chain], (errors[chain] == 0 && checked[chain] != 0) ? "pass" : "FAIL",
                     checked[chain], errors[chain]);
        end
        $display("scan: unload after capture held %0d unknown bits of %0d", unknown_unload, unload_bits);
        $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
        if (failed != 0) $error("scan: %0d chains failed", failed);
        $finish;
    end

endmodule
"""


def write_testbench(path, design, chains, args, vcd, tiles, source):
    top = design.modules[design.top]
    tile_level = design.top == TILE_MODULE
    declarations = []
    connections = []
    idle = []
    fixed = {"rst_n": "1'b1", "presetn": "1'b1", "test_mode": "1'b1"}
    for port in top.ports:
        span = top.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if top.directions[port] == "input":
            declarations.append(f"    logic {width}{port};")
            idle.append(f"        {port} = {fixed.get(port, chr(39) + '0')};")
        else:
            declarations.append(f"    wire {width}{port};")
        connections.append(f"        .{port}({port})")
    for name in ("clk", "scan_en", "scan_in", "scan_out") + (() if tile_level else ("scan_clk", "test_mode")):
        if name not in top.directions:
            raise Failure(f"{design.top} has no port {name}")
    if tile_level:
        ring_load = "        // The tile has no ring: its clk takes the shift clock directly"
        shift_clock = "clk"
        phases = 1
    else:
        ring_load = ("        #1.0 scan_clk = 1'b1;\n"
                     "        #1.0 scan_clk = 1'b0;")
        shift_clock = "scan_clk"
        phases = 5
    dump_scopes = [f"                $dumpvars(1, scan_tb.dut);"]
    for tile in tiles:
        dump_scopes.append(f"                $dumpvars(1, scan_tb.dut.{tile});")
    steps = max(chain["length"] for chain in chains) + args.margin
    text = TESTBENCH.format(
        chains=len(chains), phases=phases, steps=steps, vcd_steps=min(args.vcd_steps, steps),
        lengths=", ".join(str(chain["length"]) for chain in chains),
        inverts=", ".join(str(chain["invert"]) for chain in chains),
        chain_phases=", ".join(str(chain["phase"]) for chain in chains),
        declarations="\n".join(declarations), top=design.top, connections=",\n".join(connections),
        shift_clock=shift_clock, vcd=vcd, dump_scopes="\n".join(dump_scopes), idle="\n".join(idle),
        ring_load=ring_load, netlist=source)
    with open(path, "w") as handle:
        handle.write(text)
    return steps


def run(args):
    started = time.time()
    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)

    # Pick the netlists
    if args.level == "tile":
        netlist_path = args.netlist or first_existing([f"{args.tile_build}/final.v", f"{args.tile_build}/place.v",
                                                       f"{args.tile_build}/global_place.v"])
        paths = [netlist_path]
        top_name = TILE_MODULE
    else:
        netlist_path = args.netlist or first_existing([f"{args.top_build}/final.v", f"{args.top_build}/place.v"])
        tile_path = args.tile_netlist or first_existing([f"{args.tile_build}/final.v", f"{args.tile_build}/place.v",
                                                         f"{args.tile_build}/global_place.v"])
        if tile_path is None:
            raise Failure(f"no tile netlist in {args.tile_build}")
        paths = [netlist_path, tile_path]
        top_name = TOP_MODULE
    if netlist_path is None:
        raise Failure(f"no {args.level} netlist with scan chains")

    # Copy them, so that a flow that rewrites one meanwhile cannot mix two versions
    copies = []
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"cannot read {path}")
        print(f"scan: reading {path} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))})",
              flush=True)
        copy = os.path.join(out_dir, f"{len(copies)}_{os.path.basename(path)}")
        before = os.stat(path)
        shutil.copyfile(path, copy)
        if (before.st_mtime, before.st_size) != (os.stat(path).st_mtime, os.stat(path).st_size):
            raise Failure(f"{path} changed while it was copied")
        copies.append(copy)
    paths = copies

    # Read the netlists and the cell models
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set, so the kit's cell models cannot be found")
    models = netlist.kit_models(flow_home)
    pins = netlist.cell_pins(models + [SRAM_MODEL])
    try:
        modules = netlist.read_netlists(paths)
    except netlist.NetlistError as error:
        raise Failure(str(error))
    if top_name not in modules:
        raise Failure(f"the netlists hold no module {top_name}")
    design = Design(modules, top_name, pins)

    # Trace the chains
    chains = trace_chains(design)
    on_chains = set()
    problems = 0
    for chain in chains:
        if chain["problem"]:
            problems += 1
            print(f"scan: chain {chain['index']} {chain['problem']}", flush=True)
        overlap = on_chains & chain["flops"]
        if overlap:
            problems += 1
            print(f"scan: chain {chain['index']} shares {len(overlap)} flops with another chain", flush=True)
        on_chains |= chain["flops"]
    all_flops = scan_flops(design)
    print(f"scan: {len(chains)} chains hold {len(on_chains)} of {len(all_flops)} scan flops", flush=True)
    if on_chains != all_flops:
        problems += 1
        missing = sorted(all_flops - on_chains)
        print(f"scan: {len(missing)} scan flops are on no chain, for example {', '.join(missing[:3])}", flush=True)
    for chain in chains:
        where = f", tiles {' '.join(chain['tiles'])}" if chain["tiles"] else ""
        print(f"scan: chain {chain['index']}: {chain['length']} flops, {chain['inverters']} inverters, "
              f"inversion {chain['invert']}, phase {chain['phase']} ({chain['root']}){where}", flush=True)
    if problems:
        raise Failure(f"{problems} problems in the chains of {netlist_path}, so nothing was simulated")

    # Write the testbench and file lists
    tiles = [instance for cell, instance, _ in modules[top_name].instances if cell == TILE_MODULE]
    vcd = os.path.join(out_dir, "shift.vcd")
    testbench = os.path.join(out_dir, "scan_tb.sv")
    steps = write_testbench(testbench, design, chains, args, vcd, tiles, netlist_path)
    wrappers = os.path.join(out_dir, "flavours.v")
    netlist.write_flavour_wrappers(wrappers, {cell for cell in cells_used(modules) if netlist.flavour_base(cell)}, pins)
    sources = os.path.join(out_dir, "sources.f")
    with open(sources, "w") as handle:
        handle.write("\n".join([testbench] + [os.path.abspath(path) for path in paths] + [wrappers]) + "\n")
    libraries = os.path.join(out_dir, "libraries.f")
    with open(libraries, "w") as handle:
        handle.write("\n".join(models + [os.path.abspath(SRAM_MODEL)]) + "\n")
    print(f"scan: testbench {testbench}, {steps} shift steps a pass", flush=True)

    # Simulate
    log_path = os.path.join(out_dir, "simulation.log")
    command = args.simulate.split() + [out_dir, "scan_tb", sources, libraries]
    print(f"scan: running {' '.join(command)}", flush=True)
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(max(1, started + args.timeout - time.time()), process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("scan:") or "rror" in line:
                print(line.rstrip("\n"), flush=True)
        status = process.wait()
        watchdog.cancel()
        if status < 0:
            raise Failure(f"the simulation was stopped after {args.timeout} s or by signal {-status}")

    # Judge the run
    results = {}
    for line in lines:
        match = re.match(r"scan: chain (\d+) length (\d+) inversion (\d) phase (\d): (pass|FAIL)", line)
        if match:
            results[int(match.group(1))] = match.group(5) == "pass"
    summary = [line for line in lines if re.match(r"scan: \d+ passed, \d+ failed$", line)]
    failed = [index for index, passed in results.items() if not passed]
    if failed:
        raise Failure(f"chains {' '.join(map(str, failed))} failed; see {log_path}")
    if status != 0:
        raise Failure(f"the simulator exited with {status}; see {log_path}")
    if not summary or len(results) != len(chains):
        raise Failure(f"the simulation reported {len(results)} of {len(chains)} chains; see {log_path}")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        raise Failure(f"no shift activity was recorded in {vcd}")
    print(f"scan: {args.level}: {len(chains)} chains passed in {time.time() - started:.0f} s, "
          f"shift activity in {vcd} ({os.path.getsize(vcd) / 1e6:.0f} MB)", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tile", "block"])
    parser.add_argument("--simulate", required=True, help="simulator hook: OUT_DIR TOP SOURCES LIBRARIES")
    parser.add_argument("--netlist", help="netlist of the level, by default the latest one with chains")
    parser.add_argument("--tile-netlist", help="tile netlist for the block, by default the latest one")
    parser.add_argument("--tile-build", default="build/tile")
    parser.add_argument("--top-build", default="build/top")
    parser.add_argument("--out", help="work folder, by default build/checks/scan/LEVEL")
    parser.add_argument("--margin", type=int, default=32, help="shift steps beyond the longest chain")
    parser.add_argument("--vcd-steps", type=int, default=100, help="shift steps recorded in the second pass")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    args = parser.parse_args()
    args.out = args.out or f"build/checks/scan/{args.level}"
    try:
        run(args)
    except Failure as error:
        print(f"scan: FAIL: {error}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
