#!/usr/bin/env python3
"""Compute a functional netlist patch from the routed netlist to a resynthesized one.

Both netlists are simulated on the same random values at their common start
points (ports, register and latch outputs, macro outputs, matched by name),
with scan_en at 0. A register of the new netlist whose input differs from the
routed register of the same name, or that the routed netlist lacks, is a
target. Each target's input cone is copied from the new netlist, gate by gate,
down to nets that the routed netlist already has: a candidate net with the same
simulated values is used only once a solver has proved it equal (or equal to
the complement, through a new inverter). Where the copied cone
would rebuild large 1.0 logic around a small change, an override netlist
(synthesized from a small module) takes the register's 1.0 input and other
1.0 nets by a map, and drives the register in place of the copy. The patch is
written as a Tcl file of cells, nets and pin connections for the ECO stage.
"""

import argparse
import hashlib
import random
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
import sys
from collections import defaultdict

WIDTH = 1 << 14
MACRO_OUTPUTS = {"A_DOUT"}
MASK = (1 << WIDTH) - 1


# liberty
def read_liberty(path):
    cells = {}
    name = None
    depth = 0
    cell_depth = None
    pin = None
    text = open(path).read()
    for raw in text.splitlines():
        line = raw.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', line)
        if match and cell_depth is None:
            name = match.group(1)
            cells[name] = {"inputs": [], "outputs": {}, "sequential": False}
            cell_depth = depth
        elif name is not None:
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', line)
            if match:
                pin = match.group(1)
            elif re.match(r'(ff|latch|statetable)\s*\(', line):
                cells[name]["sequential"] = True
            elif pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
                if match:
                    if match.group(1) == "input":
                        cells[name]["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cells[name]["outputs"].setdefault(pin, None)
                match = re.match(r'function\s*:\s*"(.*)"', line)
                if match:
                    cells[name]["outputs"][pin] = match.group(1)
        depth += line.count("{") - line.count("}")
        if cell_depth is not None and depth <= cell_depth:
            name = None
            cell_depth = None
            pin = None
        elif pin is not None and name is not None and depth <= cell_depth + 1:
            pin = None
    return cells


def parse_function(text):
    """Liberty function to a nested tuple: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt(tree[1], names)} {smt(tree[2], names)})"


# netlist
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)(\s*\[\s*\d+\s*\])?"


def clean(name):
    """A Verilog name in the layout database's form: escaped names keep their brackets as \\[ and \\]."""
    name = name.strip()
    if name.startswith("\\"):
        return escape(name[1:].strip())
    return re.sub(r"\s+", "", name)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path, library):
        self.cells = {}
        self.ports = {}
        self.buses = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if match:
                kind = match.group(1)
                for name in match.group(5).split(","):
                    name = clean(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        self.buses[name] = (high, low)
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if kind in ("input", "output"):
                        for bit in bits:
                            self.ports[bit] = kind
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed statement {statement[:120]}")
            master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S)*?)\)\s*(?:,|$)", pins, re.S):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    parts = [clean(part) for part in self.split_concat(value[1:-1])]
                    for index, part in enumerate(reversed(parts)):
                        connections[f"{pin}[{index}]"] = self.net(part)
                else:
                    connections[pin] = self.net(value)
            self.cells[name] = (master, connections)
        # macros: pins named as outputs drive nets, every other pin is an input
        for name, (master, connections) in self.cells.items():
            if master in library and not library[master].get("macro"):
                continue
            if master not in library:
                library[master] = {"inputs": [], "outputs": {}, "sequential": True, "macro": True}
            for pin in connections:
                base = pin.split("[")[0]
                if base in MACRO_OUTPUTS:
                    library[master]["outputs"].setdefault(pin, None)
                elif pin not in library[master]["inputs"]:
                    library[master]["inputs"].append(pin)
        self.library = library
        self.drivers = {}
        for name, (master, connections) in self.cells.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin in cell["outputs"]:
                if pin in connections:
                    self.drivers[connections[pin]] = (name, pin)

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for character in body:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current.append(character)
                continue
            if character == ";":
                yield "".join(current)
                current = []
            else:
                current.append(character)

    @staticmethod
    def split_concat(text):
        parts = []
        current = []
        escaped = False
        for character in text:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
            if character == ",":
                parts.append("".join(current))
                current = []
            else:
                current.append(character)
        parts.append("".join(current))
        return parts

    def net(self, value):
        value = clean(value)
        match = re.match(r"^\d+'[bh]([01])$", value)
        if match:
            return f"const:{match.group(1)}"
        return value


