#!/usr/bin/env python3
"""Write the starting floorplan of a new layout in an existing outline, from that layout's floorplan DEF.

The output DEF keeps the die area, rows, tracks and gcell grid, the macros
(components of the masters given) with their places, and every signal pin with its
shape and place; standard cells, nets, supply pins and supply wiring are left out. The
router reads it with read_def -floorplan_initialize. A macro or pin section
that is missing, or a macro that is not placed, stops the script.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("floorplan_def", help="floorplan DEF of the layout whose outline is kept")
    parser.add_argument("--macro", action="append", required=True, help="master name of a macro to keep")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    lines = open(args.floorplan_def).read().splitlines()
    out = []
    section = None
    counts = {"ROW": 0, "TRACKS": 0, "macros": 0, "pins": 0}
    component = []
    components = []
    pins = []
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if section is None:
            if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "GCELLGRID"):
                out.append(line)
            elif word in ("ROW", "TRACKS"):
                out.append(line)
                counts[word] += 1
            elif word == "COMPONENTS":
                section = "COMPONENTS"
            elif word == "PINS":
                section = "PINS"
            elif word in ("NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                          "REGIONS", "GROUPS"):
                section = "skip:" + word
        elif section == "COMPONENTS":
            if word == "END":
                section = None
                continue
            component.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(component)
                component = []
                fields = text.split()
                if len(fields) >= 3 and fields[2] in args.macro:
                    if not re.search(r"\+ (FIXED|FIRM|PLACED)", text):
                        sys.exit(f"macro {fields[1]} is not placed in {args.floorplan_def}")
                    components.append(text)
                    counts["macros"] += 1
        elif section == "PINS":
            if word == "END":
                section = None
                continue
            if line.lstrip().startswith("- "):
                pins.append([])
            pins[-1].append(line)
        elif section.startswith("skip:"):
            if word == "END" and line.split()[1:2] == [section[5:]]:
                section = None
    # supply pins come with the grid, which the new layout builds itself
    signal_pins = [pin for pin in pins if not re.search(r"\+ USE (POWER|GROUND)", pin[0])]
    counts["pins"] = len(signal_pins)
    counts["supply pins left out"] = len(pins) - len(signal_pins)
    if not counts["ROW"] or not counts["macros"] or not counts["pins"]:
        sys.exit(f"{args.floorplan_def}: rows, macros or pins missing ({counts})")
    out.append(f"COMPONENTS {counts['macros']} ;")
    out.extend(components)
    out.append("END COMPONENTS")
    out.append(f"PINS {counts['pins']} ;")
    for pin in signal_pins:
        out.extend(pin)
    out.append("END PINS")
    out.append("END DESIGN")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"floorplan start: {counts['ROW']} rows, {counts['TRACKS']} track sets, {counts['macros']} macros, "
          f"{counts['pins']} pins ({counts['supply pins left out']} supply pins left out) from {args.floorplan_def}")


if __name__ == "__main__":
    main()
