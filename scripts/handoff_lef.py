#!/usr/bin/env python3
"""Set the antenna areas of the signal pins in the block's LEF abstract.

An input pin gets the gate area of every cell input on its net, an output
pin the diffusion area of the cell output that drives it. The areas are the
kit LEF's values of those cell pins, and the cells are those that the routed
database lists behind each port. Values that the abstract writer put in are
replaced and counted as agreeing or not; its partial metal areas and ratios
stay. Exits 1 on a pin that cannot be traced.
"""

import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict


class Untraced(Exception):
    pass


def read_cell_pins(paths):
    """{(master, pin): {"gate": area, "diff": area}} from cell and macro LEFs, oxide 1 only."""
    pins = {}
    for path in paths:
        master = pin = None
        oxide = "OXIDE1"
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif words[0] == "PIN" and master:
                    pin, oxide = words[1], "OXIDE1"
                    pins[(master, pin)] = {}
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "ANTENNAMODEL":
                    oxide = words[1]
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    if kind == "gate" and oxide != "OXIDE1":
                        continue
                    values = pins[(master, pin)]
                    values[kind] = max(values.get(kind, 0.0), float(words[1]))
    return pins


def unread_inputs(config):
    with open(config, "rb") as stream:
        data = tomllib.load(stream)
    names = set()
    for entry in data.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


def trace(rows, cell_pins, unread):
    """{port: (direction, gate area, diff area, note)} for every signal port."""
    ports = defaultdict(list)
    directions = {}
    for row in rows:
        ports[row["port"]].append(row)
        directions[row["port"]] = row["direction"]
    areas = {}
    for port, cells in ports.items():
        direction = directions[port]
        if cells[0]["net"] == "-":
            raise Untraced(f"{port}: no net")
        if direction not in ("INPUT", "OUTPUT"):
            raise Untraced(f"{port}: direction {direction}")
        connected = [cell for cell in cells if cell["instance"] != "-"]
        if not connected:
            if direction == "INPUT" and port in unread:
                areas[port] = (direction, None, None, "unread")
                continue
            raise Untraced(f"{port}: no cell on net {cells[0]['net']}")
        gate = 0.0
        diff = 0.0
        drivers = []
        for cell in connected:
            key = (cell["master"], cell["pin"])
            if key not in cell_pins:
                raise Untraced(f"{port}: {cell['instance']} ({cell['master']}/{cell['pin']}) is in no LEF given")
            values = cell_pins[key]
            if cell["pin_direction"] == "OUTPUT":
                if "diff" not in values:
                    raise Untraced(f"{port}: driver {cell['master']}/{cell['pin']} has no diffusion area")
                drivers.append(cell)
                diff += values["diff"]
            elif cell["pin_direction"] == "INPUT":
                if "gate" not in values and "diff" not in values:
                    raise Untraced(f"{port}: {cell['master']}/{cell['pin']} has neither gate nor diffusion area")
                gate += values.get("gate", 0.0)
                diff += values.get("diff", 0.0)
            else:
                raise Untraced(f"{port}: {cell['instance']}/{cell['pin']} is {cell['pin_direction']}")
        if direction == "INPUT" and drivers:
            raise Untraced(f"{port}: input driven inside the block by {drivers[0]['instance']}")
        if direction == "INPUT" and gate == 0.0:
            raise Untraced(f"{port}: no gate on the net")
        if direction == "OUTPUT" and len(drivers) != 1:
            raise Untraced(f"{port}: {len(drivers)} drivers")
        areas[port] = (direction, gate if gate else None, diff if diff else None, "")
    return areas