def source_key(netlist, net):
    """Name under which a start point is matched between the netlists, or None for a gate output."""
    if net.startswith("const:"):
        return net
    if net in netlist.ports and netlist.ports[net] == "input":
        return f"port:{net}"
    driver = netlist.drivers.get(net)
    if driver is None:
        return f"undriven:{net}"
    name, pin = driver
    master = netlist.cells[name][0]
    cell = netlist.library[master]
    if cell["sequential"] or cell["outputs"][pin] is None:
        return f"cell:{name}:{pin}"
    return None


def random_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


def simulate(netlist, constants):
    values = {}
    trees = {}

    def tree(master, pin):
        if (master, pin) not in trees:
            trees[(master, pin)] = parse_function(netlist.library[master]["outputs"][pin])
        return trees[(master, pin)]

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            key = source_key(netlist, top)
            if key is not None:
                if key.startswith("const:"):
                    values[top] = MASK if key.endswith("1") else 0
                elif key in constants:
                    values[top] = constants[key]
                else:
                    values[top] = random_value(key)
                stack.pop()
                continue
            name, pin = netlist.drivers[top]
            master, connections = netlist.cells[name]
            missing = [connections[p] for p in netlist.library[master]["inputs"]
                       if p in connections and connections[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: values[connections[p]] for p in netlist.library[master]["inputs"] if p in connections}
            values[top] = evaluate(tree(master, pin), inputs)
            stack.pop()
        return values[net]

    return value, tree


class Solver:
    """Proves two nets equal, or complementary, with z3 on the union of their cones."""

    def __init__(self, old, new, old_tree, new_tree):
        self.old = old
        self.new = new
        self.trees = {"old": old_tree, "new": new_tree}
        self.calls = 0

    def cone(self, side, netlist, net, lines, names, sources):
        stack = [net]
        order = []
        seen = set()
        while stack:
            top = stack.pop()
            if (side, top) in names or top in seen:
                continue
            key = source_key(netlist, top)
            if key is not None:
                if key.startswith("const:"):
                    names[(side, top)] = "true" if key.endswith("1") else "false"
                else:
                    symbol = sources.setdefault(key, f"s{len(sources)}")
                    names[(side, top)] = symbol
                continue
            seen.add(top)
            order.append(top)
            name, pin = netlist.drivers[top]
            master, connections = netlist.cells[name]
            for p in netlist.library[master]["inputs"]:
                if p in connections:
                    stack.append(connections[p])
        # definitions in dependency order
        done = set()

        def define(top):
            work = [top]
            while work:
                current = work[-1]
                if (side, current) in names:
                    work.pop()
                    continue
                name, pin = netlist.drivers[current]
                master, connections = netlist.cells[name]
                pending = [connections[p] for p in netlist.library[master]["inputs"]
                           if p in connections and (side, connections[p]) not in names]
                if pending:
                    work.extend(pending)
                    continue
                symbol = f"{side[0]}{len(names)}"
                pins = {p: names[(side, connections[p])] for p in netlist.library[master]["inputs"] if p in connections}
                lines.append(f"(define-fun {symbol} () Bool {smt(self.trees[side](master, pin), pins)})")
                names[(side, current)] = symbol
                work.pop()

        for top in order:
            define(top)
        return names[(side, net)]

    def equal(self, old_net, new_net, inverted, constants):
        return self.answer(self.script(old_net, new_net, inverted, constants), old_net, new_net)

    def answer(self, script, old_net, new_net):
        self.calls += 1
        result = subprocess.run(["z3", "-in", "-T:120"], input=script, capture_output=True, text=True)
        answer = result.stdout.strip()
        if answer == "unsat":
            return True
        if answer == "sat":
            return False
        raise RuntimeError(f"solver gave no answer ({answer or result.stderr.strip()}) for {old_net} and {new_net}")

    def script(self, old_net, new_net, inverted, constants):
        lines = []
        names = {}
        sources = {}
        left = self.cone("old", self.old, old_net, lines, names, sources)
        right = self.cone("new", self.new, new_net, lines, names, sources)
        header = []
        for key, symbol in sources.items():
            if key in constants:
                header.append(f"(define-fun {symbol} () Bool {'true' if constants[key] else 'false'})")
            else:
                header.append(f"(declare-const {symbol} Bool)")
        goal = f"(assert (not (= {left} {'(not ' + right + ')' if inverted else right})))"
        return "\n".join(header + lines + [goal, "(check-sat)"]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--prove", action="append", default=[],
                        help="pattern of register names whose unchanged input is proved, not only simulated")
    parser.add_argument("--override", nargs=2, action="append", default=[], metavar=("NETLIST", "MAP"),
                        help="synthesized override module and its map of ports to registers")
    parser.add_argument("--jobs", type=int, default=8, help="solver runs at a time")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True, help="text summary")
    args = parser.parse_args()

    library = {}
    for path in args.lib:
        library.update(read_liberty(path))
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    for netlist, path in ((old, args.old), (new, args.new)):
        unknown = sorted({master for master, _ in netlist.cells.values() if library[master].get("macro")})
        if unknown and not all(master.startswith("RM_IHPSG13") for master in unknown):
            sys.exit(f"{path}: no Liberty view of {', '.join(unknown)}")

    constants = {"port:scan_en": 0}
    old_value, old_tree = simulate(old, {k: v for k, v in constants.items()})
    new_value, new_tree = simulate(new, {k: v for k, v in constants.items()})
    solver = Solver(old, new, old_tree, new_tree)
    proof_constants = {"port:scan_en": 0}

    # registers and their data pins
    def sequential_inputs(netlist):
        found = {}
        for name, (master, connections) in netlist.cells.items():
            cell = library[master]
            if not cell["sequential"]:
                continue
            for pin in cell["inputs"]:
                if pin in ("CLK", "A_CLK", "GATE_N", "SCD", "SCE") or pin not in connections:
                    continue
                found[(name, pin)] = connections[pin]
        return found

    old_inputs = sequential_inputs(old)
    new_inputs = sequential_inputs(new)
    targets = []
    new_cells = []
    proofs = []
    for (name, pin), net in sorted(new_inputs.items()):
        if name not in old.cells:
            if name not in new_cells:
                new_cells.append(name)
            continue
        old_net = old_inputs.get((name, pin))
        if old_net is None:
            raise SystemExit(f"register {name} has no pin {pin} in the routed netlist")
        if old_value(old_net) != new_value(net):
            targets.append((name, pin, net))
        elif any(re.search(pattern, name) for pattern in args.prove):
            proofs.append((name, pin, net, solver.script(old_net, net, False, proof_constants)))

    # registers that simulate alike but may differ on rare inputs are proved, in parallel
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        answers = list(pool.map(lambda proof: solver.answer(proof[3], proof[0], proof[2]), proofs))
    proved_same = sum(answers)
    targets += [(name, pin, net) for (name, pin, net, _), same in zip(proofs, answers) if not same]
    targets.sort()

    # outputs and macro inputs must not change
    for port, kind in sorted(new.ports.items()):
        if kind != "output" or port.startswith("scan_out"):
            continue
        if old_value(port) != new_value(port):
            raise SystemExit(f"output {port} changes, which the patch does not handle")

    # candidate nets of the routed netlist by simulated value
    by_value = defaultdict(list)
    for net in list(old.drivers) + [p for p, k in old.ports.items() if k == "input"]:
        if net.startswith("const:"):
            continue
        value = old_value(net)
        if value in (0, MASK):
            continue
        by_value[value].append(net)

    built = {}
    inverters = {}
    lines = []
    counts = defaultdict(int)
    reused = 0
    refuted = 0

    def new_net_name():
        counts["net"] += 1
        return f"{args.prefix}net_{counts['net']}"

    def new_cell_name():
        counts["cell"] += 1
        return f"{args.prefix}cell_{counts['cell']}"

    # a net is written as KIND {NAME}, KIND old or new, so that the braces keep the name's backslashes
    def pin_list(pins):
        return "{" + " ".join("{" + pin + " " + net + "}" for pin, net in pins) + "}"

    def emit_cell(name, master, pins):
        lines.append(f"add_cell {{{name}}} {master} {pin_list(pins)}")

    def reference(kind, net):
        return f"{kind} {{{net}}}"

    def build(net):
        nonlocal reused, refuted
        if net in built:
            return built[net]
        if net.startswith("const:"):
            name = new_cell_name()
            out = new_net_name()
            master = "sg13g2_tiehi" if net.endswith("1") else "sg13g2_tielo"
            emit_cell(name, master, [("L_HI" if net.endswith("1") else "L_LO", reference("new", out))])
            built[net] = reference("new", out)
            return built[net]
        key = source_key(new, net)
        if key is not None and key.startswith("cell:"):
            cell_name = key.split(":")[1]
            if cell_name in new_cells:
                built[net] = reference("new", new_flop_nets[cell_name])
                return built[net]
        value = new_value(net)
        if key is not None and key.startswith("port:"):
            built[net] = reference("old", net)
            return built[net]
        if key is not None and key.startswith("cell:") and key.split(":")[1] in old.cells:
            cell_name, pin = key.split(":")[1:]
            old_connections = old.cells[cell_name][1]
            if pin in old_connections:
                built[net] = reference("old", old_connections[pin])
                return built[net]
        for candidate in by_value.get(value, [])[:4]:
            if solver.equal(candidate, net, False, proof_constants):
                reused += 1
                built[net] = reference("old", candidate)
                return built[net]
            refuted += 1
        complement = ~value & MASK
        for candidate in by_value.get(complement, [])[:4]:
            if solver.equal(candidate, net, True, proof_constants):
                reused += 1
                if candidate not in inverters:
                    name = new_cell_name()
                    out = new_net_name()
                    emit_cell(name, "sg13g2_inv_1", [("A", reference("old", candidate)), ("Y", reference("new", out))])
                    inverters[candidate] = reference("new", out)
                built[net] = inverters[candidate]
                return built[net]
            refuted += 1
        if key is not None:
            raise SystemExit(f"start point {key} of the new netlist has no match in the routed netlist")
        cell_name, pin = new.drivers[net]
        master, connections = new.cells[cell_name]
        out = new_net_name()
        built[net] = reference("new", out)
        pins = []
        for input_pin in library[master]["inputs"]:
            if input_pin in connections:
                pins.append((input_pin, build(connections[input_pin])))
        pins.append((pin, reference("new", out)))
        emit_cell(new_cell_name(), master, pins)
        counts[master] += 1
        return built[net]

    # new registers first, so that cones can reach their outputs
    new_flop_nets = {}
    for name in new_cells:
        master, connections = new.cells[name]
        new_flop_nets[name] = connections["Q"] if "Q" in connections else new_net_name()
    for name in new_cells:
        master, connections = new.cells[name]
        pins = []
        for pin in library[master]["inputs"]:
            if pin == "CLK":
                continue
            pins.append((pin, build(connections[pin])))
        pins.append(("Q", reference("new", new_flop_nets[name])))
        lines.append(f"add_register {{{name}}} {master} {pin_list(pins)}")
    sizes = []
    # overrides
    overridden = {}
    for netlist_path, map_path in args.override:
        module = Netlist(netlist_path, library)
        mapping = {}
        for raw in open(map_path):
            raw = raw.split("#", 1)[0].strip()
            if not raw:
                continue
            port, kind, register = raw.split()
            match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", port)
            if match:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(low, high + 1):
                    mapping[f"{match.group(1)}[{bit}]"] = (kind, escape(register.replace("%", str(bit))))
            else:
                mapping[port] = (kind, escape(register))
        for port in module.ports:
            if port not in mapping:
                sys.exit(f"{map_path}: port {port} of {netlist_path} is not mapped")
        local = {}

        def module_net(net):
            if net.startswith("const:"):
                return build(net)
            if net in mapping and module.ports.get(net) == "input":
                kind, register = mapping[net]
                if kind == "new":
                    if register not in new_flop_nets:
                        sys.exit(f"{map_path}: {register} is not a new register")
                    return reference("new", new_flop_nets[register])
                if register not in old.cells:
                    sys.exit(f"{map_path}: no register {register} in the routed netlist")
                pin = {"q": "Q", "d": "D"}[kind]
                return reference("old", old.cells[register][1][pin])
            if net not in local:
                local[net] = reference("new", new_net_name())
            return local[net]

        before = counts["cell"]
        for cell_name, (master, connections) in module.cells.items():
            pins = [(pin, module_net(net)) for pin, net in connections.items()]
            emit_cell(new_cell_name(), master, pins)
            counts[master] += 1
        for port, kind in module.ports.items():
            if kind != "output":
                continue
            if mapping[port][0] != "target":
                sys.exit(f"{map_path}: output {port} must be a target")
            overridden[(mapping[port][1], "D")] = module_net(port)
        sizes.append(f"override {netlist_path}: {counts['cell'] - before} cells")

    for name, pin, net in targets:
        before = counts["cell"]
        if (name, pin) in overridden:
            lines.append(f"connect_pin {{{name}}} {pin} {overridden.pop((name, pin))}")
            continue
        lines.append(f"connect_pin {{{name}}} {pin} {build(net)}")
        sizes.append(f"target {name}/{pin}: {counts['cell'] - before} cells")
    if overridden:
        sys.exit(f"override outputs drive registers whose input does not change: {sorted(overridden)[:4]}")

    with open(args.out, "w") as stream:
        stream.write("# generated by scripts/eco_patch.py from the routed and the resynthesized netlist\n")
        stream.write("\n".join(lines) + "\n")
    gates = sum(v for k, v in counts.items() if k not in ("net", "cell"))
    summary = [
        f"targets: {len(targets)} register inputs changed, {len(new_cells)} new registers",
        f"proved unchanged: {proved_same} register inputs",
        f"cells: {counts['cell']} new ({gates} copied gates, {len(inverters)} inverters), {len(new_cells)} registers",
        f"nets: {reused} reused from the routed netlist, {refuted} candidates refuted, {solver.calls} solver calls",
    ]
    summary += [f"  {master}: {count}" for master, count in sorted(counts.items()) if master not in ("net", "cell")]
    summary += sizes
    summary += [f"register {name}" for name in new_cells]
    with open(args.report, "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print("\n".join(summary[:4]))


if __name__ == "__main__":
    main()
