#!/usr/bin/env python3
"""Checks that read the hand-off views back: the wrapper and black-box
constraints for timing the Liberty views, the checks of the LEF abstract and
of the GDS against it, and the table of timing figures. Also lists the clocks
of the layout's design description, which its hand-off SDC must state.

Every check exits 1 on a fault and 2 when it cannot run.
"""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

RESERVED_PITCH = 1.26
RESERVED_OFFSET = 0.63
RESERVED_WIDTH = 0.20
METAL5_SPACING = 0.21
RING_DEPTH = 1.0
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


class CannotRun(Exception):
    pass


def natural_key(text):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", text)]


# clocks of the design description

def write_clocks(args):
    with open(args.design) as stream:
        design = json.load(stream)
    try:
        clocks = [(clock["port"], float(clock["period_ns"])) for clock in design["clocks"]]
    except (KeyError, TypeError, ValueError) as problem:
        raise CannotRun(f"{args.design}: cannot read the clocks ({problem!r})")
    if not clocks:
        raise CannotRun(f"{args.design}: no clocks")
    lines = []
    for port, period in clocks:
        if not period > 0:
            raise CannotRun(f"{args.design}: {port} has a period of {period} ns")
        lines.append(f"{port} {period:g}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"clocks of {args.design}: {', '.join(lines)} ns")
    return 0


# wrapper

def module_ports(netlist, module):
    """[(direction, range, name)] of a module's ports, from its declarations."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise CannotRun(f"{netlist}: no module {module}")
    end = text.index("endmodule", start.end())
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text[start.end():end], re.M):
        for name in match.group(3).split(","):
            ports.append((match.group(1), match.group(2) or "", name.strip()))
    if not ports:
        raise CannotRun(f"{netlist}: {module} declares no ports")
    return ports


def write_wrapper(args):
    ports = module_ports(args.netlist, args.module)
    lines = [f"module {args.module}_chip ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {args.module} u_block ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


# black-box constraints

def read_arrivals(path):
    arrivals = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            arrivals[(row["clock"], row["corner"], row["reference_pin"])] = (
                float(row["reference_early_ns"]), float(row["reference_late_ns"]))
    return arrivals


def blackbox_sdc(args):
    """The hand-off SDC with each register reference replaced by that register's clock arrival.

    Inside the block a budget counts from the clock at the reference register, late for -max and
    early for -min. Seen from the clock port of the Liberty view, an input delay grows by that
    arrival and an output delay shrinks by it.
    """
    arrivals = read_arrivals(args.arrivals)
    out = []
    changed = 0
    for line in Path(args.sdc).read_text().splitlines():
        match = re.match(r"(set_input_delay|set_output_delay) -clock (\S+) -reference_pin \[get_pins \{([^}]+)\}\] "
                         r"-(max|min) (\S+) (.*)$", line)
        if line.startswith(("set_input_delay", "set_output_delay")) and not match:
            raise CannotRun(f"{args.sdc}: cannot read '{line[:100]}'")
        if match:
            command, clock, pin, side, value, ports = match.groups()
            key = (clock, args.corner, pin)
            if key not in arrivals:
                raise CannotRun(f"{args.arrivals}: no arrival of {clock} at {pin} at the {args.corner} corner")
            early, late = arrivals[key]
            shift = late if side == "max" else early
            if command == "set_output_delay":
                shift = -shift
            line = f"{command} -clock {clock} -{side} {float(value) + shift:.4f} {ports}"
            changed += 1
        out.append(line)
    Path(args.output).write_text("\n".join(out) + "\n")
    print(f"blackbox_sdc: {changed} port delays moved to the clock port at the {args.corner} corner")
    return 0


# LEF abstract

def read_lef(path):
    """Pins {name: {direction, use, rects: [(layer, x0, y0, x1, y1)], antenna: {key: value}}}, obstructions, size."""
    pins = {}
    obstructions = []
    size = None
    pin = None
    layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"rects": [], "antenna": {}, "direction": None, "use": None}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0].startswith("ANTENNA") and pin is not None and len(words) > 1:
            pin["antenna"][words[0]] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = (layer, *map(float, words[1:5]))
            if pin is not None:
                pin["rects"].append(rect)
            elif in_obs:
                obstructions.append(rect)
    if size is None:
        raise CannotRun(f"{path}: no SIZE")
    return pins, obstructions, size


def expected_edge(name):
    base = name.split("[")[0]
    if base.startswith("ingress_") or base in ("clk", "rst_n", "scan_en", "scan_in"):
        return "north"
    if base.startswith("egress_") or base == "scan_out":
        return "south"
    if base == "bypass_in":
        return "west"
    if base == "bypass_out" or base.startswith("s_axi_") or base in ("axi_clk", "axi_rst_n"):
        return "east"
    return None


def edge_of(rect, size):
    _, x0, y0, x1, y1 = rect
    width, height = size
    touches = []
    if y1 >= height - 1e-6:
        touches.append("north")
    if y0 <= 1e-6:
        touches.append("south")
    if x0 <= 1e-6:
        touches.append("west")
    if x1 >= width - 1e-6:
        touches.append("east")
    return touches[0] if len(touches) == 1 else None


def centre(rect):
    return ((rect[1] + rect[3]) / 2, (rect[2] + rect[4]) / 2)


def lane_order(kind):
    names = []
    for lane in range(8):
        names += [f"{kind}_valid[{lane}]", f"{kind}_start[{lane}]"]
        names += [f"{kind}_data[{bit}]" for bit in range(32 * lane, 32 * lane + 32)]
    return names


def axi_order(names):
    ordered = []
    for channel in ("aw", "w", "b", "ar", "r"):
        ordered += sorted((name for name in names if re.match(rf"s_axi_{channel}[a-z]", name)), key=natural_key)
    ordered[len(ordered) // 2:len(ordered) // 2] = ["axi_clk", "axi_rst_n"]
    return ordered


def reserved_gap(y0, y1):
    """Least distance from a shape spanning y0..y1 to the edge of a reserved wire; negative for an overlap."""
    index = math.floor((y0 - RESERVED_OFFSET) / RESERVED_PITCH)
    best = math.inf
    for n in (index - 1, index, index + 1, index + 2):
        track = RESERVED_OFFSET + n * RESERVED_PITCH
        low, high = track - RESERVED_WIDTH / 2, track + RESERVED_WIDTH / 2
        if y1 > low and y0 < high:
            return -min(y1 - low, high - y0)
        best = min(best, low - y1 if y1 <= low else y0 - high)
    return best


def unread_inputs(config):
    with open(config, "rb") as stream:
        data = tomllib.load(stream)
    return {name for entry in data.get("allow", []) if entry.get("what") == "unread_input"
            for name in entry.get("names", [])}


def check_lef(args):
    pins, obstructions, size = read_lef(args.lef)
    faults = []
    signal = {name: pin for name, pin in pins.items() if pin["use"] != "POWER" and pin["use"] != "GROUND"}

    # edges and orders
    for name, pin in signal.items():
        if len(pin["rects"]) != 1:
            faults.append(f"{name}: {len(pin['rects'])} shapes")
            continue
        edge = edge_of(pin["rects"][0], size)
        if expected_edge(name) is None or edge != expected_edge(name):
            faults.append(f"{name}: on the {edge} edge, not the {expected_edge(name)}")
    orders = {
        "ingress west to east": (lane_order("ingress"), 0),
        "egress west to east": (lane_order("egress"), 0),
        "bypass_in south to north": ([f"bypass_in[{bit}]" for bit in range(128)], 1),
        "bypass_out south to north": ([f"bypass_out[{bit}]" for bit in range(128)], 1),
        "AXI south to north": (axi_order([name for name in signal if name.startswith("s_axi_")]), 1),
    }
    for label, (names, axis) in orders.items():
        missing = [name for name in names if name not in signal or len(signal[name]["rects"]) != 1]
        if missing:
            faults.append(f"{label}: {len(missing)} pins missing, such as {missing[0]}")
            continue
        places = [centre(signal[name]["rects"][0])[axis] for name in names]
        turns = [names[i + 1] for i in range(len(places) - 1) if places[i + 1] <= places[i]]
        if turns:
            faults.append(f"{label}: out of order at {turns[0]} ({len(turns)} places)")
    for bit in range(128):
        a, b = signal.get(f"bypass_in[{bit}]"), signal.get(f"bypass_out[{bit}]")
        if a and b and abs(centre(a["rects"][0])[1] - centre(b["rects"][0])[1]) > 1e-6:
            faults.append(f"bypass bit {bit}: in and out at different heights")
            break

    # bypass order file
    with open(args.bypass, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if len(rows) != 256:
        faults.append(f"{args.bypass}: {len(rows)} rows, not 256")
    for row in rows:
        pin = signal.get(row["port"])
        if pin is None:
            faults.append(f"{args.bypass}: {row['port']} is no pin of the abstract")
            continue
        rect = pin["rects"][0]
        x, y = centre(rect)
        if (row["edge"] != edge_of(rect, size) or row["layer"] != rect[0]
                or abs(float(row["x_um"]) - x) > 0.0015 or abs(float(row["y_um"]) - y) > 0.0015):
            faults.append(f"{args.bypass}: {row['port']} differs from the abstract "
                          f"({row['edge']} {row['layer']} {row['x_um']} {row['y_um']} against "
                          f"{edge_of(rect, size)} {rect[0]} {x:.3f} {y:.3f})")

    # antenna areas
    unread = unread_inputs(args.config)
    for name, pin in signal.items():
        key = "ANTENNAGATEAREA" if pin["direction"] == "INPUT" else "ANTENNADIFFAREA"
        if name in unread:
            if pin["antenna"]:
                faults.append(f"{name}: an unread input with antenna values")
        elif key not in pin["antenna"]:
            faults.append(f"{name}: no {key}")

    # layers
    closed = {}
    for layer, x0, y0, x1, y1 in obstructions:
        if layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
            closed[layer] = closed.get(layer, 0.0) + (x1 - x0) * (y1 - y0)
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
        share = closed.get(layer, 0.0) / (size[0] * size[1])
        if share < 0.99:
            faults.append(f"{layer}: {100 * share:.1f}% of the block closed")
    metal5 = [rect for rect in obstructions if rect[0] == "Metal5"]
    metal5 += [rect for pin in pins.values() for rect in pin["rects"] if rect[0] == "Metal5"]
    gaps = [reserved_gap(rect[2], rect[4]) for rect in metal5]
    near = [gap for gap in gaps if gap < METAL5_SPACING - 1e-6]
    if near:
        faults.append(f"Metal5: {len(near)} shapes nearer than {METAL5_SPACING} um to a reserved wire "
                      f"(least {min(near):.3f} um)")
    topmetal = sum(1 for pin in pins.values() if pin["use"] in ("POWER", "GROUND")
                   for rect in pin["rects"] if rect[0] == "TopMetal1")
    if not topmetal:
        faults.append("no TopMetal1 supply pin")

    print(f"check_lef: {len(signal)} signal pins, {len(pins) - len(signal)} supply pins with {topmetal} "
          f"TopMetal1 shapes, block {size[0]} x {size[1]} um")
    print(f"check_lef: {len(metal5)} Metal5 shapes, least gap to a reserved wire {min(gaps):.3f} um")
    print(f"check_lef: orders checked: {', '.join(orders)}; {len(rows)} rows of the bypass order")
    for fault in faults[:20]:
        print(f"  {fault}")
    print(f"check_lef: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


# GDS against the abstract

def check_gds(args):
    import klayout.db as db

    pins, obstructions, size = read_lef(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{args.gds}: {len(tops)} top cells")
    top = tops[0]
    faults = []
    if top.name != args.top:
        faults.append(f"top cell {top.name}, not {args.top}")
    box = top.dbbox()
    if abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
        faults.append(f"GDS extent {box.width():.3f} x {box.height():.3f} um against the abstract's {size[0]} x {size[1]}")

    # the block's own pins and labels lie in its top cell; the cells below carry their own
    dbu = layout.dbu
    labels = defaultdict(list)
    shapes = {}
    for layer_name in {rect[0] for pin in pins.values() for rect in pin["rects"]}:
        if layer_name not in GDS_LAYERS:
            continue
        number = GDS_LAYERS[layer_name]
        shapes[layer_name] = db.Region(top.shapes(layout.layer(number, PIN_DATATYPE)))
        for shape in top.shapes(layout.layer(number, LABEL_DATATYPE)).each():
            if shape.is_text():
                point = shape.text.trans.disp
                labels[shape.text.string].append((layer_name, point.x * dbu, point.y * dbu))

    checked = 0
    compared = []
    for name, pin in pins.items():
        for layer_name, x0, y0, x1, y1 in pin["rects"]:
            if layer_name not in shapes:
                faults.append(f"{name}: layer {layer_name} has no pin layer here")
                continue
            checked += 1
            rect = db.Region(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
            if not (rect - shapes[layer_name]).is_empty():
                faults.append(f"{name}: no {layer_name} pin shape over ({x0} {y0}) ({x1} {y1})")
        if pin["use"] not in ("POWER", "GROUND"):
            rect = pin["rects"][0]
            if not any(layer == rect[0] and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4]
                       for layer, x, y in labels.get(name, [])):
                faults.append(f"{name}: no {rect[0]} label on the pin")

    # the lower layers are open only in a ring at the edge, where every drawn shape must be in the abstract
    width, height = round(size[0] / dbu), round(size[1] / dbu)
    depth = round(RING_DEPTH / dbu)
    strips = [db.Box(0, 0, width, depth), db.Box(0, height - depth, width, height),
              db.Box(0, 0, depth, height), db.Box(width - depth, 0, width, height)]
    ring = db.Region(db.Box(0, 0, width, height)) - db.Region(db.Box(depth, depth, width - depth, height - depth))
    for layer_name in ("Metal1", "Metal2", "Metal3", "Metal4"):
        number = GDS_LAYERS[layer_name]
        drawn = db.Region()
        for strip in strips:
            for datatype in (0, PIN_DATATYPE):
                drawn += db.Region(top.begin_shapes_rec_overlapping(layout.layer(number, datatype), strip))
        drawn = (drawn & ring).merged()
        abstract = db.Region()
        for rect in obstructions + [r for pin in pins.values() for r in pin["rects"]]:
            if rect[0] == layer_name:
                abstract.insert(db.Box(round(rect[1] / dbu), round(rect[2] / dbu), round(rect[3] / dbu),
                                       round(rect[4] / dbu)))
        bare = drawn - abstract
        compared.append(f"{layer_name} {drawn.count()} shapes in the open ring, {bare.count()} not in the abstract")
        if not bare.is_empty():
            faults.append(f"{layer_name}: {bare.count()} drawn shapes in the open ring are not in the abstract")

    # the abstract's upper layers against the drawn ones
    for layer_name in ("Metal5", "TopMetal1"):
        number = GDS_LAYERS[layer_name]
        drawn = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
        drawn += db.Region(top.begin_shapes_rec(layout.layer(number, PIN_DATATYPE)))
        drawn.merge()
        abstract = db.Region()
        for rect in obstructions + [r for pin in pins.values() for r in pin["rects"]]:
            if rect[0] == layer_name:
                abstract.insert(db.Box(round(rect[1] / dbu), round(rect[2] / dbu), round(rect[3] / dbu),
                                       round(rect[4] / dbu)))
        abstract.merge()
        only_drawn = (drawn - abstract).area() * dbu * dbu
        only_abstract = (abstract - drawn).area() * dbu * dbu
        compared.append(f"{layer_name} {drawn.area() * dbu * dbu:.1f} um2 drawn, {only_drawn:.3f} um2 only in the GDS, "
                        f"{only_abstract:.3f} um2 only in the abstract")
        if only_drawn > 0.001 or only_abstract > 0.001:
            faults.append(f"{layer_name}: the abstract's shapes differ from the GDS")

    print(f"check_gds: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, {checked} pin shapes and "
          f"{sum(1 for p in pins.values() if p['use'] not in ('POWER', 'GROUND'))} labels looked for")
    for line in compared:
        print(f"check_gds: {line}")
    for fault in faults[:20]:
        print(f"  {fault}")
    print(f"check_gds: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


# netlist

def check_netlist(args):
    instances = {}
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    with open(args.netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        raise CannotRun(f"{args.netlist}: no cell instances read")
    faults = []
    chains = defaultdict(list)
    with open(args.chains, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            master = instances.get(name)
            wanted = "sg13g2_sdf" if row["kind"] == "flop" else "sg13g2_dllrq"
            if master is None or not master.startswith(wanted):
                faults.append(f"chain {row['chain']} position {row['position']}: {name} is {master or 'missing'}")
            chains[row["chain"]].append(row["kind"])
    scan_flops = sum(1 for master in instances.values() if master.startswith("sg13g2_sdf"))
    chain_flops = sum(kinds.count("flop") for kinds in chains.values())
    if scan_flops != chain_flops:
        faults.append(f"{scan_flops} scan flops in the netlist, {chain_flops} in the chains")
    tree = sum(1 for name in instances if name.startswith("clkbuf_"))
    if not tree:
        faults.append("no clock tree buffer")
    text = Path(args.netlist).read_text()
    for port in ("scan_in", "scan_out", "scan_en"):
        if not re.search(rf"^\s*(input|output)\s*(\[\d+:\d+\])?\s*{port}\s*;", text, re.M):
            faults.append(f"no port {port}")
    fill = sum(1 for master in instances.values() if master.startswith(("sg13g2_fill", "sg13g2_decap")))
    print(f"check_netlist: {len(instances)} instances ({fill} fill), {scan_flops} scan flops in {len(chains)} chains "
          f"of {min(len(k) for k in chains.values())} to {max(len(k) for k in chains.values())} cells, "
          f"{sum(k.count('lockup') for k in chains.values())} lockup latches, {tree} clock tree buffers")
    for fault in faults[:20]:
        print(f"  {fault}")
    print(f"check_netlist: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


# figures

def read_rows(paths):
    rows = []
    for path in paths:
        with open(path, newline="") as stream:
            for row in csv.reader(stream):
                rows.append(row)
    return rows


def signoff_figures(folder):
    """{(mode, corner): [six slacks]} from sign-off's timing tables, or {} without them.

    Port figures are the worst over sign-off's worst path to each endpoint that starts at an input
    port or ends at an output port.
    """
    found = {}
    for table in sorted(Path(folder).glob("timing/*/*/sta.tsv")):
        mode, corner = table.parent.parent.name, table.parent.name.split("_")[0]
        inputs = set()
        worst = {}
        ports = {"input setup": [], "input hold": [], "output setup": [], "output hold": []}
        rows = [line.rstrip("\n").split("\t") for line in table.open()]
        for row in rows:
            if row[0] == "port" and row[2] == "input":
                inputs.add(row[1])
            elif row[0] == "worst":
                worst[row[1]] = float(row[2])
        for row in rows:
            if row[0] != "slack":
                continue
            side, kind, slack, start = row[1], row[2], float(row[4]), row[6]
            check = "setup" if side == "max" else "hold"
            if kind.startswith("output"):
                ports[f"output {check}"].append(slack)
            elif start in inputs:
                ports[f"input {check}"].append(slack)
        if "max" not in worst or "min" not in worst:
            raise CannotRun(f"{table}: no worst slack")
        found[(mode, corner)] = [f"{worst['max']:.4f}", f"{worst['min']:.4f}"] + [
            f"{min(values):.4f}" if values else "" for values in ports.values()]
    return found


def figures(args):
    rows = read_rows(args.rows)
    columns = ["setup", "hold", "input setup", "input hold", "output setup", "output hold"]
    by_key = {}
    for row in rows:
        label, mode, corner, *values = row
        by_key[(label, mode, corner)] = values
    faults = []
    lines = ["view,mode,corner," + ",".join(columns)]
    for (label, mode, corner), values in sorted(by_key.items()):
        lines.append(",".join([label, mode, corner] + values))
    for mode in ("func", "scan"):
        for corner in ("slow", "typ", "fast"):
            working = by_key.get(("working", mode, corner))
            handoff = by_key.get(("handoff", mode, corner))
            if working is None or handoff is None:
                faults.append(f"{mode} {corner}: no reading of both constraint files")
            elif working != handoff:
                faults.append(f"{mode} {corner}: hand-off SDC {handoff} against working SDC {working}")
    signoff = signoff_figures(args.signoff)
    for (mode, corner), values in sorted(signoff.items()):
        lines.append(",".join(["sign-off", mode, corner] + values))
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not signoff:
        print(f"sign-off's figures: none read from {args.signoff}")
    for fault in faults:
        print(f"  {fault}")
    print(f"figures: {'FAIL' if faults else 'PASS'}, the hand-off SDC {'differs from' if faults else 'equals'} "
          f"the working SDC in {args.working}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    clocks = commands.add_parser("clocks")
    clocks.add_argument("design", help="design description")
    clocks.add_argument("-o", "--output", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("--module", default="merestone_xbar")
    wrapper.add_argument("-o", "--output", required=True)
    blackbox = commands.add_parser("blackbox-sdc")
    blackbox.add_argument("sdc")
    blackbox.add_argument("--arrivals", required=True)
    blackbox.add_argument("--corner", required=True)
    blackbox.add_argument("-o", "--output", required=True)
    lef = commands.add_parser("check-lef")
    lef.add_argument("lef")
    lef.add_argument("--bypass", required=True)
    lef.add_argument("--config", required=True, help="sign-off configuration, for the inputs that nothing reads")
    gds = commands.add_parser("check-gds")
    gds.add_argument("gds")
    gds.add_argument("lef")
    gds.add_argument("--top", default="merestone_xbar")
    netlist = commands.add_parser("check-netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("--chains", required=True)
    table = commands.add_parser("figures")
    table.add_argument("rows", nargs="+")
    table.add_argument("--working", required=True, help="folder of the working SDC that the rows read")
    table.add_argument("--signoff", required=True, help="sign-off's output folder, for its figures beside these")
    table.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    run = {"clocks": write_clocks, "wrapper": write_wrapper, "blackbox-sdc": blackbox_sdc, "check-lef": check_lef,
           "check-gds": check_gds, "check-netlist": check_netlist, "figures": figures}[args.command]
    try:
        return run(args)
    except (CannotRun, OSError, ValueError, KeyError) as problem:
        print(f"handoff_views {args.command}: cannot run: {problem}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
