#!/usr/bin/env python3
"""Spare-cell plan of the ERROR_STATUS overflow and the ID revision"""

import argparse
import json
import sys

import patch_netlist as netlists
from patch_netlist import Failure

# Registers and ports that the changed logic reads, by their RTL names
CORE_LEAVES = {
    "sync_reset": "u_reset_sync_core.u_sync.stage2_q",
    "delayed_reset": "core_reset_delayed_q",
    "load_error": "u_dispatch.load_error",
    "error_valid": "u_apb_regs.error_valid_q",
    "release_count_0": "u_apb_regs.release_count_q[0]",
    "release_count_1": "u_apb_regs.release_count_q[1]",
    "release_count_2": "u_apb_regs.release_count_q[2]",
    "release_count_3": "u_apb_regs.release_count_q[3]",
    "release_count_4": "u_apb_regs.release_count_q[4]",
    "request_seen": "u_apb_regs.u_request_sync.stage2_q",
    "ack": "u_apb_regs.ack_q",
    "fresh": "u_apb_regs.fresh_q",
    "select_0": "u_apb_regs.command_select_q[0]",
    "select_1": "u_apb_regs.command_select_q[1]",
    "select_2": "u_apb_regs.command_select_q[2]",
    "write": "u_apb_regs.command_write_q",
    "bit": "u_apb_regs.command_bit_q",
}

APB_LEAVES = {
    "apb_reset": "u_reset_sync_apb.u_sync.stage2_q",
    "waiting": "u_apb_regs.waiting_q",
    "pready": "u_apb_regs.pready_q",
    "psel": "port:apb_psel",
    "penable": "port:apb_penable",
    "pwrite": "port:apb_pwrite",
    **{f"paddr_{bit}": f"port:apb_paddr[{bit}]" for bit in range(12)},
}


# Functions of the existing nets that the new logic taps
def core_signals(value, mask):
    reset = value["sync_reset"] | value["delayed_reset"]
    settled = value["release_count_0"] & value["release_count_1"] & value["release_count_2"] \
        & value["release_count_3"] & value["release_count_4"]
    serve = ~reset & settled & value["request_seen"] & ~value["ack"] & mask
    select_error = value["select_0"] & value["select_1"] & ~value["select_2"] & mask
    clear = serve & ~value["fresh"] & value["write"] & select_error & value["bit"]
    return {
        "core_reset": reset,
        "clear_command": clear,
        "serve": serve,
        "not_fresh": ~value["fresh"] & mask,
        "not_select_error": ~select_error & mask,
        "not_load_error": ~value["load_error"] & mask,
        "not_error_valid": ~value["error_valid"] & mask,
    }


def apb_signals(value, mask):
    address_zero = mask
    for bit in range(12):
        address_zero &= ~value[f"paddr_{bit}"]
    id_read = ~value["apb_reset"] & ~value["waiting"] & value["psel"] & value["penable"] & ~value["pready"] \
        & ~value["pwrite"] & address_zero & mask
    return {"id_read": id_read}


# The cells of the change, in the order in which their spares are chosen
# The ID cells come first, since their paths start at APB inputs and hold the least slack in capture.
# An input is a tapped signal, another cell's output, or the net that a register pin held before the change.
# 'moves' takes a register pin off its old net onto the cell's output. A new register bears its RTL name.
PLAN = [
    {"cell": "id_bit_1_next", "kind": "OR3x1", "near": ["u_apb_regs.prdata_q[1]"],
     "inputs": {"A": ("old", "u_apb_regs.prdata_q[1]", "D"), "B": ("signal", "id_read")},
     "output": "Y", "moves": [("u_apb_regs.prdata_q[1]", "D")]},
    {"cell": "id_bit_0_low", "kind": "INVx1", "near": ["u_apb_regs.prdata_q[0]"],
     "inputs": {"A": ("old", "u_apb_regs.prdata_q[0]", "D")}, "output": "Y"},
    {"cell": "id_bit_0_next", "kind": "NOR2x1", "near": ["u_apb_regs.prdata_q[0]", "cell:id_bit_0_low"],
     "inputs": {"A": ("cell", "id_bit_0_low"), "B": ("signal", "id_read")},
     "output": "Y", "moves": [("u_apb_regs.prdata_q[0]", "D")]},
    {"cell": "u_apb_regs.overflow_q", "kind": "SDFHx1", "near": ["u_apb_regs.error_valid_q"],
     "inputs": {"D": ("cell", "overflow_next")}, "output": "QN"},
    {"cell": "no_second_error", "kind": "OR3x1", "near": ["u_apb_regs.error_valid_q", "u_dispatch.load_error"],
     "inputs": {"A": ("signal", "not_load_error"), "B": ("signal", "not_error_valid")}, "output": "Y"},
    {"cell": "overflow_low", "kind": "AO21x1", "near": ["cell:u_apb_regs.overflow_q", "cell:no_second_error"],
     "inputs": {"A1": ("cell", "u_apb_regs.overflow_q"), "A2": ("cell", "no_second_error"), "B": ("signal", "core_reset")},
     "output": "Y"},
    {"cell": "overflow_next", "kind": "NOR2x1", "near": ["cell:u_apb_regs.overflow_q", "cell:overflow_low"],
     "inputs": {"A": ("cell", "overflow_low"), "B": ("signal", "clear_command")}, "output": "Y"},
    {"cell": "overflow_selected", "kind": "NOR2x1", "near": ["u_apb_regs.ack_data_q[1]"],
     "inputs": {"A": ("signal", "not_select_error"), "B": ("cell", "u_apb_regs.overflow_q")}, "output": "Y"},
    {"cell": "ack_data_1_next", "kind": "AO32x1", "near": ["u_apb_regs.ack_data_q[1]"],
     "inputs": {"A1": ("signal", "serve"), "A2": ("signal", "not_fresh"), "A3": ("cell", "overflow_selected"),
                "B1": ("old", "u_apb_regs.ack_data_q[1]", "D"), "B2": ("old", "u_apb_regs.ack_data_q[1]", "D")},
     "output": "Y", "moves": [("u_apb_regs.ack_data_q[1]", "D")]},
]


