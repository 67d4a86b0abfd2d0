#!/usr/bin/env python3
"""Functional ECO edits"""

import argparse
import collections
import gzip
import hashlib
import json
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# Leaf values are drawn with several biases, so that wide ANDs and ORs also see both values
GROUP_BITS = 1024
BIASES = [("and", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 6), ("or", 6), ("and", 8)]
PATTERN_BITS = GROUP_BITS * len(BIASES)
MASK = (1 << PATTERN_BITS) - 1


class Failure(Exception):
    pass


def leaf_pattern(key):
    """Random but repeatable values of one leaf"""
    generator = random.Random(key)
    value = 0
    for index, (kind, words) in enumerate(BIASES):
        group = generator.getrandbits(GROUP_BITS)
        for _ in range(words - 1):
            if kind == "and":
                group &= generator.getrandbits(GROUP_BITS)
            else:
                group |= generator.getrandbits(GROUP_BITS)
        value |= group << (index * GROUP_BITS)
    return value


def smt_name(text):
    return "|" + text.replace("|", "/") + "|" if not text.startswith("|") else text


def smt_function(text, terms):
    """Translate a Liberty function into an SMT term"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*+^&|]|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        items = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            items.append(parse_xor())
        return items[0] if len(items) == 1 else "(or " + " ".join(items) + ")"

    def parse_xor():
        items = [parse_and()]
        while peek() == "^":
            take()
            items.append(parse_and())
        result = items[0]
        for item in items[1:]:
            result = f"(xor {result} {item})"
        return result

    def parse_and():
        items = [parse_unary()]
        while peek() in ("*", "&"):
            take()
            items.append(parse_unary())
        return items[0] if len(items) == 1 else "(and " + " ".join(items) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return f"(not {parse_unary()})"
        token = take()
        if token == "(":
            result = parse_or()
            if take() != ")":
                raise Failure(f"cannot read the function {text!r}")
            return result
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        if token not in terms:
            raise Failure(f"function {text!r} names {token}, which is not an input")
        return terms[token]

    result = parse_or()
    if position != len(tokens):
        raise Failure(f"cannot read the function {text!r}")
    return result


def prove_equal(pairs, left, right, solver, limit_ms):
    """Prove each pair of nets equal, or find a difference; an undecided pair fails"""
    if not pairs:
        return []
    lines = [f"(set-option :timeout {limit_ms})"]
    defined = {}
    for left_net, right_net in pairs:
        left_term = left.smt_cone(left_net, "a|", defined, lines)
        right_term = right.smt_cone(right_net, "b|", defined, lines)
        lines.append(f"(push 1)(assert (not (= {left_term} {right_term})))(check-sat)(pop 1)")
    result = subprocess.run([solver, "-in"], input="\n".join(lines), capture_output=True, text=True)
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
    if len(answers) != len(pairs):
        raise Failure(f"the solver gave {len(answers)} answers to {len(pairs)} questions: {result.stdout[-300:]}"
                      f"{result.stderr[-300:]}")
    if "unknown" in answers:
        raise Failure(f"the solver left {answers.count('unknown')} questions undecided")
    return [answer == "unsat" for answer in answers]


def read_lef_pins(paths):
    """Return each macro's pins with their directions"""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def read_liberty_functions(paths):
    """Return each cell's output functions as Python code and as Liberty text"""
    functions = {}
    raw = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    raw[cell][pin] = text
                    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", text))
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions, raw


