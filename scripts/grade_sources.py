#!/usr/bin/env python3
"""Build the source folder of the 136.08 MHz speed grade from the release 1.1 sources.

The RTL, bench and reference model of release 1.1's patched copy are copied
into the output folder, the grade's own patches (if any) are applied there in
name order with patch -p1, and the grade's constraints and design description
are put at their usual paths, constraints/ and design.json. The copied design
description then names the copied files by their paths from the project's
root, as the sign-off runs read it from there. A patch that does not apply
cleanly, or a design description whose clocks differ from the grade's SDC,
stops the script.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model/reference"]


def sdc_periods(path):
    """create_clock periods of an SDC, by clock name, in the order written."""
    periods = {}
    for line in open(path):
        match = re.match(r"\s*create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="source folder of the grade")
    parser.add_argument("--release-sources", default="build/eco/src", help="release 1.1's patched copy")
    parser.add_argument("--grade", default="grade136", help="the grade's own folder")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    for folder in COPIED:
        source = os.path.join(args.release_sources, folder)
        if not os.path.isdir(source):
            sys.exit(f"{source} is missing: build the release 1.1 sources first")
        shutil.copytree(source, os.path.join(args.out, folder), ignore=shutil.ignore_patterns("__pycache__"))

    patch_dir = os.path.join(args.grade, "patches")
    patches = sorted(name for name in os.listdir(patch_dir) if name.endswith(".patch")) if os.path.isdir(patch_dir) else []
    for name in patches:
        path = os.path.abspath(os.path.join(patch_dir, name))
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", args.out,
                                 "-i", path], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or ".rej" in result.stdout:
            sys.exit(f"{name} does not apply: {result.stderr.strip()}")

    shutil.copytree(os.path.join(args.grade, "constraints"), os.path.join(args.out, "constraints"))

    design = json.load(open(os.path.join(args.grade, "design.json")))
    periods = sdc_periods(os.path.join(args.grade, "constraints", "merestone_xbar.func.sdc"))
    clocks = [(clock["port"], clock["period_ns"]) for clock in design["clocks"]]
    if clocks != list(periods.items()):
        sys.exit(f"the design description's clocks {clocks} are not the functional SDC's {list(periods.items())}")

    def moved(path):
        copied = os.path.join(args.out, path)
        if any(path == f or path.startswith(f + "/") for f in COPIED):
            if not os.path.exists(copied):
                sys.exit(f"{path} is not in the release 1.1 sources")
            return copied
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    with open(os.path.join(args.out, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"grade sources: {args.out}, clk {periods.get('clk')} ns, {len(patches)} patches of the grade")


if __name__ == "__main__":
    main()
