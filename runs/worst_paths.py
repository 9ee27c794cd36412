#!/usr/bin/env python3
"""Print the worst setup and hold path of each mode from sign-off's timing reports.

For the run records: reads the setup.rpt and hold.rpt that sign-off writes for
each mode and corner under its timing folder, and prints, for each mode and
check, the worst path over the corners with its corner, slack, start point, end
point and logic levels. Logic levels are the cells of the data path between
the start point and the end point: the launching register and the capturing
register are not counted, an input port's buffer is. A missing report, a
report with no path, or a path that cannot be read stops the script with an
error.
"""

import argparse
import re
import sys
from pathlib import Path

CELL_LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+){2,4}[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def paths(report):
    text = report.read_text(errors="replace")
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.lstrip().startswith("Startpoint:"):
            continue
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            fail(f"{report}: a path without start, end or slack")
        lines = block.splitlines()
        arrival = next((i for i, l in enumerate(lines) if l.rstrip().endswith("data arrival time")), None)
        if arrival is None:
            fail(f"{report}: no data arrival time in the path from {start.group(1)}")
        start_name = start.group(1)
        first = None
        for i, line in enumerate(lines[:arrival]):
            if "external delay" in line:
                first = i + 1
            elif first is None and start_name + "/" in line:
                first = i + 1
        if first is None:
            fail(f"{report}: the start point {start_name} is not on its path")
        cells = []
        for line in lines[first:arrival]:
            m = CELL_LINE.match(line)
            if m and m.group(2) not in ("in", "out"):
                cells.append(m.group(1))
        # the last cell pin is the end point's input; a register start adds its output pin
        if cells and cells[-1].startswith(end.group(1) + "/"):
            cells = cells[:-1]
        if cells and cells[0].startswith(start_name + "/"):
            cells = cells[1:]
        found.append((float(slack.group(1)), start_name, end.group(1), len(cells)))
    if not found:
        fail(f"{report}: no path")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", type=Path, help="sign-off's timing folder, with MODE/CORNER/setup.rpt")
    args = parser.parse_args()
    modes = sorted(p.name for p in args.timing.iterdir() if p.is_dir()) if args.timing.is_dir() else []
    if not modes:
        fail(f"{args.timing}: no mode folders")
    print("mode  check  corner  slack (ns)  logic levels  start  end")
    for mode in modes:
        corners = sorted(p.name for p in (args.timing / mode).iterdir() if p.is_dir())
        if not corners:
            fail(f"{args.timing / mode}: no corner folders")
        for check in ("setup", "hold"):
            worst = None
            for corner in corners:
                report = args.timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    fail(f"{report}: missing")
                for path in paths(report):
                    if worst is None or path[0] < worst[0][0]:
                        worst = (path, corner)
            (slack, start, end, levels), corner = worst
            print(f"{mode}  {check}  {corner}  {slack:+.4f}  {levels}  {start}  {end}")


if __name__ == "__main__":
    main()