def find_instance(netlist, rtl_name):
    """The register that synthesis made of an RTL register"""
    found = [name for name in netlist.cells if name == rtl_name or name.startswith(rtl_name + "$")]
    if len(found) != 1:
        raise Failure(f"{len(found)} instances stand for {rtl_name}: {found[:4]}")
    return found[0]


def truth_columns(count):
    """One column of a full truth table for each of count variables"""
    width = 1 << count
    columns = []
    for index in range(count):
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        pattern = 0
        for start in range(1 << index, width, period):
            pattern |= block << start
        columns.append(pattern)
    return columns, (1 << width) - 1


def find_signals(netlist, leaves, functions, depth):
    """Nets whose function over the leaves equals each signal, found over the whole truth table"""
    names = list(leaves)
    columns, mask = truth_columns(len(names))
    netlists.MASK = mask
    netlist.signatures = {}
    value = dict(zip(names, columns))
    leaf_nets = {}
    for name in names:
        source = leaves[name]
        if source.startswith("port:"):
            net = source[len("port:"):]
            if netlist.ports.get(net) != "input":
                raise Failure(f"no input port {net}")
            netlist.signatures[net] = value[name]
        else:
            instance = find_instance(netlist, source)
            net = netlist.pins[instance].get("QN")
            if net is None:
                raise Failure(f"{instance} has no QN output")
            netlist.signatures[net] = ~value[name] & mask
        leaf_nets[net] = name

    # Collect the gate outputs near the leaves whose whole cone stays within them
    candidates = set(leaf_nets)
    front = list(leaf_nets)
    for _ in range(depth):
        following = []
        for net in front:
            for instance, _ in netlist.loads.get(net, []):
                if instance == "port" or netlist.is_leaf(netlist.cells[instance]):
                    continue
                for pin, output in netlist.pins[instance].items():
                    if netlist.lef_pins[netlist.cells[instance]][pin] == "OUTPUT" and output not in candidates:
                        candidates.add(output)
                        following.append(output)
        front = following

    def inside(net):
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen or top in leaf_nets:
                continue
            seen.add(top)
            driver = netlist.drivers.get(top)
            if driver is None or driver[0] == "port" or netlist.is_leaf(netlist.cells[driver[0]]):
                return False
            stack.extend(input_net for _, input_net in netlist.inputs(driver[0]))
        return True

    signatures = {net: netlist.signature(net) for net in sorted(candidates) if inside(net)}
    print(f"plan: {len(signatures)} nets lie within {len(names)} leaves", flush=True)
    targets = functions(value, mask)
    found = {}
    for signal, target in targets.items():
        if target in (0, mask):
            raise Failure(f"the signal {signal} is constant over its leaves")
        nets = sorted(net for net, signature in signatures.items() if signature == target)
        if not nets:
            raise Failure(f"no net carries {signal}")
        found[signal] = nets
        print(f"plan: {signal} on {len(nets)} nets: {' '.join(nets[:6])}{' ...' if len(nets) > 6 else ''}",
              flush=True)
    return found


