#!/usr/bin/env python3
"""Floorplan picture of a placed block"""

import argparse
import re
import struct
import zlib

COLOURS = {
    "background": (16, 16, 24),
    "core": (40, 40, 52),
    "cell": (150, 150, 160),
    "clock": (90, 200, 230),
    "highlight": (255, 60, 60),
    "sram": (120, 200, 90),
    "sram_edge": (40, 110, 30),
    "tile": (150, 185, 225),
    "tile_edge": (40, 70, 120),
    "tile_pin": (200, 50, 150),
    "port": (255, 190, 40),
}
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_lef(paths):
    """Return each macro's size and pin centres in microns"""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "pins": []}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "RECT" and len(words) >= 5:
                x1, y1, x2, y2 = map(float, words[1:5])
                macros[macro]["pins"].append(((x1 + x2) / 2, (y1 + y2) / 2))
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return macros


def read_def(path):
    """Return the die, the units, the placed components and the port locations"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section)
    section = text[text.index("\nPINS"):text.index("END PINS")]
    ports = [(int(x), int(y)) for x, y in re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", section)]
    return units, die, components, ports


def orient_point(x, y, width, height, orient):
    if orient in ("N", "R0"):
        return x, y
    if orient in ("FS", "MX"):
        return x, height - y
    if orient in ("S", "R180"):
        return width - x, height - y
    if orient in ("FN", "MY"):
        return width - x, y
    raise ValueError(f"orientation {orient} is not drawn")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--highlight", help="prefix of the instances drawn in red")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    units, die, components, ports = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(x1, y1, x2, y2, colour, minimum=1):
        left = int((x1 - die[0]) * scale)
        right = max(left + minimum, int((x2 - die[0]) * scale))
        top = height - max(int((y2 - die[1]) * scale), int((y1 - die[1]) * scale) + minimum)
        bottom = height - int((y1 - die[1]) * scale)
        for row in range(max(0, top), min(height, bottom)):
            start = (row * width + max(0, left)) * 3
            count = min(width, right) - max(0, left)
            if count > 0:
                pixels[start:start + count * 3] = bytes(colour) * count

    def outline(x1, y1, x2, y2, colour):
        step = 1 / scale
        fill(x1, y1, x2, y1 + step, colour)
        fill(x1, y2 - step, x2, y2, colour)
        fill(x1, y1, x1 + step, y2, colour)
        fill(x2 - step, y1, x2, y2, colour)

    # Core, standard cells, then macros over them
    fill(die[0], die[1], die[2], die[3], COLOURS["core"])
    blocks = []
    highlighted = []
    for name, master, x, y, orient in components:
        if master not in macros or SKIPPED.match(master):
            continue
        size_x, size_y = (value * units for value in macros[master]["size"])
        if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
            size_x, size_y = size_y, size_x
        x, y = int(x), int(y)
        if "_ASAP7_75t_" not in master:
            blocks.append((name, master, x, y, orient, size_x, size_y))
        elif args.highlight and name.startswith(args.highlight):
            highlighted.append((x, y, size_x, size_y))
        else:
            colour = COLOURS["clock"] if name.startswith(("clkbuf", "clkload", "clknet")) else COLOURS["cell"]
            fill(x, y, x + size_x, y + size_y, colour)
    for name, master, x, y, orient, size_x, size_y in blocks:
        kind = "sram" if master.startswith("fakeram") or "regfile" in master else "tile"
        fill(x, y, x + size_x, y + size_y, COLOURS[kind])
        outline(x, y, x + size_x, y + size_y, COLOURS[kind + "_edge"])
        if kind == "tile" and orient in ("N", "FS", "S", "FN"):
            lef_width, lef_height = macros[master]["size"]
            for pin_x, pin_y in macros[master]["pins"]:
                px, py = orient_point(pin_x, pin_y, lef_width, lef_height, orient)
                fill(x + px * units, y + py * units, x + px * units, y + py * units, COLOURS["tile_pin"], minimum=2)
    for x, y, size_x, size_y in highlighted:
        fill(x, y, x + size_x, y + size_y, COLOURS["highlight"], minimum=2)
    for x, y in ports:
        half = 1.5 / scale
        fill(x - half, y - half, x + half, y + half, COLOURS["port"], minimum=3)

    write_png(args.png, width, height, pixels)
    print(f"picture: {args.png}, {width} x {height} pixels, {len(blocks)} macros, {len(ports)} ports, "
          f"{len(highlighted)} highlighted cells", flush=True)


if __name__ == "__main__":
    main()
