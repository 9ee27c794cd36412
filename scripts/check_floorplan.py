#!/usr/bin/env python3
"""Hold a placed or routed DEF of merestone_xbar and the flow's settings to the floorplan and scan targets.

Exits 0 when every check passes, 1 when one fails and 2 when the check cannot run.
"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
QUEUE, TABLE = MACROS
UTILIZATION = (51.0, 53.0)
ASPECT = 1.5
# die at RTL freeze, width and height in um
FROZEN_DIE = (2842.56, 1893.78)
SPINE_HALO = 10.0
PIN_SIDE_HALO = 3.78
SHORTEST_ROW = 14.0
CHAINS = 8
ROW_HEIGHT = 3.78
RESERVED_PITCH = 1.26
RESERVED_OFFSET = 0.63
TRACK_PITCH = 0.42
STRAP_WIDTH = 0.58
GRID_LAYERS = {"Metal5", "TopMetal1"}
WEST_ROWS = {0: "A", 1: "B", 2: "C", 3: "D"}
EAST_ROWS = {4: "D", 5: "C", 6: "B", 7: "A"}
ROW_ORIENT = {"A": "FS", "B": "N", "C": "FS", "D": "N"}


class CannotRun(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# kit views

def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": bool(re.search(r"CLASS BLOCK", body)),
                "pins": pins,
            }
    return masters


def kit_lefs():
    try:
        platform = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        srams = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    except KeyError as missing:
        raise CannotRun(f"{missing} is not set")
    paths = [platform / "sg13g2_stdcell.lef"]
    for name in MACROS:
        found = [folder / f"{name}.lef" for folder in (platform, srams) if (folder / f"{name}.lef").exists()]
        if not found:
            raise CannotRun(f"no LEF of {name}")
        paths.append(found[0])
    return paths


# layout

def read_def(path):
    text = Path(path).read_text()
    layout = {"components": {}, "pins": {}, "rows": [], "tracks": defaultdict(list), "special": [], "nets": {},
              "blockages": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CannotRun(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = [int(value) / scale for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = row.groups()
        layout["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale,
                               int(y) / scale + ROW_HEIGHT))
    for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = track.groups()
        layout["tracks"][(layer, axis)].append((int(start), int(count), int(step)))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CannotRun(f"{path}: no {name} section")
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]

    for statement in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            raise CannotRun(f"{path}: unplaced or unread component: {statement[:80]}")
        name, master, status, x, y, orient = match.groups()
        layout["components"][unescape(name)] = (master, status, int(x) / scale, int(y) / scale, orient)
    for statement in section("PINS"):
        name = unescape(statement.split()[1])
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        if "+ SPECIAL" in statement:
            continue
        if not place:
            raise CannotRun(f"{path}: pin {name} is not placed")
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        layout["pins"][name] = (int(place.group(2)) / scale, int(place.group(3)) / scale, layers[0] if layers else "",
                                direction.group(1) if direction else "INPUT")
    for statement in section("SPECIALNETS"):
        net = statement.split()[1]
        for shape in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE (\S+))?((?: \( [^)]*\))+)(?: (\S+))?", statement):
            layer, width, kind, points, via = shape.groups()
            coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            layout["special"].append((net, layer, int(width) / scale, kind or "", coordinates, via))
    # a routed net's wiring follows its first + and has points of the same form as its pins
    for statement in section("NETS"):
        words = statement.split()
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", connections)
        layout["nets"][unescape(words[1])] = [(unescape(inst), pin) for inst, pin in pins]
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for blockage in re.finditer(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                blockages.group(1) if blockages else ""):
        layer, *corners = blockage.groups()
        layout["blockages"].append((layer, *[int(value) for value in corners]))
    layout["scale"] = scale
    return layout


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", Path(path).read_text(), re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def netlist_masters(path):
    """Instance count of each master in a flat Verilog netlist."""
    counts = defaultdict(int)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in pattern.finditer(Path(path).read_text()):
        if match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            counts[match.group(1)] += 1
    return counts


class Checker:
    def __init__(self, layout, masters, settings):
        self.layout = layout
        self.masters = masters
        self.settings = settings
        self.faults = []
        self.notes = []

    def fail(self, check, text):
        self.faults.append(f"{check}: {text}")

    def note(self, text):
        self.notes.append(text)

    # geometry of the plan, from where the SRAMs stand
    def find_macros(self):
        self.queues = {}
        self.tables = {}
        for name, (master, _, x, y, orient) in self.layout["components"].items():
            if master not in (QUEUE, TABLE):
                continue
            key = r"g_input\[(\d+)\]" if master == QUEUE else r"g_group\[(\d+)\]"
            match = re.search(key, name)
            if not match:
                self.fail("macros", f"{name} has no index in its path")
                continue
            size = self.masters[master]
            box = (x, y, x + size["width"], y + size["height"])
            (self.queues if master == QUEUE else self.tables)[int(match.group(1))] = (name, box, orient)
        if sorted(self.queues) != list(range(8)) or sorted(self.tables) != [0, 1]:
            raise CannotRun(f"found queue SRAMs {sorted(self.queues)} and tables {sorted(self.tables)}")
        rows = self.layout["rows"]
        self.core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

    def check_outline(self, netlist):
        x0, y0, x1, y1 = self.layout["die"]
        aspect = (x1 - x0) / (y1 - y0)
        if abs(aspect / ASPECT - 1) > 0.01:
            self.fail("outline", f"die is {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.3f}, not {ASPECT}")
        if abs(x1 - x0 - FROZEN_DIE[0]) > 0.005 or abs(y1 - y0 - FROZEN_DIE[1]) > 0.005:
            self.fail("outline", f"die is {x1 - x0:.2f} x {y1 - y0:.2f} um, not the frozen "
                      f"{FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um")
        cell_area = 0.0
        macro_area = 0.0
        for master, count in netlist_masters(netlist).items():
            twin = re.sub(r"^sg13g2_(df\w+)$", r"sg13g2_s\1", master)
            view = self.masters.get(twin if twin in self.masters else master)
            if view is None:
                raise CannotRun(f"{netlist}: no LEF for {master}")
            area = count * view["width"] * view["height"]
            if view["block"]:
                macro_area += area
            else:
                cell_area += area
        cx0, cy0, cx1, cy1 = self.core
        utilization = 100 * (cell_area + macro_area) / ((cx1 - cx0) * (cy1 - cy0))
        self.note(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, core {cx1 - cx0:.2f} x {cy1 - cy0:.2f} um, "
                  f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {utilization:.2f}%")
        if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
            self.fail("utilization", f"{utilization:.2f}% of the core, outside {UTILIZATION[0]} to {UTILIZATION[1]}%")

    def check_macros(self):
        cx0, cy0, cx1, cy1 = self.core
        scale = self.layout["scale"]
        for index, (name, box, orient) in sorted(self.queues.items()):
            west = index < 4
            row = (WEST_ROWS if west else EAST_ROWS)[index]
            if orient != ROW_ORIENT[row]:
                self.fail("macros", f"{name} in row {row} is {orient}, not {ROW_ORIENT[row]}")
            if west and abs(box[0] - cx0) > 0.01:
                self.fail("macros", f"{name} is not against the west core edge")
            if not west and abs(box[2] - cx1) > 0.01:
                self.fail("macros", f"{name} is not against the east core edge")
        for column in (WEST_ROWS, EAST_ROWS):
            by_row = {row: self.queues[index][1] for index, row in column.items()}
            if not by_row["A"][1] > by_row["B"][1] > by_row["C"][1] > by_row["D"][1]:
                self.fail("macros", "the queue rows are not A, B, C, D from north to south")
            for upper, lower in (("A", "B"), ("C", "D")):
                gap = by_row[upper][1] - by_row[lower][3]
                if not 0 <= gap < 10:
                    self.fail("macros", f"rows {upper} and {lower} are not back to back ({gap:.2f} um apart)")
            if by_row["B"][1] - by_row["C"][3] < 20:
                self.fail("macros", "no middle channel between rows B and C")
        north_band = max(box[3] for _, box, _ in self.queues.values())
        for index, (name, box, orient) in self.tables.items():
            if orient != "N":
                self.fail("macros", f"{name} is {orient}, not R0")
            if box[1] < north_band:
                self.fail("macros", f"{name} is not in the north band")
            if index == 0 and abs(box[0] - cx0) > 0.01 or index == 1 and abs(box[2] - cx1) > 0.01:
                self.fail("macros", f"{name} is not at the {'west' if index == 0 else 'east'} end of the north band")
        boxes = [(name, box) for name, box, _ in list(self.queues.values()) + list(self.tables.values())]
        for position, (name, box) in enumerate(boxes):
            if any(round(value * scale) % 5 for value in box[:2]):
                self.fail("macros", f"{name} is off the manufacturing grid")
            if box[0] < cx0 - 0.01 or box[1] < cy0 - 0.01 or box[2] > cx1 + 0.01 or box[3] > cy1 + 0.01:
                self.fail("macros", f"{name} reaches outside the core")
            for other, other_box in boxes[position + 1:]:
                if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                    self.fail("macros", f"{name} overlaps {other}")

    def check_keepouts(self):
        macros = [box for _, box, _ in list(self.queues.values()) + list(self.tables.values())]
        for x0, y0, x1, y1 in self.layout["rows"]:
            if x1 - x0 < SHORTEST_ROW:
                self.fail("keep-outs", f"row at ({x0:.2f}, {y0:.2f}) is {x1 - x0:.2f} um long")
            for mx0, my0, mx1, my1 in macros:
                if x0 < mx1 + SPINE_HALO - 0.01 and mx0 - SPINE_HALO + 0.01 < x1 \
                        and y0 < my1 + PIN_SIDE_HALO - 0.01 and my0 - PIN_SIDE_HALO + 0.01 < y1:
                    self.fail("keep-outs", f"row at ({x0:.2f}, {y0:.2f}) lies in the halo of a macro")
                    break
        for name, (master, _, x, y, _) in self.layout["components"].items():
            view = self.masters.get(master)
            if view is None or view["block"]:
                continue
            for mx0, my0, mx1, my1 in macros:
                if x < mx1 and mx0 < x + view["width"] and y < my1 and my0 < y + view["height"]:
                    self.fail("keep-outs", f"{name} overlaps a macro")

    def edge_of(self, name):
        x, y = self.layout["pins"][name][:2]
        x0, y0, x1, y1 = self.layout["die"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get), x, y

    def expect_edge(self, names, edge):
        for name in names:
            if name not in self.layout["pins"]:
                self.fail("pins", f"port {name} is missing")
                return False
            found = self.edge_of(name)[0]
            if found != edge:
                self.fail("pins", f"{name} is on the {found} edge, not the {edge}")
                return False
        return True

    def check_pins(self):
        x0, _, x1, _ = self.layout["die"]
        middle = (x0 + x1) / 2
        for kind, edge in (("ingress", "north"), ("egress", "south")):
            names = []
            for n in range(8):
                names += [f"{kind}_valid[{n}]", f"{kind}_start[{n}]"] + [f"{kind}_data[{bit}]" for bit in range(32 * n, 32 * n + 32)]
            if not self.expect_edge(names, edge):
                continue
            xs = [self.layout["pins"][name][0] for name in names]
            if xs != sorted(xs):
                self.fail("pins", f"{kind} pins are not in port and bit order from west to east")
            if max(xs[:136]) >= middle or min(xs[136:]) <= middle:
                self.fail("pins", f"{kind} ports 0 to 3 are not in the west half and 4 to 7 in the east half")
        spine = (self.queues[0][1][2], self.queues[7][1][0])
        b_bottom = min(self.queues[1][1][1], self.queues[6][1][1])
        c_top = max(self.queues[2][1][3], self.queues[5][1][3])
        for kind, edge in (("bypass_in", "west"), ("bypass_out", "east")):
            names = [name for name in self.layout["pins"] if name.startswith(kind + "[")]
            names.sort(key=lambda name: int(name[len(kind) + 1:-1]))
            if len(names) != 128 or not self.expect_edge(names, edge):
                self.fail("pins", f"{kind} has {len(names)} pins, or not all on the {edge} edge")
                continue
            ys = [self.layout["pins"][name][1] for name in names]
            if ys != sorted(ys):
                self.fail("pins", f"{kind} is not in bit order from south to north")
            if min(ys) < c_top or max(ys) > b_bottom:
                self.fail("pins", f"{kind} leaves the middle channel ({c_top:.1f} to {b_bottom:.1f} um)")
        north_band = max(box[3] for _, box, _ in self.queues.values())
        axi = [name for name in self.layout["pins"] if name.startswith("s_axi_")] + ["axi_clk", "axi_rst_n"]
        if self.expect_edge(axi, "east"):
            low = min(self.layout["pins"][name][1] for name in axi)
            if low < north_band:
                self.fail("pins", f"AXI pins reach down to {low:.1f} um, below the north band ({north_band:.1f} um)")
        if self.expect_edge(["clk"], "north"):
            x = self.layout["pins"]["clk"][0]
            centre = (spine[0] + spine[1]) / 2
            if abs(x - centre) > 20:
                self.fail("pins", f"clk is at x = {x:.1f} um, not at the middle of the spine ({centre:.1f} um)")

    def check_layers(self):
        signal = self.settings.get("signal_layers", [])
        trunk = self.settings.get("trunk_layers", [])
        grid = self.settings.get("grid_layers", [])
        allowed = {f"Metal{n}" for n in range(1, 6)}
        if len(signal) != 2 or not set(signal) <= allowed or signal[1] != "Metal5":
            self.fail("layers", f"signal layers {signal}: they must lie in Metal1 to Metal5 and end at Metal5")
        if trunk != ["Metal4", "Metal5"]:
            self.fail("layers", f"clock trunk layers {trunk}, not Metal4 and Metal5")
        if set(grid) != GRID_LAYERS:
            self.fail("layers", f"grid layers {grid}, not Metal5 and TopMetal1")
        scale = self.layout["scale"]
        core_y0 = self.core[1]
        for net, layer, width, kind, points, via in self.layout["special"]:
            if width == 0:
                continue
            if layer == "Metal1" and kind == "FOLLOWPIN" or kind == "DRCFILL":
                continue
            if layer not in GRID_LAYERS:
                self.fail("layers", f"{net} has a {kind or 'wire'} on {layer}")
            elif layer == "Metal5":
                y = int(points[0][1]) / scale
                offset = (y - core_y0) / ROW_HEIGHT
                if width > STRAP_WIDTH + 1e-6:
                    self.fail("layers", f"{net} strap at y = {y:.3f} um is {width:.2f} um wide")
                if abs(offset - round(offset)) > 1e-3:
                    self.fail("layers", f"{net} strap at y = {y:.3f} um is off the row grid")
        # every reserved Metal5 track inside the die is covered along the whole die by a blockage
        # at least as wide as a least wire
        die = [round(value * scale) for value in self.layout["die"]]
        pitch = round(RESERVED_PITCH * scale)
        half_wire = round(0.1 * scale)
        covered = set()
        for layer, x0, y0, x1, y1 in self.layout["blockages"]:
            if layer == "Metal5" and x0 <= die[0] and x1 >= die[2]:
                centre = (y0 + y1) // 2
                if (centre - round(RESERVED_OFFSET * scale)) % pitch == 0 and centre - y0 >= half_wire:
                    covered.add(centre)
        reserved = range(round(RESERVED_OFFSET * scale), die[3] + 1, pitch)
        open_tracks = [track for track in reserved if track not in covered]
        if open_tracks:
            self.fail("layers", f"{len(open_tracks)} reserved Metal5 tracks have no blockage, "
                                f"the first at y = {open_tracks[0] / scale:.2f} um")
        self.note(f"{len(reserved) - len(open_tracks)} reserved Metal5 tracks blocked")

    # scan chains, traced through the nets
    def check_chains(self):
        nets = self.layout["nets"]
        components = self.layout["components"]
        loads = defaultdict(list)
        driver = {}
        pin_net = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if self.layout["pins"].get(pin, (0, 0, "", "INPUT"))[3] == "INPUT":
                        driver[net] = (inst, pin)
                    else:
                        loads[net].append((inst, pin))
                    continue
                direction = self.pin_direction(components[inst][0], pin)
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))

        def clock_root(inst):
            net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "GATE_N"))
            for _ in range(200):
                if net is None or net not in driver:
                    return None
                source, pin = driver[net]
                if source == "PIN":
                    return pin
                master = components[source][0]
                following = "CLK" if master.startswith("sg13g2_slgcp") else "A"
                net = pin_net.get((source, following))
            return None

        def next_stage(net):
            # the scan pin reached from a net through buffers alone
            found = []
            queue = [net]
            seen = set()
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        if pin.startswith("scan_out"):
                            found.append((inst, pin))
                        continue
                    master = components[inst][0]
                    if pin == "SCD" or master == "sg13g2_dllrq_1" and pin == "D":
                        found.append((inst, pin))
                    # hold repair on the routed layout puts delay gates into the chains
                    elif re.match(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$", master) and pin == "A":
                        queue.append(pin_net.get((inst, "X")))
            return found

        scan_flops = {name for name, (master, *_) in components.items()
                      if "SCD" in self.masters.get(master, {"pins": {}})["pins"]}
        stitched = set()
        lengths = []
        for k in range(CHAINS):
            port = f"scan_in[{k}]"
            net = pin_net.get(("PIN", port))
            if net is None:
                self.fail("scan", f"{port} is not connected")
                continue
            flops = []
            latches = 0
            changes = 0
            previous_clock = None
            ended = False
            for _ in range(len(scan_flops) + 10):
                stages = next_stage(net)
                if len(stages) != 1:
                    self.fail("scan", f"chain {k} branches or breaks after {len(flops)} flops ({len(stages)} next stages)")
                    break
                inst, pin = stages[0]
                if inst == "PIN":
                    if pin != f"scan_out[{k}]":
                        self.fail("scan", f"chain {k} ends at {pin}")
                    ended = True
                    break
                if components[inst][0] == "sg13g2_dllrq_1":
                    latches += 1
                    net = pin_net.get((inst, "Q"))
                    continue
                clock = clock_root(inst)
                if clock is None:
                    self.fail("scan", f"{inst} has no clock port behind it")
                if previous_clock is not None and clock != previous_clock:
                    changes += 1
                    if latches < changes:
                        self.fail("scan", f"chain {k} changes clock at {inst} without a lockup latch")
                previous_clock = clock
                if inst in stitched:
                    self.fail("scan", f"{inst} is stitched twice")
                    break
                stitched.add(inst)
                flops.append(inst)
                net = pin_net.get((inst, "Q"))
            if not ended:
                continue
            if changes > 1:
                self.fail("scan", f"chain {k} changes clock {changes} times")
            if flops and self.foreign_sources(flops[-1], clock_root, driver, pin_net, components):
                self.fail("scan", f"chain {k} ends on {flops[-1]}, which takes data from another clock")
            lengths.append(len(flops))
        missing = scan_flops - stitched
        if missing:
            self.fail("scan", f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        if lengths:
            self.note(f"scan chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
            if len(lengths) == CHAINS and max(lengths) - min(lengths) > 1:
                self.fail("scan", f"chains of {min(lengths)} to {max(lengths)} flops differ by more than one")

    def foreign_sources(self, flop, clock_root, driver, pin_net, components):
        own = clock_root(flop)
        queue = [pin_net.get((flop, "D"))]
        seen = set()
        while queue and len(seen) < 20000:
            net = queue.pop()
            if net is None or net in seen or net not in driver:
                continue
            seen.add(net)
            source, pin = driver[net]
            if source == "PIN":
                continue
            view = self.masters[components[source][0]]
            if view["block"] or "CLK" in view["pins"] or "GATE_N" in view["pins"]:
                if not view["block"] and clock_root(source) != own:
                    return True
                continue
            for input_pin, (direction, use) in view["pins"].items():
                if direction == "INPUT" and use == "SIGNAL":
                    queue.append(pin_net.get((source, input_pin)))
        return False

    def pin_direction(self, master, pin):
        view = self.masters.get(master)
        if view is None:
            raise CannotRun(f"no LEF for {master}")
        return view["pins"].get(pin, ("INPUT", "SIGNAL"))[0]



def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed or routed DEF, such as build/flow/3_place.def")
    parser.add_argument("--netlist", default="build/synth/merestone_xbar.v", help="netlist that entered the floorplan")
    parser.add_argument("--settings", default="flow/setup.tcl", help="the flow's settings")
    args = parser.parse_args()
    try:
        masters = read_lef(kit_lefs())
        layout = read_def(args.def_file)
        checker = Checker(layout, masters, read_settings(args.settings))
        checker.find_macros()
        checker.check_outline(args.netlist)
        checker.check_macros()
        checker.check_keepouts()
        checker.check_pins()
        checker.check_layers()
        checker.check_chains()
    except (CannotRun, OSError) as problem:
        print(f"check_floorplan: cannot run: {problem}")
        return 2
    for note in checker.notes:
        print(f"check_floorplan: {note}")
    shown = defaultdict(int)
    for fault in checker.faults:
        check = fault.split(":")[0]
        shown[check] += 1
        if shown[check] <= 5:
            print(f"check_floorplan: FAIL {fault}")
    for check, count in shown.items():
        if count > 5:
            print(f"check_floorplan: FAIL {check}: {count - 5} more like these")
    print(f"check_floorplan: {'FAIL' if checker.faults else 'PASS'}, {len(checker.faults)} faults")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
