#!/usr/bin/env python3
"""Copy the release 1.0 sources, apply the ECO's patches and write the copy's design description.

The RTL, bench, reference model and design description are copied into the
output folder, every patch in the ECO folder is applied there in name order
with patch -p1, and the copied design description then gets the copied files'
paths. A patch that does not apply cleanly stops the script.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model/reference"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="folder of the patched copy")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patches", default="eco")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    for folder in COPIED:
        shutil.copytree(folder, os.path.join(args.out, folder), ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copy(args.design, os.path.join(args.out, "design.json"))

    patches = sorted(name for name in os.listdir(args.patches) if name.endswith(".patch"))
    if not patches:
        sys.exit(f"{args.patches}: no patch to apply")
    for name in patches:
        path = os.path.abspath(os.path.join(args.patches, name))
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", args.out,
                                 "-i", path], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or ".rej" in result.stdout:
            sys.exit(f"{name} does not apply: {result.stderr.strip()}")

    def moved(path):
        copied = os.path.join(args.out, path)
        return copied if any(path == f or path.startswith(f + "/") for f in COPIED) and os.path.exists(copied) else path

    design = json.load(open(os.path.join(args.out, "design.json")))
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    with open(os.path.join(args.out, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
