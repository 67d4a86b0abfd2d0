#!/usr/bin/env python3
"""Picture of the spares that the ECO rewired and of their nets"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from floorplan_picture import orient_point, read_def, read_lef, write_png  # noqa: E402

COLOURS = {
    "background": (16, 16, 24),
    "cell": (70, 70, 82),
    "spare": (230, 150, 40),
    "used": (255, 50, 50),
    "pin": (255, 255, 255),
    "M1": (120, 120, 255), "M2": (80, 200, 255), "M3": (80, 230, 140), "M4": (200, 230, 60),
    "M5": (255, 170, 60), "M6": (255, 100, 180), "M7": (190, 120, 255),
}
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_wires(path, names):
    """Return the routed segments of the named nets as (layer, x1, y1, x2, y2) in database units"""
    text = open(path).read()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    wires = {}
    for entry in section.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        segments = []
        for route in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = route.split()
            if not words:
                continue
            layer = words[0]
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for start, end in zip(points, points[1:]):
                segments.append((layer, *start, *end))
        wires[match.group(1).replace("\\", "")] = segments
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spares", help="the ECO's list of used spares")
    parser.add_argument("nets", help="the ECO's list of touched nets")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--margin", type=float, default=6.0, help="microns around the rewired wires")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    units, die, components, ports = read_def(args.def_file)
    used = {line.split()[1].replace("\\", "") for line in open(args.spares) if line.strip()}
    nets = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    wires = read_wires(args.def_file, {name for name in nets if "_low_" not in name})
    if not used or not wires:
        print(f"picture: FAIL no used spares or no wires in {args.def_file}")
        sys.exit(1)

    # Frame the used spares and the new nets; the tapped nets are drawn where they cross the frame
    new = [segment for name, segments in wires.items() if name.startswith("eco_") for segment in segments]
    xs = [value for segment in new for value in (segment[1], segment[3])]
    ys = [value for segment in new for value in (segment[2], segment[4])]
    placed = {name: (master, int(x), int(y), orient) for name, master, x, y, orient in components}
    for name in used:
        xs.append(placed[name][1])
        ys.append(placed[name][2])
    margin = args.margin * units
    frame = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    scale = args.width / (frame[2] - frame[0])
    width = args.width
    height = int(round((frame[3] - frame[1]) * scale))
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(x1, y1, x2, y2, colour, minimum=1):
        left = int((min(x1, x2) - frame[0]) * scale)
        right = max(left + minimum, int((max(x1, x2) - frame[0]) * scale))
        low = int((min(y1, y2) - frame[1]) * scale)
        high = max(int((max(y1, y2) - frame[1]) * scale), low + minimum)
        for row in range(max(0, height - high), min(height, height - low)):
            start = (row * width + max(0, left)) * 3
            count = min(width, right) - max(0, left)
            if count > 0:
                pixels[start:start + count * 3] = bytes(colour) * count

    # Cells, then the spares of the kit, then the used ones
    for name, (master, x, y, orient) in placed.items():
        if master not in macros or SKIPPED.match(master) or "_ASAP7_75t_" not in master:
            continue
        size_x, size_y = (value * units for value in macros[master]["size"])
        if x > frame[2] or y > frame[3] or x + size_x < frame[0] or y + size_y < frame[1]:
            continue
        colour = COLOURS["used"] if name in used else COLOURS["spare"] if name.startswith("spare_") else COLOURS["cell"]
        fill(x + units * 0.02, y + units * 0.02, x + size_x - units * 0.02, y + size_y - units * 0.02, colour)
        if name in used:
            lef_width, lef_height = macros[master]["size"]
            for pin_x, pin_y in macros[master]["pins"]:
                px, py = orient_point(pin_x, pin_y, lef_width, lef_height, orient)
                fill(x + px * units, y + py * units, x + px * units, y + py * units, COLOURS["pin"], minimum=2)

    # Wires of the touched nets, lower layers first
    drawn = 0
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        for segments in wires.values():
            for segment in segments:
                if segment[0] == layer:
                    fill(*segment[1:], COLOURS[layer], minimum=2)
                    drawn += 1
    write_png(args.png, width, height, pixels)
    print(f"picture: {args.png}, {width} x {height} pixels, {len(used)} used spares, {len(wires)} nets, "
          f"{drawn} wire segments, frame {frame[2] / units - frame[0] / units:.1f} x "
          f"{frame[3] / units - frame[1] / units:.1f} um", flush=True)


if __name__ == "__main__":
    main()
