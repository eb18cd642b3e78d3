#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
HELD_LOW = {"scan_en", "test_mode"}
SPARE_LOGIC = {
    "inv": "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "aoi": "sg13g2_a21oi_1",
    "oai": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_2",
}


class Failure(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name).strip()


# LIBERTY
def read_liberty(path):
    """Each cell's pins: direction and function, and whether the cell holds state."""
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as channel:
        for line in channel:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match and cell is None:
                cell = {"pins": {}, "state": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match and pin is None:
                    pin = {"direction": None, "function": None, "clock": False}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                if re.match(r"(ff|latch|clock_gating_integrated_cell|statetable)\b", text):
                    cell["state"] = True
                if pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)', text)
                    if match:
                        pin["direction"] = match.group(1)
                    if re.match(r'clock\s*:\s*"?true', text):
                        pin["clock"] = True
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def pin_info(cell, pin):
    return cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0], {})


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    code = compile(expression, text, "eval")
    return names, code


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Ports and instances of a flat netlist: {name: (master, {pin: net})}."""
    with open(path) as channel:
        text = channel.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {"input": [], "output": []}
    instances = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            if match.group(1) in ports:
                for name in match.group(5).split(","):
                    name = plain(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[match.group(1)].append(f"{name}[{bit}]")
                    else:
                        ports[match.group(1)].append(name)
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise Failure(f"{path}: unread statement: {statement[:120]}")
        connections = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = plain(net)
        instances[plain(match.group(2))] = (match.group(1), connections)
    return ports, instances


def read_def_places(path):
    """Each component's place in um and its master."""
    places = {}
    units = 1000.0
    inside = False
    with open(path) as channel:
        pending = ""
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
            if match:
                places[plain(match.group(1))] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            pending = ""
    return places


