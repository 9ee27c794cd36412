#!/usr/bin/env python3
"""Draw a DEF of the block as a PNG with OpenROAD's save_image."""

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def kit_lefs():
    platform = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    srams = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"]
    for name in MACROS:
        found = [folder / f"{name}.lef" for folder in (platform, srams) if (folder / f"{name}.lef").exists()]
        if not found:
            sys.exit(f"layout_picture: no LEF of {name} in the kit")
        lefs.append(found[0])
    return lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--resolution", type=float, default=2.0, help="microns per pixel")
    parser.add_argument("--no-supply", action="store_true", help="leave the supply wiring out")
    parser.add_argument("--mark-cells", help="file of instance names, one a line, to highlight")
    parser.add_argument("--mark-nets", help="file of net names, one a line, to highlight")
    args = parser.parse_args()

    commands = [f"read_lef {lef}" for lef in kit_lefs()]
    commands.append(f"read_def {Path(args.def_file).resolve()}")
    options = []
    if args.no_supply:
        # the TopMetal1 stripes are the block's supply pins, so the pins go too
        for control in ("Nets/Power", "Nets/Ground", "Layers/TopMetal1", "Layers/TopVia1", "Shape Types/Pins"):
            options.append("-display_option {{%s} false}" % control)
    for path, command in ((args.mark_cells, "gui::highlight_inst"), (args.mark_nets, "gui::highlight_net")):
        if path:
            names = [line.split()[0] for line in open(path) if line.strip()]
            if not names:
                sys.exit(f"layout_picture: {path} names nothing to mark")
            commands += [f"{command} {{{name}}} 0" for name in names]
    commands.append(f"save_image -resolution {args.resolution} {' '.join(options)} {Path(args.png).resolve()}")

    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    openroad = os.environ.get("OPENROAD", "openroad")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(commands) + "\n")
    try:
        result = subprocess.run([openroad, "-no_splash", "-exit", script.name], env=environment,
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or "Failed to write image" in result.stdout or not Path(args.png).exists():
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"layout_picture: openroad failed with exit code {result.returncode}")
    print(f"layout_picture: wrote {args.png}")


if __name__ == "__main__":
    main()