def rebuild_pin(name, block, areas, compared):
    """One PIN block with its gate and diffusion areas replaced by the traced ones."""
    if name not in areas:
        raise Untraced(f"{name}: a pin of the abstract that the database does not list")
    direction, gate, diff, _ = areas[name]
    layers = [line.split()[1] for line in block if line.split()[:1] == ["LAYER"]]
    if not layers:
        raise Untraced(f"{name}: no pin shape in the abstract")
    written = {}
    kept = []
    for line in block:
        words = line.split()
        if words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
            layer = words[3] if len(words) > 3 and words[2] == "LAYER" else layers[0]
            written[words[0]] = (float(words[1]), layer)
            continue
        kept.append(line)
    for key, value in (("ANTENNAGATEAREA", gate), ("ANTENNADIFFAREA", diff)):
        if key in written:
            compared["agree" if value is not None and abs(written[key][0] - value) < 5e-5 else "differ"] += 1
    diff_layer = written.get("ANTENNADIFFAREA", (0, layers[0]))[1]
    gate_layer = written.get("ANTENNAGATEAREA", (0, layers[0]))[1]
    out = []
    for line in kept:
        words = line.split()
        port = words[:1] == ["PORT"]
        if diff is not None and (port or words[:1] == ["ANTENNAMODEL"]):
            out.append(f"    ANTENNADIFFAREA {diff:.6f} LAYER {diff_layer} ;\n")
            diff = None
        if gate is not None and port:
            out += ["    ANTENNAMODEL OXIDE1 ;\n", f"    ANTENNAGATEAREA {gate:.6f} LAYER {gate_layer} ;\n"]
            gate = None
        out.append(line)
        if gate is not None and words[:2] == ["ANTENNAMODEL", "OXIDE1"]:
            out.append(f"    ANTENNAGATEAREA {gate:.6f} LAYER {gate_layer} ;\n")
            gate = None
    return out


def rewrite(lines, areas):
    """The abstract with the traced antenna areas in every signal pin, the pins met, and how many
    of the writer's own values agreed."""
    out = []
    met = set()
    compared = {"agree": 0, "differ": 0}
    block = None
    name = None
    signal = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            name, block, signal = words[1], [line], False
            continue
        if block is not None:
            block.append(line)
            if words[:2] == ["USE", "SIGNAL"]:
                signal = True
            if words[:2] == ["END", name]:
                if signal:
                    out += rebuild_pin(name, block, areas, compared)
                    met.add(name)
                else:
                    out += block
                block = None
            continue
        out.append(line)
    return out, met, compared


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("abstract")
    parser.add_argument("port_cells", help="table of the cells on each port's net, from the routed database")
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration, for the inputs that nothing reads")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cell_pins = read_cell_pins(args.cell_lef)
    with open(args.port_cells, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    with open(args.abstract) as stream:
        lines = stream.readlines()
    try:
        areas = trace(rows, cell_pins, unread_inputs(args.config))
        out, met, compared = rewrite(lines, areas)
        missing = sorted(set(areas) - met)
        if missing:
            raise Untraced(f"{missing[0]}: a port of the database with no signal pin in the abstract "
                           f"({len(missing)} in all)")
    except Untraced as problem:
        print(f"handoff_lef: cannot trace {problem}")
        return 1
    with open(args.output, "w") as stream:
        stream.writelines(out)

    inputs = [a for a in areas.values() if a[0] == "INPUT" and a[1] is not None]
    outputs = [a for a in areas.values() if a[0] == "OUTPUT"]
    unread = sorted(port for port, a in areas.items() if a[3] == "unread")
    print(f"handoff_lef: {len(inputs)} inputs with gate area {min(a[1] for a in inputs):.4f} to "
          f"{max(a[1] for a in inputs):.4f} um2, {len(outputs)} outputs with diffusion area "
          f"{min(a[2] for a in outputs):.4f} to {max(a[2] for a in outputs):.4f} um2")
    print(f"handoff_lef: the abstract writer's own areas: {compared['agree']} agree, {compared['differ']} differ")
    feeding = [port for port, a in areas.items() if a[0] == "OUTPUT" and a[1] is not None]
    if feeding:
        print(f"handoff_lef: {len(feeding)} outputs also feed gates inside the block, whose area they carry")
    guarded = [port for port, a in areas.items() if a[0] == "INPUT" and a[2] is not None]
    if guarded:
        print(f"handoff_lef: {len(guarded)} inputs carry a diode's diffusion area")
    if unread:
        print(f"handoff_lef: {len(unread)} inputs reach no cell and carry no antenna area: {unread[0]} to {unread[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
