#!/usr/bin/env python3
"""Draw the global router's congestion report over the placed macros as a PNG."""

import argparse
import os
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def macro_sizes():
    folder = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = {}
    for name in MACROS:
        text = (folder / f"{name}.lef").read_text()
        found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % name, text, re.S)
        if not found:
            sys.exit(f"congestion_map: no SIZE for {name}")
        sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sizes = macro_sizes()
    macros = []
    pattern = r"-\s+\S+\s+(%s)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)" % "|".join(MACROS)
    for master, x, y, orient in re.findall(pattern, text):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        macros.append((x0, y0, x0 + width, y0 + height))
    if not macros:
        sys.exit(f"congestion_map: no SRAM placed in {path}")
    return die, macros


def read_congestion(path):
    boxes = []
    entry = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("violation type:"):
            entry = {"kind": line.split(":", 1)[1].strip()}
        elif line.startswith("comment:") and entry is not None:
            found = re.search(r"congestion:(\d+)", line)
            if not found:
                sys.exit(f"congestion_map: unparsed line in {path}: {line}")
            entry["excess"] = int(found.group(1))
        elif line.startswith("bbox") and entry is not None:
            found = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if not found or "excess" not in entry:
                sys.exit(f"congestion_map: unparsed line in {path}: {line}")
            boxes.append((entry["kind"], entry["excess"], *map(float, found.groups())))
            entry = None
    return boxes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("congestion")
    parser.add_argument("png")
    parser.add_argument("--resolution", type=float, default=4.0, help="microns per pixel")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    boxes = read_congestion(args.congestion)
    scale = 1.0 / args.resolution
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.int32)

    def span(x0, y0, x1, y1):
        columns = slice(int((x0 - die[0]) * scale), max(int((x1 - die[0]) * scale), int((x0 - die[0]) * scale) + 1))
        rows = slice(height - max(int((y1 - die[1]) * scale), int((y0 - die[1]) * scale) + 1),
                     height - int((y0 - die[1]) * scale))
        return rows, columns

    for box in macros:
        pixels[span(*box)] = (170, 170, 170)

    # red for horizontal, blue for vertical, darker with more tracks over capacity
    heat = numpy.zeros((height, width, 2), dtype=numpy.int32)
    for kind, excess, *box in boxes:
        plane = 0 if kind.lower().startswith("horizontal") else 1
        rows, columns = span(*box)
        heat[rows, columns, plane] = numpy.maximum(heat[rows, columns, plane], excess)
    for plane, colour in ((0, (220, 0, 0)), (1, (0, 0, 220))):
        level = numpy.clip(heat[:, :, plane] / 6.0, 0.0, 1.0)
        hot = level > 0
        for channel in range(3):
            target = colour[channel] * level + 255 * (1 - level) * 0.5
            pixels[:, :, channel] = numpy.where(hot, target, pixels[:, :, channel])

    pixels[0, :] = pixels[-1, :] = pixels[:, 0] = pixels[:, -1] = 0
    write_png(args.png, pixels)
    kinds = {}
    for kind, excess, *_ in boxes:
        kinds.setdefault(kind, []).append(excess)
    for kind, values in sorted(kinds.items()):
        print(f"congestion_map: {kind}: {len(values)} gcell edges, {sum(values)} tracks over, worst {max(values)}")
    print(f"congestion_map: wrote {args.png}")


if __name__ == "__main__":
    main()