def check_plan(plan, kinds):
    """Evaluate the planned gates over free inputs and compare them with the intended logic"""
    names = ["overflow", "load_error", "error_valid", "core_reset", "clear_command", "serve", "fresh",
             "select_error", "old_ack_data_1", "old_prdata_1", "old_prdata_0", "id_read"]
    columns, mask = truth_columns(len(names))
    value = dict(zip(names, columns))
    signals = {
        "core_reset": value["core_reset"], "clear_command": value["clear_command"], "serve": value["serve"],
        "not_fresh": ~value["fresh"] & mask, "not_select_error": ~value["select_error"] & mask,
        "not_load_error": ~value["load_error"] & mask, "not_error_valid": ~value["error_valid"] & mask,
        "id_read": value["id_read"],
    }
    old = {"u_apb_regs.ack_data_q[1]": value["old_ack_data_1"], "u_apb_regs.prdata_q[1]": value["old_prdata_1"],
           "u_apb_regs.prdata_q[0]": value["old_prdata_0"]}
    outputs = {"u_apb_regs.overflow_q": ~value["overflow"] & mask}
    results = {}
    for step in plan:
        if step["kind"] == "SDFHx1":
            continue
        pins = {}
        for pin, source in step["inputs"].items():
            if source[0] == "signal":
                pins[pin] = signals[source[1]]
            elif source[0] == "cell":
                pins[pin] = outputs[source[1]]
            else:
                pins[pin] = old[source[1]]
        # Inputs left out of the plan stay on their tie net
        function = kinds[step["kind"]]
        for name in function.co_names:
            if name not in pins and name not in ("MASK", "ZERO"):
                pins[name] = 0
        pins.update(MASK=mask, ZERO=0)
        outputs[step["cell"]] = eval(function, {"__builtins__": {}}, pins) & mask
        for register, _ in step.get("moves", []):
            results[register] = outputs[step["cell"]]
    overflow = value["overflow"]
    intended = {
        "overflow_next": ~value["core_reset"] & ~value["clear_command"]
        & (overflow | value["load_error"] & value["error_valid"]) & mask,
        "u_apb_regs.ack_data_q[1]": value["old_ack_data_1"]
        | value["serve"] & ~value["fresh"] & value["select_error"] & overflow,
        "u_apb_regs.prdata_q[1]": value["old_prdata_1"] | value["id_read"],
        "u_apb_regs.prdata_q[0]": value["old_prdata_0"] & ~value["id_read"] & mask,
    }
    results["overflow_next"] = outputs["overflow_next"]
    for name, function in intended.items():
        if results[name] != function:
            raise Failure(f"the planned gates give the wrong function at {name}")
        print(f"plan: the gates give the intended function at {name}", flush=True)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the released database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="plan for the layout script")
    parser.add_argument("--summary", required=True, help="plan as JSON")
    parser.add_argument("--depth", type=int, default=10, help="gate levels searched beyond the leaves")
    args = parser.parse_args()

    try:
        pins = netlists.read_lef_pins(args.lef)
        functions, raw = netlists.read_liberty_functions(args.liberty)
        print(f"plan: reading {args.netlist}", flush=True)
        netlist = netlists.Netlist(args.netlist, pins, functions, raw)

        # Check the gates of the plan first
        kinds = {}
        for step in PLAN:
            cell = f"{step['kind']}_ASAP7_75t_R"
            output = step["output"]
            if step["kind"] != "SDFHx1":
                kinds[step["kind"]] = functions[cell][output]
        check_plan(PLAN, kinds)

        # Find the tapped signals and the registers
        signals = find_signals(netlist, CORE_LEAVES, core_signals, args.depth)
        signals.update(find_signals(netlist, APB_LEAVES, apb_signals, args.depth))
        registers = {}
        for step in PLAN:
            for register in step["near"]:
                if not register.startswith("cell:"):
                    registers[register] = find_instance(netlist, register)
            for source in step["inputs"].values():
                if source[0] == "old":
                    instance = find_instance(netlist, source[1])
                    registers[source[1]] = instance
                    if source[2] not in netlist.pins[instance]:
                        raise Failure(f"{instance} has no pin {source[2]}")
    except Failure as error:
        print(f"plan: FAIL {error}", flush=True)
        sys.exit(1)

    # Write the plan with the database's names
    lines = ["# Spare-cell plan, written by flow/eco/spare_plan.py from the released netlist", ""]
    lines.append("set eco_plan {")
    for step in PLAN:
        near = []
        for register in step["near"]:
            near.append(register if register.startswith("cell:") else "inst:" + registers[register])
        inputs = []
        for pin, source in step["inputs"].items():
            if source[0] == "signal":
                inputs.append([pin, "nets", *signals[source[1]]])
            elif source[0] == "cell":
                inputs.append([pin, "cell", source[1]])
            else:
                inputs.append([pin, "old", registers[source[1]], source[2]])
        moves = [[registers[register], pin] for register, pin in step.get("moves", [])]
        entry = [step["cell"], step["kind"], step["output"],
                 " ".join(tcl_word(netlists.odb_name(item)) for item in near),
                 " ".join("{" + " ".join(tcl_word(netlists.odb_name(word)) for word in item) + "}"
                          for item in inputs),
                 " ".join("{" + " ".join(tcl_word(netlists.odb_name(word)) for word in item) + "}"
                          for item in moves)]
        lines.append("  {" + " ".join(tcl_word(item) for item in entry) + "}")
    lines.append("}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.summary, "w") as handle:
        json.dump({"signals": signals, "registers": registers, "plan": PLAN}, handle, indent=2)
    print(f"plan: {len(PLAN)} cells, written to {args.tcl}", flush=True)


if __name__ == "__main__":
    main()
