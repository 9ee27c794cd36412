#!/usr/bin/env python3
"""Draw the cells of a placed DEF as a PNG, with a list of cells marked in red.

Macros are drawn as green boxes, other cells as grey by density, and each
marked cell as a red square a few pixels wide, so that single cells show at a
scale where the wiring would hide them.
"""

import argparse
import re
import struct
import sys
import zlib


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--mark", required=True, help="file of cell names, the first word of each line")
    parser.add_argument("--macro", action="append", default=[], help="macro master name with its size in um: NAME:W:H")
    parser.add_argument("--resolution", type=float, default=4.0, help="microns per pixel")
    args = parser.parse_args()

    marked = {line.split()[0] for line in open(args.mark) if line.strip()}
    macros = {}
    for entry in args.macro:
        name, width, height = entry.split(":")
        macros[name] = (float(width), float(height))
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
    if not places:
        sys.exit(f"{args.def_file}: no placed components")

    scale = 1.0 / args.resolution
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    density = [0] * (width * height)
    found = set()
    boxes = []
    for name, master, x, y, orient in places:
        x = (float(x) / units - die[0]) * scale
        y = (float(y) / units - die[1]) * scale
        if master in macros:
            boxes.append((x, y, macros[master][0] * scale, macros[master][1] * scale))
        elif not master.startswith("sg13g2_fill"):
            density[int(height - 1 - y) * width + int(x)] += 1
        if name in marked:
            found.add((name, x, y))
    missing = len(marked) - len({name for name, _, _ in found})
    if missing:
        sys.exit(f"{missing} marked cells are not in {args.def_file}")

    pixels = bytearray(width * height * 3)
    top = max(density) or 1
    for index, count in enumerate(density):
        level = 40 + int(160 * min(1.0, count / (0.5 * top)))
        pixels[index * 3:index * 3 + 3] = bytes((level, level, level))
    for x, y, w, h in boxes:
        for row in range(int(height - 1 - y - h), int(height - 1 - y) + 1):
            for column in range(int(x), int(x + w) + 1):
                if 0 <= row < height and 0 <= column < width:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes((70, 130, 60))
    for _, x, y in found:
        for row in range(int(height - 1 - y) - 2, int(height - 1 - y) + 3):
            for column in range(int(x) - 2, int(x) + 3):
                if 0 <= row < height and 0 <= column < width:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes((230, 30, 30))
    write_png(args.png, width, height, pixels)
    print(f"marked_cells_picture: wrote {args.png}, {len(found)} cells marked")


if __name__ == "__main__":
    main()