# SIMULATION
def source_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Design:
    """A netlist simulated on random values of its inputs and of every state element's outputs."""

    def __init__(self, path, library, revision_ties=None):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                raise Failure(f"{path}: {name} is a {master}, which the library lacks")
            for pin, net in pins.items():
                direction = pin_info(cell, pin).get("direction")
                if direction == "output":
                    if net in self.driver:
                        raise Failure(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.values = {}
        for port in self.ports["input"]:
            self.values[port] = 0 if port in HELD_LOW else source_value("port " + port)
        self.revision_ties = revision_ties or {}
        self.functions = {}

    def is_state(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        return cell["state"] or not any(pin["function"] for pin in cell["pins"].values() if pin["direction"] == "output")

    def classify(self, net):
        """('constant', bit), ('source', key, inverted) or ('gate', name, pin)."""
        if net in HELD_LOW:
            return ("constant", False)
        if net in ("1'b0", "1'h0"):
            return ("constant", False)
        if net in ("1'b1", "1'h1"):
            return ("constant", True)
        if net not in self.driver:
            if net in self.ports["input"]:
                return ("source", "port " + net, False)
            return ("constant", False)
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        cell = self.library[master]
        function = (pin_info(cell, pin).get("function") or "").strip()
        if name in self.revision_ties:
            return ("constant", bool(self.revision_ties[name]))
        if function in ("0", "1"):
            return ("constant", function == "1")
        if cell["state"] or not function or function in ("IQ", "IQN") or "int_" in function:
            return ("source", "state " + name, function == "IQN" or pin.endswith("_N"))
        return ("gate", name, pin)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            cell = self.library[master]
            function = pin_info(cell, pin).get("function")
            if name in self.revision_ties:
                self.values[current] = MASK if self.revision_ties[name] else 0
                stack.pop()
                continue
            if cell["state"] or function is None or function in ("IQ", "IQN") or "int_" in function:
                state = source_value("state " + name)
                self.values[current] = (~state & MASK) if function == "IQN" or pin.endswith("_N") else state
                stack.pop()
                continue
            if function.strip() in ("0", "1"):
                self.values[current] = MASK if function.strip() == "1" else 0
                stack.pop()
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(function)
            names, code = self.functions[key]
            missing = [pins[input_pin] for input_pin in names
                       if pins.get(input_pin) is not None and pins[input_pin] not in self.values]
            missing = [item for item in missing if item not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            scope = {}
            for input_pin in names:
                connected = pins.get(input_pin)
                scope[input_pin] = 0 if connected is None else self.value(connected)
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]


# PROOFS
# Random values miss rare conditions, such as a register's address decode, so every equality that the patch rests on
# is proved on the cones in conjunctive normal form by the SAT solver.
class Proof:
    def __init__(self, solver):
        self.solver = solver
        self.count = 0
        self.clauses = []
        self.sources = {}
        self.nets = {}
        self.true = self.variable()
        self.clauses.append([self.true])

    def variable(self):
        self.count += 1
        return self.count

    def encode(self, design, net):
        key = (id(design), net)
        if key in self.nets:
            return self.nets[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (id(design), current) in self.nets:
                stack.pop()
                continue
            kind = design.classify(current)
            if kind[0] == "constant":
                self.nets[(id(design), current)] = self.true if kind[1] else -self.true
                stack.pop()
                continue
            if kind[0] == "source":
                if kind[1] not in self.sources:
                    self.sources[kind[1]] = self.variable()
                literal = self.sources[kind[1]]
                self.nets[(id(design), current)] = -literal if kind[2] else literal
                stack.pop()
                continue
            name, pin = kind[1], kind[2]
            master, pins = design.instances[name]
            function = pin_info(design.library[master], pin)["function"]
            names, code = compile_function(function)
            inputs = [pins.get(input_pin, "1'b0") for input_pin in names]
            missing = [item for item in inputs if (id(design), item) not in self.nets]
            if missing:
                stack.extend(missing)
                continue
            literals = [self.nets[(id(design), item)] for item in inputs]
            output = self.variable()
            for row in range(1 << len(names)):
                scope = {input_pin: (row >> index) & 1 for index, input_pin in enumerate(names)}
                result = eval(code, {}, scope) & 1
                clause = [-literal if (row >> index) & 1 else literal for index, literal in enumerate(literals)]
                clause.append(output if result else -output)
                self.clauses.append(clause)
            self.nets[(id(design), current)] = output
            stack.pop()
        return self.nets[key]

    def differ(self, first, second):
        """True where some values of the sources set the two literals apart."""
        work = list(self.clauses)
        work.append([first, second])
        work.append([-first, -second])
        text = f"p cnf {self.count} {len(work)}\n" + "".join(" ".join(map(str, clause)) + " 0\n" for clause in work)
        result = subprocess.run([self.solver, "-dimacs", "-in"], input=text, capture_output=True, text=True)
        answer = re.search(r"^s (SATISFIABLE|UNSATISFIABLE)$|^(sat|unsat)$", result.stdout, re.M)
        if not answer:
            raise Failure(f"the SAT solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
        return (answer.group(1) or answer.group(2)).lower() in ("satisfiable", "sat")


def proved_equal(proof, first_design, first_net, second_design, second_net, inverted=False):
    first = proof.encode(first_design, first_net)
    second = proof.encode(second_design, second_net)
    return not proof.differ(first, -second if inverted else second)


# COMPARE POINTS
def compare_points(design):
    """Every input pin of a state element or macro that is not a clock, and every output port: {point: net}."""
    points = {}
    for name, (master, pins) in design.instances.items():
        if not design.is_state(name):
            continue
        for pin, net in pins.items():
            info = pin_info(design.library[master], pin)
            if info.get("direction") == "input" and not info.get("clock"):
                points[(name, pin)] = net
    for port in design.ports["output"]:
        if not port.startswith("scan_out"):
            points[(port,)] = port
    return points


def clock_pins(design, name):
    master, pins = design.instances[name]
    return {pin: net for pin, net in pins.items() if design.library[master]["pins"].get(pin, {}).get("clock")}


def reached(design, sources):
    """Nets whose fan-in holds one of the given instances' outputs, through logic gates."""
    found = set()
    stack = [net for net, (name, _) in design.driver.items() if name in sources]
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        for name, _ in design.loads.get(net, []):
            if design.is_state(name):
                continue
            master, pins = design.instances[name]
            for pin, output in pins.items():
                if pin_info(design.library[master], pin).get("direction") == "output":
                    stack.append(output)
    return found


def changed_points(base, new, proof, suspects):
    """Compare points that differ: new ones, ones whose random values differ, and suspects that the solver sets apart."""
    changed = []
    base_points = compare_points(base)
    for point, net in sorted(compare_points(new).items()):
        if point not in base_points:
            if len(point) == 2 and point[0] not in base.instances:
                changed.append((point, net, "new"))
            elif len(point) == 2 and point[1] not in base.instances[point[0]][1]:
                changed.append((point, net, "new pin"))
            continue
        if new.value(net) != base.value(base_points[point]):
            changed.append((point, net, "changed"))
        elif net in suspects and not proved_equal(proof, new, net, base, base_points[point]):
            changed.append((point, net, "changed (proved)"))
    return changed


# CONES
def cone(new, base, base_index, changed, new_state, proof):
    """The gates of the new netlist between the changed points and nets that the base is proved to hold."""
    gates = {}
    boundary = {}
    stack = [net for _, net, _ in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        kind = new.classify(net)
        driver = new.driver.get(net, ("",))[0]
        if re.match(r"u_registers\.u_metal_revision_\d+$", driver) and driver in base.instances:
            boundary[net] = ("base", [base.instances[driver][1][new.driver[net][1]]])
            continue
        if kind[0] == "constant":
            boundary[net] = ("constant", kind[1])
            continue
        if net in new.driver and new.driver[net][0] in new_state:
            boundary[net] = ("new state", new.driver[net][0])
            continue
        value = new.value(net)
        matches = []
        for inverted, wanted in ((False, value), (True, ~value & MASK)):
            if wanted in (0, MASK):
                continue
            candidates = base_index.get(wanted, [])
            candidates = sorted(candidates, key=lambda name: (name != net, name))[:6]
            proved = [name for name in candidates if proved_equal(proof, new, net, base, name, inverted)]
            if proved:
                matches = (inverted, proved)
                break
        if not matches and net in base.driver and proved_equal(proof, new, net, base, net):
            matches = (False, [net])
        if matches:
            boundary[net] = ("inverted base" if matches[0] else "base", matches[1])
            continue
        if net not in new.driver:
            raise Failure(f"net {net} of the new netlist has no driver and no match in the base")
        name, pin = new.driver[net]
        if new.is_state(name):
            raise Failure(f"net {net} comes from {name}, a state element of the new netlist with no match in the base")
        master, pins = new.instances[name]
        gates[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if pin_info(new.library[master], input_pin).get("direction") == "input":
                stack.append(input_net)
    return gates, boundary


def main():
    parser = argparse.ArgumentParser(description="Write a metal-only patch from a base netlist to a new one")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--base", required=True, help="the base's routed netlist")
    parser.add_argument("--new", required=True, help="the netlist of the new RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="the base's routed DEF")
    parser.add_argument("--edits", required=True, help="the edit list to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True, help="the patch's logic, written as Verilog, mapped beside it")
    parser.add_argument("--mapper", required=True, help="command that maps PATCH.v to MAPPED.v on the cells CELLS")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--solver", default="z3", help="a SAT solver that reads DIMACS on its input")
    args = parser.parse_args()

    library = {}
    for path in args.liberty:
        library.update(read_liberty(path))
    base = Design(args.base, library)
    new = Design(args.new, library)

    # REVISION TIES
    # A revision tie whose value differs takes the spare tie-high beside it. The base is simulated with the new value,
    # so that the read path of the bit needs no patch.
    revision_ties = {}
    for name, (master, pins) in new.instances.items():
        if re.match(r"u_registers\.u_metal_revision_\d+$", name):
            if name not in base.instances:
                raise Failure(f"{name} is not in the base")
            if base.instances[name][0] != master:
                revision_ties[name] = master == "sg13g2_tiehi"
    base.revision_ties = revision_ties
    base.values = {port: value for port, value in base.values.items() if port in base.ports["input"]}

    proof = Proof(args.solver)
    new_state = {name for name in new.instances if new.is_state(name) and name not in base.instances}
    suspects = reached(new, new_state | set(revision_ties))
    changed = changed_points(base, new, proof, suspects)
    report = [f"compare points that differ: {len(changed)}"]
    report += [f"  {'/'.join(point)} ({net}): {why}" for point, net, why in changed]

    base_index = {}
    for net in list(base.driver):
        value = base.value(net)
        if value not in (0, MASK):
            base_index.setdefault(value, []).append(net)
    gates, boundary = cone(new, base, base_index, changed, new_state, proof)
    report.append(f"cone: {len(gates)} gates of the new netlist, {len(boundary)} boundary nets")
    report += [f"  gate {name} {master}" for name, (master, _) in sorted(gates.items())]
    for net, (kind, what) in sorted(boundary.items()):
        shown = " ".join(what[:4]) if kind in ("base", "inverted base") else what
        report.append(f"  boundary {net}: {kind} {shown}")

    aliases = write_patch(args.patch, new, gates, boundary, changed)
    cells = ",".join(SPARE_LOGIC.values())
    mapped = args.patch.replace(".v", "_mapped.v")
    result = subprocess.run(args.mapper.split() + [args.patch, mapped, cells], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"mapping the patch failed: {result.stdout[-2000:]} {result.stderr[-2000:]}")
    places = read_def_places(args.def_file)
    edits, notes = plan_edits(base, new, places, aliases, mapped, boundary, changed, new_state, revision_ties,
                              args.max_fanout)
    _, mapped_cells = read_netlist(mapped)
    counts = defaultdict(int)
    for master, _ in mapped_cells.values():
        counts[master] += 1
    report.append("mapped patch: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    report += [note[2:] for note in notes]
    report.append(f"edits: {len(edits)}")
    header = ["# Generated by scripts/eco_patch.py from the base's routed netlist and DEF and the RTL's netlist.",
              "# Regenerate it with 'make eco-patch' rather than editing it."]
    with open(args.edits, "w") as channel:
        channel.write("\n".join(header + notes + edits) + "\n")
    with open(args.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
    print(f"patch: {len(changed)} compare points differ, {len(gates)} gates in the cone, "
          f"{sum(counts.values())} spare gates and {len(new_state)} spare flops, {len(edits)} edits in {args.edits}")


# PLACEMENT
PORT_WEIGHT = 8
SPARE_NAME = re.compile(r"spare_m(\d+)_([a-z0-9]+)_(\d+)$")


def centre(places, name):
    _, x, y = places[name]
    return x + 2.0, y + 1.9


def net_places(base, places, net):
    """Places of the cells on a base net."""
    cells = [base.driver[net][0]] if net in base.driver else []
    cells += [name for name, _ in base.loads.get(net, [])]
    return [centre(places, name) for name in cells if name in places]


def plan_edits(base, new, places, aliases, mapped_file, boundary, changed, new_state, revision_ties, max_fanout):
    """Spares for the mapped patch and the new registers, nearest free spare first, and the edit list."""
    _, mapped = read_netlist(mapped_file)
    library = new.library
    kinds = {cell: kind for kind, cell in SPARE_LOGIC.items()}
    free = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = SPARE_NAME.match(name)
        if match:
            free[match.group(2)].append((x + 2.0, y + 1.9, name))

    # Items to place: the mapped gates and the new registers; nets named in the new netlist or the patch
    items = {}
    for name, (master, pins) in mapped.items():
        if master not in kinds:
            raise Failure(f"the mapped patch holds {master}, which no spare module has")
        items["patch " + name] = (kinds[master], {pin: ("patch", net) for pin, net in pins.items()}, master)
    for name in sorted(new_state):
        master, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            info = pin_info(library[master], pin)
            if info.get("clock"):
                connections[pin] = ("clock", net)
            else:
                connections[pin] = ("new", net)
        items["state " + name] = ("flop", connections, master)

    def resolve(reference):
        """A connection's net in the patch's terms: ('base', candidates), ('item', key) for an output, or a constant."""
        kind, net = reference
        if kind == "patch" and net in aliases:
            net = aliases[net]
            kind = "new"
        if kind == "new":
            if net in boundary:
                what = boundary[net]
                if what[0] in ("base",):
                    return ("base", what[1])
                if what[0] == "new state":
                    return ("new", net)
                if what[0] == "constant":
                    return ("constant", what[1])
                raise Failure(f"boundary net {net} is {what[0]}, which the edits cannot take yet")
            return ("new", net)
        return ("patch", net)

    # Fixed ends: the base cells whose pins change
    targets = defaultdict(list)
    for point, net, why in changed:
        if len(point) == 2 and point[0] not in new_state:
            targets[net].append(point)

    positions = {}
    for key, (kind, connections, master) in items.items():
        anchors = []
        for pin, reference in connections.items():
            resolved = resolve(reference) if reference[0] != "clock" else None
            if resolved and resolved[0] == "base":
                anchors += net_places(base, places, resolved[1][0])
            if resolved and resolved[0] == "new" and resolved[1] in targets:
                anchors += [centre(places, point[0]) for point in targets[resolved[1]] if point[0] in places]
        positions[key] = anchors

    # An input port's budget leaves its paths the least time, so the logic from a port up to the first register is
    # drawn to the port.
    def is_port(reference):
        if reference[0] == "clock":
            return False
        net = aliases.get(reference[1], reference[1]) if reference[0] == "patch" else reference[1]
        kind = new.classify(net)
        return kind[0] == "source" and kind[1].startswith("port ")

    def outputs(key):
        kind, connections, master = items[key]
        return [resolve(reference) for pin, reference in connections.items()
                if pin_info(library[master], pin).get("direction") == "output"]

    port_spots = {}
    for key, (kind, connections, master) in items.items():
        for pin, reference in connections.items():
            if is_port(reference):
                port_spots.setdefault(key, []).extend(net_places(base, places, resolve(reference)[1][0]))
    frontier = list(port_spots)
    while frontier:
        key = frontier.pop()
        if items[key][0] == "flop":
            continue
        for resolved in outputs(key):
            for other, (kind, connections, master) in items.items():
                if other in port_spots:
                    continue
                if any(reference[0] != "clock" and resolve(reference) == resolved and
                       pin_info(library[master], pin).get("direction") == "input"
                       for pin, reference in connections.items()):
                    port_spots[other] = port_spots[key]
                    frontier.append(other)
    for key, spots in port_spots.items():
        positions[key] = positions[key] + spots * PORT_WEIGHT

    # Nets between items pull them together; ten rounds of averaging settle a patch this small.
    members = defaultdict(list)
    for key, (kind, connections, master) in items.items():
        for pin, reference in connections.items():
            if reference[0] == "clock":
                continue
            resolved = resolve(reference)
            if resolved[0] in ("new", "patch"):
                members[resolved].append(key)
    place = {}
    for key, anchors in positions.items():
        if anchors:
            place[key] = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    everywhere = list(place.values()) or [(1500.0, 950.0)]
    middle = (sum(x for x, _ in everywhere) / len(everywhere), sum(y for _, y in everywhere) / len(everywhere))
    for key in items:
        place.setdefault(key, middle)
    for _ in range(10):
        for key in items:
            pulls = list(positions[key])
            for group in members.values():
                if key in group:
                    pulls += [place[other] for other in group if other != key]
            if pulls:
                place[key] = (sum(x for x, _ in pulls) / len(pulls), sum(y for _, y in pulls) / len(pulls))

    # Spares, the most anchored items first
    chosen = {}
    for key in sorted(items, key=lambda key: (-len(positions[key]), key)):
        kind = items[key][0]
        x, y = place[key]
        if not free[kind]:
            raise Failure(f"no free spare of kind {kind} is left")
        best = min(free[kind], key=lambda spare: math.hypot(spare[0] - x, spare[1] - y))
        free[kind].remove(best)
        chosen[key] = best

    # Nets
    nets = {}
    def net_name(resolved, near):
        if resolved[0] == "base":
            candidates = resolved[1]
            return min(candidates, key=lambda net: min([math.hypot(px - near[0], py - near[1])
                                                        for px, py in net_places(base, places, net)] or [1e9]))
        if resolved not in nets:
            nets[resolved] = f"eco_n{len(nets)}"
        return nets[resolved]

    edits = []
    moves = []
    notes = []
    for key in sorted(items):
        kind, connections, master = items[key]
        spare = chosen[key][2]
        near = chosen[key][:2]
        notes.append(f"# {spare} ({kind}, {chosen[key][0]:.1f} {chosen[key][1]:.1f}) for {key.split(' ', 1)[1]}")
        for pin, reference in sorted(connections.items()):
            if reference[0] == "clock":
                edits.append(("spare", spare, pin, clock_leaf(base, places, new, reference[1], near, max_fanout)))
                continue
            resolved = resolve(reference)
            if resolved[0] == "constant":
                if resolved[1]:
                    raise Failure(f"{spare}/{pin} needs a constant 1, which the edits cannot take yet")
                continue
            edits.append(("spare", spare, pin, net_name(resolved, near)))
    for net, points in sorted(targets.items()):
        resolved = resolve(("new", net))
        for instance, pin in points:
            moves.append(("move", instance, pin, net_name(resolved, centre(places, instance))))
    for tie, high in sorted(revision_ties.items()):
        if not high:
            raise Failure(f"{tie} goes low, and the base has only spare tie-high cells beside its revision ties")
        bit = tie.rsplit("_", 1)[1]
        tie_net = base.instances[tie][1]["L_LO"]
        net = f"eco_revision_{bit}"
        edits.append(("net", net))
        edits.append(("spare", f"spare_revision_{bit}_tiehi", "L_HI", net))
        for load, pin in sorted(base.loads[tie_net]):
            moves.append(("move", load, pin, net))
    lines = [f"net {name}" for name in sorted(nets.values(), key=lambda name: int(name[5:]))]
    lines += [" ".join(edit) for edit in edits if edit[0] == "net"]
    lines += [" ".join(edit) for edit in edits if edit[0] != "net"]
    lines += [" ".join(edit) for edit in moves]
    return lines, notes


def clock_leaf(base, places, new, net, near, max_fanout):
    """The nearest leaf net of the base's tree of the register's clock, with room for one more load."""
    kind = new.classify(net)
    if kind[0] != "source" or not kind[1].startswith("port "):
        raise Failure(f"a new register's clock {net} is not a clock port of the new netlist")
    port = kind[1][5:]
    leaves = []
    for candidate, loads in base.loads.items():
        if port not in candidate or not candidate.startswith("clknet") or len(loads) >= max_fanout:
            continue
        if not any(base.library[base.instances[name][0]]["state"] for name, _ in loads):
            continue
        spots = net_places(base, places, candidate)
        if spots:
            leaves.append((min(math.hypot(x - near[0], y - near[1]) for x, y in spots), candidate))
    if not leaves:
        raise Failure(f"the base has no leaf net of {port} with fewer than {max_fanout} loads")
    return min(leaves)[1]


# PATCH LOGIC
def write_patch(path, new, gates, boundary, changed):
    """The cone as a module of plain logic, its inputs the boundary nets and its outputs the changed points' nets."""
    names = {}

    def name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    inputs = sorted(net for net, (kind, _) in boundary.items() if kind != "constant")
    outputs = sorted({net for _, net, _ in changed if net not in boundary})
    lines = []
    for gate, (master, pins) in sorted(gates.items()):
        for pin, net in pins.items():
            info = pin_info(new.library[master], pin)
            if info.get("direction") != "output":
                continue
            expression = info["function"]
            def operand(match):
                connected = pins.get(match.group(0))
                if connected in boundary and boundary[connected][0] == "constant":
                    return "1'b1" if boundary[connected][1] else "1'b0"
                return name(connected)
            expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", operand, expression)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            lines.append(f"  assign {name(net)} = {expression};")
    ports = [name(net) for net in inputs] + [name(net) for net in outputs]
    with open(path, "w") as channel:
        channel.write(f"module eco_patch ({', '.join(ports)});\n")
        for net in inputs:
            channel.write(f"  input {name(net)};\n")
        for net in outputs:
            channel.write(f"  output {name(net)};\n")
        declared = set(name(net) for net in inputs + outputs)
        for net, alias in names.items():
            if alias not in declared:
                channel.write(f"  wire {alias};\n")
        channel.write("\n".join(lines) + "\nendmodule\n")
    return {alias: net for net, alias in names.items()}


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"patch: {failure}", file=sys.stderr)
        sys.exit(1)
