#!/usr/bin/env python3
"""Print the figures of each layout stage as one table, for the run records."""

import argparse
import json
import re
import sys
from pathlib import Path

STAGES = ["2_floorplan", "3_place", "4_cts", "5_1_grt", "5_route", "5_2_eco", "6_final", "6_1_eco"]
COLUMNS = [
    ("stage", None),
    ("WNS slow (ns)", "wns_slow_ns"),
    ("TNS slow (ns)", "tns_slow_ns"),
    ("hold fast (ns)", "hold_fast_ns hold_ns"),
    ("overflow", None),
    ("router markers", "router_markers"),
    ("utilization (%)", "utilization_pct"),
    ("run time (s)", None),
]


def overflow(folder, stem):
    """Global routing overflow from the stage log: tracks over the real capacity, and over the adjusted one."""
    log = folder / f"{stem}.log"
    if not log.exists():
        return ""
    text = log.read_text(errors="replace")
    found = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)", text)
    if not found:
        return "0" if "[INFO GRT-" in text else ""
    edges, tracks, rest = found[-1]
    real = "0" if rest.startswith("all have free tracks") else "over"
    return f"{real} ({tracks} over adjusted)"


def run_time(folder, stem):
    log = folder / f"{stem}.log"
    if not log.exists():
        return ""
    found = re.findall(r": exit \d+ after (\d+) s", log.read_text(errors="replace"))
    return found[-1] if found else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/flow")
    args = parser.parse_args()
    folder = Path(args.folder)
    rows = []
    for stem in STAGES:
        path = folder / f"{stem}.json"
        if not path.exists():
            continue
        figures = json.loads(path.read_text())
        row = []
        for title, key in COLUMNS:
            if title == "stage":
                row.append(stem)
            elif title == "overflow":
                row.append(overflow(folder, stem))
            elif title == "run time (s)":
                row.append(run_time(folder, stem))
            else:
                found = [figures[name] for name in key.split() if name in figures]
                row.append(str(found[0]) if found else "")
        rows.append(row)
    if not rows:
        print(f"flow_report: no stage figures in {folder}")
        return 2
    titles = [title for title, _ in COLUMNS]
    widths = [max(len(title), *(len(row[i]) for row in rows)) for i, title in enumerate(titles)]
    print("  ".join(title.ljust(width) for title, width in zip(titles, widths)))
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