def odb_name(name, ports=()):
    """Write a name as the layout database holds it: brackets of an escaped identifier are escaped"""
    if name in ports or "[" not in name:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat structural netlist"""

    def __init__(self, path, lef_pins, functions, raw):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.ports_width = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.lef_pins = lef_pins
        self.functions = functions
        self.raw = raw
        self.read(path)
        self.signatures = {}
        self.structures = {}

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        header_end = text.index(";")
        body = text[header_end + 1:]
        statements = []
        # Split on semicolons outside escaped names
        current = []
        position = 0
        while position < len(body):
            character = body[position]
            if character == "\\":
                end = position
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[position:end])
                position = end
                continue
            if character == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(character)
            position += 1
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
        for item in statements:
            if not item:
                continue
            words = item.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                self.declare(keyword, words[1])
                continue
            if keyword in ("wire", "reg", "endmodule", "module", "assign"):
                if keyword == "assign":
                    raise Failure(f"{path}: assign statements are not handled: {item[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", item, flags=re.S)
            if not match:
                raise Failure(f"{path}: cannot read the statement {item[:80]!r}")
            cell = match.group(1)
            name = unescape(match.group(2))
            if cell not in self.lef_pins:
                raise Failure(f"{path}: no LEF view of {cell}")
            pins = {}
            for pin, net in connection.findall(match.group(3)):
                for bit_pin, bit_net in self.expand(cell, pin, net):
                    pins[bit_pin] = bit_net
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                direction = self.lef_pins[cell].get(pin)
                if direction is None:
                    raise Failure(f"{path}: {cell} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise Failure(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    def expand(self, cell, pin, text):
        """Split a connection into single bits, most significant first in a concatenation"""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for item in self.split_items(text[1:-1]):
                bits.extend(self.range_bits(item))
        else:
            bits = self.range_bits(text)
        if len(bits) == 1 and pin in self.lef_pins[cell]:
            return [(pin, bits[0])]
        width = len(bits)
        result = []
        for index, bit in enumerate(bits):
            bit_pin = f"{pin}[{width - 1 - index}]"
            if bit_pin not in self.lef_pins[cell]:
                raise Failure(f"{self.path}: {cell} has no pin {bit_pin}")
            result.append((bit_pin, bit))
        return result

    @staticmethod
    def split_items(text):
        items = []
        current = ""
        position = 0
        while position < len(text):
            character = text[position]
            if character == "\\":
                end = position
                while end < len(text) and not text[end].isspace():
                    end += 1
                current += text[position:end] + " "
                position = end
                continue
            if character == ",":
                items.append(current.strip())
                current = ""
            else:
                current += character
            position += 1
        if current.strip():
            items.append(current.strip())
        return items

    def range_bits(self, text):
        text = text.strip()
        if text.startswith("\\"):
            return [unescape(text)]
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", text)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if re.match(r"^\d+'[bh]", text):
            raise Failure(f"{self.path}: constant connections are not handled: {text}")
        if re.match(r"^\w+$", text) and text in self.ports_width:
            high, low = self.ports_width[text]
            return [f"{text}[{bit}]" for bit in range(high, low - 1, -1)]
        return [text]

    def declare(self, direction, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for name in match.group(3).split(","):
                self.ports_width[unescape(name)] = (max(high, low), min(high, low))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{unescape(name)}[{bit}]"] = direction
        else:
            for name in text.split(","):
                self.ports[unescape(name)] = direction

    def is_leaf(self, cell):
        return bool(SEQUENTIAL.match(cell)) or not STANDARD_CELL.search(cell)

    def inputs(self, name):
        cell = self.cells[name]
        return sorted((pin, net) for pin, net in self.pins[name].items() if self.lef_pins[cell][pin] != "OUTPUT")

    def signature(self, net):
        """Values of a net over random patterns of its leaves: registers, macros and ports by name"""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            driver = self.drivers.get(top)
            if driver is None:
                raise Failure(f"{self.path}: net {top} has no driver")
            name, pin = driver
            if name == "port":
                self.signatures[top] = leaf_pattern("port:" + pin)
                stack.pop()
                continue
            cell = self.cells[name]
            if self.is_leaf(cell):
                self.signatures[top] = leaf_pattern(f"leaf:{name}:{pin}")
                stack.pop()
                continue
            pending = [input_net for _, input_net in self.inputs(name) if input_net not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get(cell, {}).get(pin)
            if function is None:
                raise Failure(f"no Liberty function for {cell}/{pin}")
            values = {input_pin: self.signatures[input_net] for input_pin, input_net in self.inputs(name)}
            values.update(MASK=MASK, ZERO=0)
            self.signatures[top] = eval(function, {"__builtins__": {}}, values) & MASK
            stack.pop()
        return self.signatures[net]

    def structure(self, net):
        """Hash of the gates that drive a net, with leaves by name"""
        if net in self.structures:
            return self.structures[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.structures:
                stack.pop()
                continue
            name, pin = self.drivers[top]
            if name == "port":
                self.structures[top] = "port:" + pin
                stack.pop()
                continue
            cell = self.cells[name]
            if self.is_leaf(cell):
                self.structures[top] = f"leaf:{name}:{pin}"
                stack.pop()
                continue
            pending = [input_net for _, input_net in self.inputs(name) if input_net not in self.structures]
            if pending:
                stack.extend(pending)
                continue
            text = cell + ":" + pin + "(" + ",".join(
                f"{input_pin}={self.structures[input_net]}" for input_pin, input_net in self.inputs(name)) + ")"
            self.structures[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.structures[net]

    def smt_cone(self, net, prefix, defined, lines):
        """Append SMT definitions of the gates that drive a net and return its term"""
        stack = [net]
        while stack:
            top = stack[-1]
            key = prefix + top
            if key in defined:
                stack.pop()
                continue
            name, pin = self.drivers[top]
            if name == "port" or self.is_leaf(self.cells[name]):
                leaf = smt_name("leaf|" + (pin if name == "port" else f"{name}|{pin}"))
                if leaf not in defined:
                    lines.append(f"(declare-const {leaf} Bool)")
                    defined[leaf] = leaf
                defined[key] = leaf
                stack.pop()
                continue
            pending = [input_net for _, input_net in self.inputs(name) if prefix + input_net not in defined]
            if pending:
                stack.extend(pending)
                continue
            terms = {input_pin: defined[prefix + input_net] for input_pin, input_net in self.inputs(name)}
            term = smt_name(key)
            lines.append(f"(define-fun {term} () Bool {smt_function(self.raw[self.cells[name]][pin], terms)})")
            defined[key] = term
            stack.pop()
        return defined[prefix + net]

    def sinks(self):
        """Register and macro inputs other than clocks, and output ports"""
        for name, cell in self.cells.items():
            if not self.is_leaf(cell):
                continue
            for pin, net in self.inputs(name):
                if pin in ("CLK", "SE", "SI") or pin.startswith("scan_"):
                    continue
                yield (name, pin), net
        for port, direction in self.ports.items():
            if direction == "output":
                yield ("port", port), port


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released routed database")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells and macros")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--scan-map", default="DFFHQNx1=SDFHx1,DFFHQNx2=SDFHx2,DFFHQNx3=SDFHx3")
    parser.add_argument("--input-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB 2 on its input")
    parser.add_argument("--limit-ms", type=int, default=20000, help="time limit of one proof")
    parser.add_argument("--tcl", required=True, help="edits for the layout session")
    parser.add_argument("--summary", required=True, help="what the edits add and remove, as JSON")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    functions, raw = read_liberty_functions(args.liberty)
    print("eco: reading netlists", flush=True)
    old = Netlist(args.old, lef_pins, functions, raw)
    new = Netlist(args.new, lef_pins, functions, raw)
    routed = Netlist(args.routed, lef_pins, functions, raw)
    print(f"eco: {len(old.cells)} old, {len(new.cells)} new and {len(routed.cells)} routed cells", flush=True)

    # Find the sinks whose logic changed: same gates, or a proof, keep a sink; a difference in simulation changes it
    changed = []
    to_prove = []
    for sink, net in new.sinks():
        name, pin = sink
        if name == "port":
            old_net = sink[1] if sink[1] in old.ports else None
        elif name in old.cells and pin in old.pins[name]:
            old_net = old.pins[name][pin]
        else:
            old_net = None
        if old_net is None:
            changed.append((sink, net))
        elif old.structure(old_net) == new.structure(net):
            continue
        elif old.signature(old_net) != new.signature(net):
            changed.append((sink, net))
        else:
            to_prove.append((sink, net, old_net))
    print(f"eco: {len(to_prove)} resynthesized inputs equal in simulation go to the solver", flush=True)
    proved = prove_equal([(old_net, net) for _, net, old_net in to_prove], old, new, args.solver, args.limit_ms)
    for (sink, net, _), equal in zip(to_prove, proved):
        if not equal:
            changed.append((sink, net))
    print(f"eco: the solver found {proved.count(False)} of them changed", flush=True)
    new_registers = sorted(name for name, cell in new.cells.items() if new.is_leaf(cell) and name not in old.cells)
    removed_registers = sorted(name for name, cell in old.cells.items() if old.is_leaf(cell) and name not in new.cells)
    if removed_registers:
        raise Failure(f"registers removed by the patch are not handled: {removed_registers[:5]}")
    print(f"eco: {len(changed)} register, macro and port inputs changed; {len(new_registers)} new registers", flush=True)
    for sink, _ in changed:
        print(f"eco: changed {sink[0]}/{sink[1]}", flush=True)

    # Index the released logic by its function
    old_by_signature = {}
    for net in old.drivers:
        old_by_signature.setdefault(old.signature(net), net)

    scan_map = dict(item.split("=") for item in args.scan_map.split(","))
    edits = []
    created_nets = {}
    created_cells = collections.Counter()
    new_instances = []
    touched_nets = set()

    def add_net(name):
        edits.append(f"eco_create_net {{{name}}}")
        touched_nets.add(name)
        return name

    def routed_net(instance, pin):
        net = routed.pins.get(instance, {}).get(pin)
        if net is None:
            raise Failure(f"{instance}/{pin} is not connected in the routed netlist")
        return net

    def resolve(net):
        """Name the routed net that carries a net of the new netlist, creating its logic where needed"""
        if net in created_nets:
            return created_nets[net]
        signature = new.signature(net)
        driver = new.drivers.get(net)
        if driver is None:
            raise Failure(f"net {net} of the new netlist has no driver")
        name, pin = driver
        if name == "port":
            loads = [load for load in routed.loads.get(net, []) if load[0] != "port"]
            if len(loads) == 1 and BUFFER.match(routed.cells[loads[0][0]]):
                result = routed.pins[loads[0][0]]["Y"]
            elif not loads:
                buffer_name = f"{args.prefix}input_{re.sub(r'[^A-Za-z0-9]', '_', net)}"
                result = add_net(f"{buffer_name}_net")
                edits.append(f"eco_create_inst {{{buffer_name}}} {args.input_buffer}")
                edits.append(f"eco_connect {{{buffer_name}}} A {{{net}}}")
                edits.append(f"eco_connect {{{buffer_name}}} Y {{{result}}}")
                touched_nets.add(net)
                created_cells[args.input_buffer] += 1
                new_instances.append(buffer_name)
            else:
                raise Failure(f"input port {net} has loads but no single input buffer")
            created_nets[net] = result
            return result
        cell = new.cells[name]
        if new.is_leaf(cell):
            if name in routed.cells:
                result = routed_net(name, pin)
            else:
                result = add_net(f"{args.prefix}{net}")
            created_nets[net] = result
            return result
        if signature in old_by_signature and signature not in (0, MASK) and \
                prove_equal([(old_by_signature[signature], net)], old, new, args.solver, args.limit_ms)[0]:
            old_net = old_by_signature[signature]
            old_driver = old.drivers[old_net]
            if old_driver[0] == "port" or old.is_leaf(old.cells[old_driver[0]]):
                result = resolve_leaf(old_driver, old_net)
            elif routed.drivers.get(old_net, (None, None))[0] == old_driver[0]:
                result = old_net
            else:
                result = None
            if result is not None:
                created_nets[net] = result
                return result
        # Copy the gate from the new netlist, every used output with it
        instance = f"{args.prefix}{name}"
        outputs = [(output_pin, output_net) for output_pin, output_net in sorted(new.pins[name].items())
                   if lef_pins[cell][output_pin] == "OUTPUT" and (new.loads.get(output_net) or output_net == net)]
        for _, output_net in outputs:
            created_nets[output_net] = add_net(f"{args.prefix}{output_net}")
        edits.append(f"eco_create_inst {{{instance}}} {cell}")
        created_cells[cell] += 1
        new_instances.append(instance)
        for input_pin, input_net in new.inputs(name):
            edits.append(f"eco_connect {{{instance}}} {input_pin} {{{resolve(input_net)}}}")
        for output_pin, output_net in outputs:
            edits.append(f"eco_connect {{{instance}}} {output_pin} {{{created_nets[output_net]}}}")
        return created_nets[net]

    def resolve_leaf(driver, net):
        name, pin = driver
        if name == "port":
            return resolve_port_net(net)
        return routed_net(name, pin)

    def resolve_port_net(port):
        return resolve(port) if port in new.drivers else port

    # Create the new registers as scan flops, clocked and chained beside a released register of their clock
    old_clock_owner = {}
    for name in sorted(old.cells):
        if SEQUENTIAL.match(old.cells[name]) and "CLK" in old.pins[name]:
            old_clock_owner.setdefault(old.signature(old.pins[name]["CLK"]), []).append(name)
    chains = collections.defaultdict(list)
    for name in new_registers:
        cell = new.cells[name]
        base, suffix = cell.split("_ASAP7_75t_")
        if base not in scan_map:
            raise Failure(f"new register {name} is a {cell}, which has no scan twin")
        master = f"{scan_map[base]}_ASAP7_75t_{suffix}"
        edits.append(f"eco_create_inst {{{name}}} {master}")
        created_cells[master] += 1
        new_instances.append(name)
        owners = old_clock_owner.get(new.signature(new.pins[name]["CLK"]), [])
        module = name.split(".")[0]
        owners = [owner for owner in owners if owner.split(".")[0] == module and owner in routed.cells] or \
            [owner for owner in owners if owner in routed.cells]
        if not owners:
            raise Failure(f"no released register shares the clock of {name}")
        reference = owners[0]
        edits.append(f"eco_connect {{{name}}} CLK {{{routed_net(reference, 'CLK')}}}")
        edits.append(f"eco_connect {{{name}}} SE {{{routed_net(reference, 'SE')}}}")
        chains[reference].append(name)
        output_net = resolve(new.pins[name]["QN"])
        edits.append(f"eco_connect {{{name}}} QN {{{output_net}}}")

    # Insert the new registers into the chain just ahead of their reference
    for reference, names in sorted(chains.items()):
        scan_net = routed_net(reference, "SI")
        edits.append(f"eco_disconnect {{{reference}}} SI")
        previous = scan_net
        for name in names:
            edits.append(f"eco_connect {{{name}}} SI {{{previous}}}")
            previous = created_nets[new.pins[name]["QN"]]
        edits.append(f"eco_connect {{{reference}}} SI {{{previous}}}")
        touched_nets.add(scan_net)
        print(f"eco: {len(names)} new registers chained ahead of {reference}", flush=True)

    # Rewire the changed sinks
    old_nets = []
    for (name, pin), net in changed:
        target = resolve(net)
        if name == "port":
            raise Failure(f"output port {pin} changed, which is not handled")
        if name in new_registers:
            edits.append(f"eco_connect {{{name}}} {pin} {{{target}}}")
            continue
        current = routed_net(name, pin)
        if current == target:
            continue
        edits.append(f"eco_disconnect {{{name}}} {pin}")
        edits.append(f"eco_connect {{{name}}} {pin} {{{target}}}")
        routed.loads[current].remove((name, pin))
        routed.loads[target].append((name, pin))
        touched_nets.update([current, target])
        old_nets.append(current)

    # Record the loads that the new gates put on released nets
    for line in edits:
        match = re.match(r"eco_connect \{(.*?)\} (\w+) \{(.*?)\}$", line)
        if match and match.group(3) in routed.drivers:
            routed.loads[match.group(3)].append((match.group(1), match.group(2)))
            touched_nets.add(match.group(3))

    # Sweep the released gates that drive nothing now
    removed_cells = collections.Counter()
    removed = []
    pending = list(old_nets)
    while pending:
        net = pending.pop()
        if routed.loads.get(net) or net in routed.ports:
            continue
        driver = routed.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        name, _ = driver
        cell = routed.cells[name]
        if routed.is_leaf(cell) or name in removed:
            continue
        outputs = [pin_net for pin, pin_net in routed.pins[name].items() if lef_pins[cell][pin] == "OUTPUT"]
        if any(routed.loads.get(output) for output in outputs):
            continue
        removed.append(name)
        removed_cells[cell] += 1
        edits.append(f"eco_remove_inst {{{name}}}")
        for output in outputs:
            edits.append(f"eco_remove_net {{{output}}}")
            touched_nets.discard(output)
        for pin, input_net in routed.inputs(name):
            routed.loads[input_net].remove((name, pin))
            touched_nets.add(input_net)
            pending.append(input_net)

    # Escape the brackets of instance and net names, but not those of port bits
    ports = set(routed.ports) | set(new.ports)

    def database_names(line):
        words = re.findall(r"\{[^{}]*\}|\S+", line)
        command = words[0]
        names = [word[1:-1] if word.startswith("{") else word for word in words[1:]]
        if command in ("eco_create_inst", "eco_disconnect", "eco_remove_inst"):
            names[0] = odb_name(names[0])
        elif command == "eco_connect":
            names[0] = odb_name(names[0])
            names[2] = odb_name(names[2], ports)
        elif command in ("eco_create_net", "eco_remove_net"):
            names[0] = odb_name(names[0], ports)
        return " ".join([command] + [f"{{{name}}}" if index in (0, 2) or command not in ("eco_connect",) and index == 0
                                     else name for index, name in enumerate(names)])

    with open(args.tcl, "w") as handle:
        handle.write("# Functional ECO edits, written by flow/eco/patch_netlist.py\n")
        handle.write("\n".join(database_names(line) for line in edits) + "\n")
        handle.write("set eco_new_instances {" + " ".join("{" + odb_name(name) + "}" for name in new_instances) + "}\n")
        handle.write("set eco_touched_nets {" + " ".join("{" + odb_name(name, ports) + "}" for name in sorted(touched_nets))
                     + "}\n")
    summary = {
        "changed_inputs": [f"{name}/{pin}" for (name, pin), _ in changed],
        "new_registers": new_registers,
        "cells_added": dict(sorted(created_cells.items())),
        "cells_added_total": sum(created_cells.values()),
        "cells_removed": dict(sorted(removed_cells.items())),
        "cells_removed_total": sum(removed_cells.values()),
        "removed_instances": sorted(removed),
        "touched_nets": len(touched_nets),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"eco: {summary['cells_added_total']} cells added, {summary['cells_removed_total']} removed, "
          f"{len(touched_nets)} nets touched", flush=True)


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        main()
    except Failure as failure:
        print(f"eco: FAIL {failure}", flush=True)
        sys.exit(1)
