#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level"""

import argparse
import fnmatch
import gzip
import json
import math
import re
import subprocess
import sys
from collections import defaultdict

LEVELS = {"tile": "flow/tile/settings.tcl", "top": "flow/top/settings.tcl"}
LEVEL_NAMES = {"iq_tile": "tile", "baroque_iq": "top"}
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
DEF_ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
FLOW_CELL = re.compile(r"^(place|rebuffer|split|clone|wire|load_slew|max_cap|max_length|"
                       r"gate_clone|input|output|hold|scan_out_buffer_)[0-9_]")
SPARE_CELL = re.compile(r"^spare_(c(\d+)r(\d+))_")
BLOCK_EDGES = {
    "west": ["disp_*"],
    "east": ["iss_*", "rel_*", "lp_*"],
    "north": ["apb_*", "clk", "rst_n", "pclk", "presetn", "scan_clk", "test_mode", "scan_en",
              "scan_in", "scan_out"],
}


class Failure(Exception):
    pass


def read_settings(level):
    """Source the level's settings in tclsh and return them as strings and lists"""
    script = r"""
proc set_thread_count {args} {}
source flow/common.tcl
source %s
foreach name [lsort [info vars]] {
  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive auto_path tcl_library tcl_patchLevel tcl_version tcl_platform errorInfo errorCode}} {
    continue
  }
  puts "$name\t[string map {"\n" " "} [set $name]]"
}
""" % LEVELS[level]
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("settings could not be read: " + result.stderr.strip())
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef(paths):
    """Return macro sizes, pin directions and pin rectangles from LEF files"""
    macros = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = pin = None
            macro_name = pin_name = None
            layer = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro_name = words[1]
                    macro = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                    macros[macro_name] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin_name = words[1]
                    pin = {"direction": "INPUT", "rects": []}
                    macro["pins"][pin_name] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["rects"].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin_name:
                    pin = pin_name = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                    macro = macro_name = pin = pin_name = None
                elif words[0] == "OBS":
                    pin = pin_name = None
    return macros


def read_def(path, row_height):
    """Return die, rows, components, pins and nets of a DEF"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units + row_height))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure("DEF has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = {"master": master, "status": status, "x": int(x) / units,
                                          "y": int(y) / units, "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            components[unescape(name)] = {"master": entry.split()[2], "status": "UNPLACED"}
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        pin = {"net": re.search(r"\+ NET (\S+)", entry).group(1) if "+ NET" in entry else None,
               "direction": (re.search(r"\+ DIRECTION (\S+)", entry) or re.search("(.)", "?")).group(1),
               "use": (re.search(r"\+ USE (\S+)", entry) or re.search("(SIGNAL)", "SIGNAL")).group(1),
               "shapes": []}
        for layer, x1, y1, x2, y2, status, px, py, orient in re.findall(
                r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                entry):
            rect = transform_rect(int(x1), int(y1), int(x2), int(y2), orient)
            pin["shapes"].append((layer, (int(px) + rect[0]) / units, (int(py) + rect[1]) / units,
                                  (int(px) + rect[2]) / units, (int(py) + rect[3]) / units))
        pins[unescape(name.group(1))] = pin
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+")[0]
        nets[unescape(name.group(1))] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    special = set()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for layer in re.findall(r"(?:NEW|ROUTED|FIXED|SHIELD)\s+(M\d)\s", section.group(1) if section else ""):
        special.add(layer)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "special_layers": special}


def unescape(name):
    return name.replace("\\", "")


def transform_rect(x1, y1, x2, y2, orient):
    """Turn a pin rectangle about the pin origin for a DEF orientation"""
    points = [transform_point(x, y, orient) for x, y in ((x1, y1), (x2, y2))]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def transform_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def placed_rect(component, macro, rect):
    """Place a rectangle of a master into the design for the component's orientation"""
    width, height = macro["size"]
    orient = component["orient"]
    corners = [transform_point(x, y, orient) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    box = [transform_point(x, y, orient) for x, y in ((0, 0), (width, height))]
    shift_x = component["x"] - min(p[0] for p in box)
    shift_y = component["y"] - min(p[1] for p in box)
    return (min(p[0] for p in corners) + shift_x, min(p[1] for p in corners) + shift_y,
            max(p[0] for p in corners) + shift_x, max(p[1] for p in corners) + shift_y)


def macro_box(component, macro):
    width, height = macro["size"]
    if DEF_ORIENT[component["orient"]] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def pin_edge(shape, die, tolerance=0.01):
    layer, x1, y1, x2, y2 = shape
    if abs(y1 - die[1]) < tolerance:
        return "south"
    if abs(y2 - die[3]) < tolerance:
        return "north"
    if abs(x1 - die[0]) < tolerance:
        return "west"
    if abs(x2 - die[2]) < tolerance:
        return "east"
    return "inside"


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise Failure("DEF has no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def check_utilization(report, design, macros, settings):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    design_area = 0.0
    spare_area = 0.0
    all_area = 0.0
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            raise Failure(f"no LEF for {component['master']}")
        area = macro["size"][0] * macro["size"][1]
        if macro["class"] == "BLOCK":
            macro_area += area
            continue
        all_area += area
        if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")) or FLOW_CELL.match(name):
            continue
        if SPARE_CELL.match(name):
            spare_area += area
            continue
        design_area += area
    free = core_area - macro_area
    low = float(settings["utilization_min"])
    high = float(settings["utilization_max"])
    utilization = design_area / free
    with_spares = (design_area + spare_area) / free
    report.check("utilization", low <= utilization <= high and low <= with_spares <= high,
                 f"{100 * utilization:.2f}% of {free:.1f} um2 from the netlist's cells after the scan swap, "
                 f"{100 * with_spares:.2f}% with the spare cells, range {100 * low:.0f}% to {100 * high:.0f}%")
    placed_limit = float(settings["placed_utilization_limit"])
    report.check("placed utilization", all_area / free <= placed_limit,
                 f"{100 * all_area / free:.2f}% with taps and repair buffers, limit {100 * placed_limit:.0f}%")
    return core


def check_square(report, design, core, settings):
    die = design["die"]
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = max(width, height) / min(width, height)
    limit = float(settings["aspect_limit"])
    report.check("near-square core", ratio <= limit, f"{width:.3f} x {height:.3f} um, ratio {ratio:.3f}, limit {limit}")
    margins = (float(settings["core_margin_x"]), float(settings["core_margin_y"]))
    offsets = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    report.check("die", all(abs(offset - margins[index % 2]) < 0.001 for index, offset in enumerate(offsets)),
                 f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core margins "
                 + " ".join(f"{offset:.3f}" for offset in offsets) + " um (west south east north), "
                 f"settings {margins[0]} and {margins[1]} um")


def check_layers(report, design, settings, level):
    top = METALS.index(settings["max_routing_layer"])
    expected = {"tile": "M6", "top": "M7"}[level]
    report.check("routing layers", settings["max_routing_layer"] == expected and settings["min_routing_layer"] in METALS,
                 f"{settings['min_routing_layer']} to {settings['max_routing_layer']}, specification's top {expected}")
    high = []
    for name, pin in design["pins"].items():
        for shape in pin["shapes"]:
            if pin["use"] == "SIGNAL" and METALS.index(shape[0]) > top:
                high.append(f"{name} on {shape[0]}")
    report.check("signal pins under the top layer", not high, ", ".join(high[:5]) or "none above " + expected)
    supply = sorted(design["special_layers"], key=METALS.index)
    if level == "tile":
        report.check("supply layers", all(METALS.index(layer) <= top for layer in supply), " ".join(supply))
    else:
        report.check("supply layers", {"M8", "M9"} <= set(supply) and all(METALS.index(layer) <= 8 for layer in supply),
                     " ".join(supply) + "; M8 and M9 carry supply only")


def check_tile_pins(report, design, settings):
    die = design["die"]
    layers = settings["pin_layers"].split()
    wrong = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            bad = [s for s in pin["shapes"] if s[0] != settings["supply_pin_layer"]]
            if bad or not pin["shapes"]:
                wrong.append(f"{name} supply on {bad[0][0] if bad else 'nothing'}")
            continue
        count += 1
        if not pin["shapes"]:
            wrong.append(f"{name} unplaced")
            continue
        for shape in pin["shapes"]:
            if pin_edge(shape, die) != "south" or shape[0] not in layers:
                wrong.append(f"{name} on the {pin_edge(shape, die)} edge on {shape[0]}")
    report.check("tile pins", count > 0 and not wrong,
                 f"{count} signal pins, south edge on {'/'.join(layers)}" + ("; " + ", ".join(wrong[:5]) if wrong else ""))


def block_edge_of(port):
    bus = bus_name(port)
    for edge, patterns in BLOCK_EDGES.items():
        for pattern in patterns:
            if re.fullmatch(pattern.replace("*", ".*"), bus):
                return edge
    return None


def check_block_pins(report, design, settings, spine):
    die = design["die"]
    layers = {"west": settings["side_pin_layers"].split(), "east": settings["side_pin_layers"].split(),
              "north": settings["north_pin_layers"].split()}
    counts = defaultdict(int)
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = block_edge_of(name)
        if edge is None:
            wrong.append(f"{name} belongs to no edge")
            continue
        counts[edge] += 1
        if not pin["shapes"]:
            wrong.append(f"{name} unplaced")
        for shape in pin["shapes"]:
            seen = pin_edge(shape, die)
            in_spine = edge == "north" or (spine[0] <= shape[2] and shape[4] <= spine[1])
            if seen != edge or shape[0] not in layers[edge] or not in_spine:
                wrong.append(f"{name} on the {seen} edge on {shape[0]}")
    detail = ", ".join(f"{counts[e]} {e}" for e in ("west", "east", "north"))
    report.check("block pins", not wrong, detail + ("; " + ", ".join(wrong[:5]) if wrong else ""))


def check_macros(report, design, macros, settings):
    tiles = {}
    srams = {}
    for name, component in design["components"].items():
        if component["master"] == settings["tile_master"]:
            tiles[name] = component
        elif component["master"] == settings["sram_master"]:
            srams[name] = component
    report.check("tile count", len(tiles) == 8, f"{len(tiles)} tiles")
    report.check("SRAM count", len(srams) == 8, f"{len(srams)} SRAMs")
    if len(tiles) != 8:
        raise Failure("the tiles are needed for the remaining checks")
    tile_macro = macros[settings["tile_master"]]
    rows = {"north": [], "south": []}
    wrong = []
    for name, component in tiles.items():
        index = int(re.search(settings["tile_index_pattern"], name).group(1))
        row = "north" if index < 4 else "south"
        expected = settings["north_tile_orient"] if row == "north" else settings["south_tile_orient"]
        if DEF_ORIENT[component["orient"]] != expected:
            wrong.append(f"{name} {DEF_ORIENT[component['orient']]}")
        rows[row].append((index, macro_box(component, tile_macro)))
    report.check("tile orientation", not wrong, f"north {settings['north_tile_orient']}, south {settings['south_tile_orient']}"
                 + ("; " + ", ".join(wrong) if wrong else ""))
    limit = float(settings["channel_limit"])
    widest = 0.0
    order_wrong = []
    for row, members in rows.items():
        members.sort(key=lambda item: item[1][0])
        if [m[0] % 4 for m in members] != [0, 1, 2, 3]:
            order_wrong.append(f"{row} row order {[m[0] for m in members]}")
        for left, right in zip(members, members[1:]):
            widest = max(widest, right[1][0] - left[1][2])
    report.check("channels", widest <= limit and not order_wrong,
                 f"widest {widest:.3f} um, limit {limit} um" + ("; " + ", ".join(order_wrong) if order_wrong else ""))
    spine = (max(box[3] for _, box in rows["south"]), min(box[1] for _, box in rows["north"]))
    centre = (spine[0] + spine[1]) / 2
    report.check("spine", spine[1] > spine[0], f"{spine[0]:.3f} to {spine[1]:.3f} um, {spine[1] - spine[0]:.3f} um high")
    sram_macro = macros[settings["sram_master"]]
    wrong = []
    for name, component in srams.items():
        box = macro_box(component, sram_macro)
        signal = [placed_rect(component, sram_macro, rect[1:]) for pin in sram_macro["pins"].values()
                  if pin["rects"] and pin["direction"] != "INOUT" for rect in pin["rects"]]
        pins_y = sum((r[1] + r[3]) / 2 for r in signal) / len(signal)
        box_y = (box[1] + box[3]) / 2
        facing = (pins_y - box_y) * (centre - box_y) > 0
        inside = spine[0] <= box[1] and box[3] <= spine[1]
        if not facing or not inside:
            wrong.append(f"{name} {DEF_ORIENT[component['orient']]} pins {'towards' if facing else 'away from'} the centre"
                         + ("" if inside else ", outside the spine"))
    report.check("SRAM orientation", not wrong, "pins face the spine centre" + ("; " + ", ".join(wrong) if wrong else ""))
    return spine


def check_keepouts(report, design, macros, settings):
    halo = float(settings["macro_halo"])
    boxes = []
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if macro["class"] == "BLOCK":
            x1, y1, x2, y2 = macro_box(component, macro)
            boxes.append((name, x1 - halo + 0.001, y1 - halo + 0.001, x2 + halo - 0.001, y2 + halo - 0.001))
    intruders = []
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if macro["class"] == "BLOCK" or "x" not in component:
            continue
        x1, y1 = component["x"], component["y"]
        x2, y2 = x1 + macro["size"][0], y1 + macro["size"][1]
        for box in boxes:
            if x1 < box[3] and box[1] < x2 and y1 < box[4] and box[2] < y2:
                intruders.append(f"{name} in the halo of {box[0]}")
                break
    report.check("keep-outs", not intruders, f"halo {halo} um around every macro" + ("; " + ", ".join(intruders[:5]) if intruders else ""))


class Netlist:
    """Driver and load lookup over the DEF's nets"""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.drivers = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        macro = self.macros.get(self.master(inst))
        if macro is None or pin not in macro["pins"]:
            raise Failure(f"no LEF pin {pin} on {inst}")
        return macro["pins"][pin]["direction"]

    def driver(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        return self.drivers.get(net) if net else None

    def clock_root(self, inst):
        source = (inst, "CLK")
        for _ in range(64):
            driver = self.driver(*source)
            if driver is None:
                return "undriven"
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if re.match(r"(BUF|INV|HB|CKINV)", master):
                source = (driver[0], "A")
            elif master.startswith("ICG"):
                source = (driver[0], "CLK")
            else:
                return f"{driver[0]}/{driver[1]}"
        return "loop"

    def through_buffers(self, inst, pin):
        """Follow a load pin back through buffers and inverters and return the first other driver"""
        source = (inst, pin)
        for _ in range(64):
            driver = self.driver(*source)
            if driver is None or driver[0] == "PIN" or not re.match(r"(BUF|HB|INV)", self.master(driver[0])):
                return driver
            source = (driver[0], "A")
        return None


def is_scan_flop(macros, master):
    pins = macros.get(master, {}).get("pins", {})
    return "SE" in pins and "SI" in pins


def check_chains(report, design, macros, settings, level):
    netlist = Netlist(design, macros)
    exclude = settings["scan_exclude"].split()
    first_patterns = settings["sync_first_stage"].split()
    flops = {name for name, c in design["components"].items() if is_scan_flop(macros, c["master"])
             and not any(fnmatch.fnmatchcase(name, p) for p in exclude)}
    ceiling = int(settings["scan_chain_ceiling"])
    plan = int(settings["scan_chain_limit"])
    outs = sorted((p for p in design["pins"] if bus_name(p) == "scan_out"), key=lambda p: int(re.search(r"\d+", p).group()))
    ins = {p for p in design["pins"] if bus_name(p) == "scan_in"}
    report.check("scan ports", len(outs) > 0 and len(outs) == len(ins), f"{len(ins)} scan_in, {len(outs)} scan_out")
    seen = set()
    chains = []
    through_tiles = 0
    problems = []
    for port in outs:
        driver = netlist.through_buffers("PIN", port)
        members = []
        while driver is not None and driver[0] != "PIN":
            inst, pin = driver
            if design["components"][inst]["master"] == settings.get("tile_master"):
                through_tiles += 1
                members = None
                break
            if inst not in flops or pin not in ("QN", "Q"):
                problems.append(f"{port} reaches {inst}/{pin}, which is no scan flop output")
                members = None
                break
            if inst in seen:
                problems.append(f"{inst} is on two chains")
                members = None
                break
            seen.add(inst)
            members.append(inst)
            driver = netlist.through_buffers(inst, "SI")
        if members is None:
            continue
        if driver is None:
            problems.append(f"{port} does not reach a scan_in port")
            continue
        if not members:
            problems.append(f"{port} is not stitched")
            continue
        members.reverse()
        chains.append((port, driver[1], members))
    if not chains and level == "tile":
        problems.append("no stitched chain")
    unscanned = sorted(name for name, c in design["components"].items()
                       if re.match(r"(DFF|DHL|DLL)", c["master"]) and not any(fnmatch.fnmatchcase(name, p) for p in exclude))
    if unscanned:
        problems.append(f"{len(unscanned)} flops without scan, such as {unscanned[0]}")
    unchained = flops - seen
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}")
    report.check("chain tracing", not problems, f"{len(chains)} chains traced from scan_out to scan_in"
                 + (f", {through_tiles} pass through tiles" if through_tiles else "") + ("; " + "; ".join(problems[:5]) if problems else ""))
    longest = max((len(c[2]) for c in chains), default=0)
    report.check("chain length", longest <= ceiling,
                 f"longest {longest} flops, specification's ceiling {ceiling}, planned {plan}"
                 + ("" if longest <= plan else f"; over the planned {plan}"))
    mixed = []
    first_stage_ends = []
    for port, source, members in chains:
        roots = {netlist.clock_root(member) for member in members}
        if len(roots) != 1:
            mixed.append(f"{port} on {len(roots)} clocks")
        last = members[-1]
        data = netlist.driver(last, "D")
        other_domain = data is not None and data[0] in flops and netlist.clock_root(data[0]) != netlist.clock_root(last)
        if other_domain or any(fnmatch.fnmatchcase(last, p) for p in first_patterns):
            first_stage_ends.append(f"{port} ends on {last}")
    report.check("chain phases", not mixed and bool(chains), "each chain on one clock root" + ("; " + ", ".join(mixed) if mixed else ""))
    report.check("chain ends", not first_stage_ends, "no chain ends on a synchroniser first stage"
                 + ("; " + ", ".join(first_stage_ends) if first_stage_ends else ""))
    enable_wrong = []
    for flop in flops:
        driver = netlist.through_buffers(flop, "SE")
        if driver != ("PIN", "scan_en"):
            enable_wrong.append(flop)
    report.check("scan enable", not enable_wrong, f"{len(flops) - len(enable_wrong)} of {len(flops)} SE pins on scan_en")
    needed = math.ceil(len(flops) / plan)
    report.check("chain count", len(chains) >= needed, f"{len(chains)} chains for {len(flops)} flops, {needed} needed at {plan}")


def read_spare_list(path, design):
    """Return the spare cells' masters and dont_touch flags, which the flow lists beside its DEF"""
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3 or words[2] not in ("0", "1") or not SPARE_CELL.match(words[0]):
                raise Failure(f"{path}:{number} cannot be read: {line.strip()}")
            entries[words[0]] = {"master": words[1], "dont_touch": words[2] == "1"}
    in_def = {name for name in design["components"] if SPARE_CELL.match(name)}
    if set(entries) != in_def:
        raise Failure(f"{path} lists {len(entries)} spare cells and the DEF holds {len(in_def)}")
    return entries


def read_used_list(path):
    """Return the spares that an ECO lists as used, in the order of the list"""
    used = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if len(words) != 5:
                    raise ValueError
                used.append({"cell": words[0], "name": words[1], "master": words[2],
                             "centre": (float(words[3]), float(words[4]))})
            except ValueError:
                raise Failure(f"{path}:{number} cannot be read: {line.strip()}")
    if not used:
        raise Failure(f"{path} names no spare cell")
    return used


def check_spares(report, design, macros, settings, spare_path, used_path=None):
    entries = read_spare_list(spare_path, design)
    used_list = read_used_list(used_path) if used_path else None
    used = {item["name"]: item for item in used_list} if used_list else {}
    netlist = Netlist(design, macros)
    vt = settings["spare_vt"]
    tie_master = f"{settings['spare_tie']}_ASAP7_75t_{vt}"
    tie_limit = int(settings["spare_tie_loads"])
    pitch_limit = float(settings["spare_pitch_limit"])
    words = settings["spare_content"].split()
    content = {f"{kind}_ASAP7_75t_{vt}": int(count) for kind, count in zip(words[0::2], words[1::2])}

    # Group the spare cells
    groups = defaultdict(list)
    for name in entries:
        groups[SPARE_CELL.match(name).group(1)].append(name)
    report.check("spare groups", bool(groups), f"{len(groups)} groups")
    if not groups:
        return

    # Compare each group's content with the settings
    # Spare flops are not dont_touch, so timing repair may resize them like any other flop, and a flop of
    # another drive strength of its kind counts as the one that was placed.
    def kind(master):
        return re.sub(r"x\d+(_ASAP7)", r"x1\1", master) if "SI" in macros[master]["pins"] else master

    wrong = []
    for group, names in sorted(groups.items()):
        counts = defaultdict(int)
        for name in names:
            master = design["components"][name]["master"]
            if master != tie_master:
                counts[kind(master)] += 1
        if dict(counts) != content:
            wrong.append(group)
    per_group = sum(content.values())
    report.check("spare content", not wrong, f"each group holds {per_group} cells of {len(content)} kinds besides its tie cells"
                 + (f"; differs in {', '.join(wrong[:5])}" if wrong else ""))

    # Check that inputs are tied low within the group and outputs are open
    # The used spares of an ECO are exempt on their rewired pins only; their other inputs stay on the ties.
    loose = []
    tie_loads = defaultdict(int)
    rewired = defaultdict(list)
    driven = defaultdict(int)
    touched = set()
    for name, entry in entries.items():
        master = design["components"][name]["master"]
        group = SPARE_CELL.match(name).group(1)
        pins = macros[master]["pins"]
        is_flop = "SI" in pins
        listed = name in used
        if master == tie_master:
            continue
        for pin, info in pins.items():
            if pin in ("VDD", "VSS"):
                continue
            net = netlist.pin_net.get((name, pin))
            if info["direction"] == "OUTPUT":
                loads = [c for c in design["nets"].get(net, []) if c != (name, pin)] if net else []
                if is_flop:
                    continue
                if listed:
                    driven[name] = len(loads)
                elif loads:
                    loose.append(f"{name}/{pin} drives {len(loads)} pins")
                    touched.add(name)
                elif net and used_list:
                    loose.append(f"{name}/{pin} is on net {net}")
                    touched.add(name)
                continue
            if is_flop and pin in ("CLK", "SE", "SI"):
                continue
            driver = netlist.drivers.get(net) if net else None
            tied = driver is not None and driver[0] != "PIN" and design["components"][driver[0]]["master"] == tie_master
            if tied and driver[0].startswith(f"spare_{group}_"):
                tie_loads[driver[0]] += 1
            elif listed and driver is not None and not tied:
                rewired[name].append(pin)
            elif listed and driver is None:
                loose.append(f"{name}/{pin} is on no driven net")
            else:
                loose.append(f"{name}/{pin} is not on a tie cell of its group")
                touched.add(name)
    over = [tie for tie, count in tie_loads.items() if count > tie_limit]
    exempt = (f"; {sum(map(len, rewired.values()))} rewired inputs of {len(rewired)} used spares exempt" if used_list else "")
    report.check("spare ties", not loose and not over,
                 f"{sum(tie_loads.values())} inputs on {len(tie_loads)} tie cells, at most {max(tie_loads.values(), default=0)} "
                 f"a tie cell (limit {tie_limit}), gate outputs open" + exempt
                 + ("; " + ", ".join((loose + [f"{tie} over the limit" for tie in over])[:5]) if loose or over else ""))

    # Check dont_touch on gates and tie cells, and the clock of the flops
    touchable = sorted(name for name, entry in entries.items()
                       if "SI" not in macros[design["components"][name]["master"]]["pins"] and not entry["dont_touch"])
    flops = [name for name in entries if "SI" in macros[design["components"][name]["master"]]["pins"]]
    if used_list:
        held = sorted(name for name in flops if entries[name]["dont_touch"] and name not in used)
        report.check("spare dont_touch", not touchable and not held,
                     f"every spare gate and tie cell is dont_touch, the {len(set(flops) - set(used))} unused spare flops are not"
                     + (f"; {len(touchable)} gates or tie cells are not, such as {touchable[0]}" if touchable else "")
                     + (f"; {len(held)} unused flops are, such as {held[0]}" if held else ""))
    else:
        report.check("spare dont_touch", not touchable, f"every spare gate and tie cell is dont_touch"
                     + (f"; {len(touchable)} are not, such as {touchable[0]}" if touchable else ""))
    roots = defaultdict(int)
    for name, component in design["components"].items():
        if is_scan_flop(macros, component["master"]) and not SPARE_CELL.match(name):
            roots[netlist.clock_root(name)] += 1
    main_root = max(roots, key=roots.get) if roots else None
    off_clock = [name for name in flops if netlist.clock_root(name) != main_root]
    report.check("spare flops", bool(flops) and not off_clock,
                 f"{len(flops)} spare flops clocked from {main_root}, the root of {roots.get(main_root, 0)} flops"
                 + (f"; {len(off_clock)} are not, such as {off_clock[0]}" if off_clock else ""))

    # Measure the reach of the groups over the level's cells
    centres = {}
    cells = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None or macro["class"] == "BLOCK" or component["status"] == "UNPLACED":
            continue
        centre = (component["x"] + macro["size"][0] / 2, component["y"] + macro["size"][1] / 2)
        match = SPARE_CELL.match(name)
        if match:
            centres.setdefault(match.group(1), []).append(centre)
        elif not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            cells.append(centre)
    centres = {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for group, points in centres.items()}
    points = list(centres.values())
    worst = 0.0
    for x, y in cells:
        worst = max(worst, min(max(abs(x - gx), abs(y - gy)) for gx, gy in points))
    reach = pitch_limit / 2
    report.check("spare reach", worst <= reach + 2,
                 f"every cell has a group within {worst:.1f} um in x and in y, target about {reach:.0f} um (at most {reach + 2:.0f})")

    # Rebuild the grid of windows over the free rows from the groups' column and row indices
    x_min, y_min, x_max, y_max = core_box(design)
    columns = max(int(SPARE_CELL.match(f"spare_{g}_").group(2)) for g in groups) + 1
    grid_rows = max(int(SPARE_CELL.match(f"spare_{g}_").group(3)) for g in groups) + 1
    pitch_x = (x_max - x_min) / columns
    pitch_y = (y_max - y_min) / grid_rows
    outside = []
    for group, (gx, gy) in centres.items():
        column, row = (int(v) for v in SPARE_CELL.match(f"spare_{group}_").groups()[1:])
        wx1, wy1 = x_min + column * pitch_x, y_min + row * pitch_y
        if not (wx1 - 2 <= gx <= wx1 + pitch_x + 2 and wy1 - 2 <= gy <= wy1 + pitch_y + 2):
            outside.append(group)
    empty = []
    for column in range(columns):
        for row in range(grid_rows):
            if f"c{column:02d}r{row}" in groups:
                continue
            wx1, wy1 = x_min + column * pitch_x, y_min + row * pitch_y
            if any(r[0] < wx1 + pitch_x and r[2] > wx1 and wy1 <= r[1] < wy1 + pitch_y for r in design["rows"]):
                empty.append(f"c{column:02d}r{row}")
    report.check("spare pitch", pitch_x <= pitch_limit and pitch_y <= pitch_limit and not outside and not empty,
                 f"{columns} x {grid_rows} windows of {pitch_x:.2f} x {pitch_y:.2f} um over the rows, limit {pitch_limit:.0f} um, "
                 f"each group in its window" + (f"; outside: {', '.join(outside[:5])}" if outside else "")
                 + (f"; windows with rows and no group: {', '.join(empty[:5])}" if empty else ""))

    # Count the spare share of the placed cells
    placed = sum(1 for c in design["components"].values()
                 if c["status"] != "UNPLACED" and macros.get(c["master"], {}).get("class") != "BLOCK"
                 and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP")))
    share = len(entries) / placed if placed else 1.0
    report.check("spare share", share <= 0.02,
                 f"{len(entries)} spare cells ({len(flops)} flops) of {placed} placed cells, {placed - len(entries)} without spares, "
                 f"{100 * share:.2f}% (limit 2%), taps, fill and decaps left out")

    if used_list:
        check_spare_use(report, design, macros, entries, groups, used_list, rewired, driven, touched, tie_master, kind, vt)


def check_spare_use(report, design, macros, entries, groups, used_list, rewired, driven, touched, tie_master, kind, vt):
    """Hold the ECO's list of used spares to the DEF and report what each group has left"""
    problems = []
    seen = set()
    counted = set()
    good = []
    for item in used_list:
        name = item["name"]
        component = design["components"].get(name)
        if name in seen:
            problems.append(f"{name} listed twice")
            continue
        seen.add(name)
        if name not in entries or component is None:
            problems.append(f"{name} ({item['cell']}) is no spare cell of the DEF")
            continue
        master = component["master"]
        if master == tie_master:
            problems.append(f"{name} is a tie cell")
            continue
        if master != item["master"]:
            problems.append(f"{name} is {master}, listed as {item['master']}")
            continue
        counted.add(name)
        box = macro_box(component, macros[master])
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if max(abs(centre[0] - item["centre"][0]), abs(centre[1] - item["centre"][1])) > 0.011:
            problems.append(f"{name} is at {centre[0]:.3f} {centre[1]:.3f} um, listed at {item['centre'][0]:.2f} {item['centre'][1]:.2f}")
        is_flop = "SI" in macros[master]["pins"]
        if not rewired.get(name):
            problems.append(f"{name} ({item['cell']}) is listed and still tied")
        elif not is_flop and not driven.get(name):
            problems.append(f"{name} ({item['cell']}) drives no load")
        elif not entries[name]["dont_touch"]:
            problems.append(f"{name} ({item['cell']}) is not dont_touch")
        else:
            good.append(name)
    unlisted = sorted(touched - seen)
    if unlisted:
        problems.append(f"in use and not listed: {', '.join(unlisted[:5])}" + (f" and {len(unlisted) - 5} more" if len(unlisted) > 5 else ""))

    # Count the use and the content left per group
    def short(master):
        return kind(master).replace(f"_ASAP7_75t_{vt}", "")

    by_group = defaultdict(list)
    for name in counted:
        by_group[SPARE_CELL.match(name).group(1)].append(name)
    for group in sorted(by_group):
        used_kinds = defaultdict(int)
        for name in by_group[group]:
            used_kinds[short(design["components"][name]["master"])] += 1
        left = {}
        for name in groups[group]:
            master = design["components"][name]["master"]
            if master != tie_master and name not in by_group[group]:
                left[short(master)] = left.get(short(master), 0) + 1
        placed_kinds = list(dict.fromkeys(short(design["components"][name]["master"]) for name in groups[group]
                                          if design["components"][name]["master"] != tie_master))
        spent = [k for k in placed_kinds if k not in left]
        kinds = ", ".join(k if used_kinds[k] == 1 else f"{used_kinds[k]} {k}" for k in sorted(used_kinds))
        print(f"  spare use {group}: {len(by_group[group])} used ({kinds}), left "
              + ", ".join(f"{k} {left[k]}" for k in placed_kinds if k in left)
              + (f"; none left of {', '.join(spent)}" if spent else ""), flush=True)
    summary = f"{len(good)} of {len(used_list)} listed spares in use in {len(by_group)} of {len(groups)} groups"
    if problems:
        summary += "; " + "; ".join(problems[:5])
    else:
        summary += ", each with its listed master and place, rewired and dont_touch; no other spare touched"
    report.check("spare use", not problems, summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", nargs="?", choices=sorted(LEVELS) + sorted(LEVEL_NAMES))
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--level", dest="level_option", choices=sorted(LEVELS) + sorted(LEVEL_NAMES))
    parser.add_argument("--def", dest="def_option")
    parser.add_argument("--spares", help="spare list beside the DEF (default: the DEF's name with .spares)")
    parser.add_argument("--spares-only", action="store_true", help="check the spare targets alone, as on a routed DEF")
    parser.add_argument("--used", help="an ECO's list of the spares it used, one line a cell: plan cell, instance, master, x, y")
    args = parser.parse_args()
    args.level = LEVEL_NAMES.get(args.level_option or args.level, args.level_option or args.level)
    args.def_file = args.def_option or args.def_file
    if args.level is None or args.def_file is None:
        parser.error("give a level and a DEF")
    report = Report()
    try:
        print(f"reading settings of the {args.level} level", flush=True)
        settings = read_settings(args.level)
        lefs = [settings["tech_lef"], *settings["cell_lefs"].split(), settings["sram_lef"]]
        if args.level == "top":
            lefs.append(settings["tile_lef"])
        print(f"reading {len(lefs)} LEF files and {args.def_file}", flush=True)
        macros = read_lef(lefs)
        design = read_def(args.def_file, float(settings["row_height"]))
        spare_path = args.spares or re.sub(r"\.def$", "", args.def_file) + ".spares"
        if args.spares_only:
            check_spares(report, design, macros, settings, spare_path, args.used)
            print(f"{report.failures} failed", flush=True)
            return 1 if report.failures else 0
        core = check_utilization(report, design, macros, settings) if args.level == "tile" else core_box(design)
        if args.level == "tile":
            check_square(report, design, core, settings)
            check_tile_pins(report, design, settings)
        else:
            spine = check_macros(report, design, macros, settings)
            check_keepouts(report, design, macros, settings)
            check_block_pins(report, design, settings, spine)
        check_layers(report, design, settings, args.level)
        check_chains(report, design, macros, settings, args.level)
        check_spares(report, design, macros, settings, spare_path, args.used)
    except (Failure, OSError, KeyError, ValueError, AttributeError, IndexError, ZeroDivisionError) as error:
        print(f"FAIL could not finish: {type(error).__name__}: {error}", flush=True)
        return 2
    print(f"{report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
