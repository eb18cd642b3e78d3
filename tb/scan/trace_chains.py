#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
AXI_CHAIN = 15

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
OUTPUT = re.compile(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)
SPARE = "spare_"
TIE_LOW = "sg13g2_tielo"
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def read_pins(model_files, pattern=OUTPUT):
    """Output pins, or with INPUT the input pins, of every cell that the models define."""
    found = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for name, body in MODULE.findall(text):
            pins = set()
            for group in pattern.findall(body):
                pins.update(pin.strip() for pin in group.split(",") if pin.strip())
            found[name] = pins
    return found


class Netlist:
    def __init__(self, path, top, outputs):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text, re.S | re.M)
        if module is None:
            raise SystemExit(f"{path}: no module {top}")
        body = module.group(1)
        header_end = body.index(";")
        body = body[header_end + 1:]

        self.cells = {}                    # instance: cell
        self.pins = {}                     # instance: {pin: net}
        self.loads = defaultdict(list)     # net: [(instance, pin)]
        self.driver = {}                   # net: (instance, pin)
        unknown = set()
        for cell, instance, connections in INSTANCE.findall(body):
            if cell in ("input", "output", "wire", "assign", "inout"):
                continue
            instance = net_name(instance)
            self.cells[instance] = cell
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if not net:
                    continue
                net = net_name(net)
                pins[pin] = net
                if cell not in outputs:
                    unknown.add(cell)
                    continue
                if pin in outputs[cell]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            self.pins[instance] = pins
        if unknown:
            raise SystemExit("cells without a model: " + " ".join(sorted(unknown)))

        # Direct connections between nets act as buffers.
        for target, source in ASSIGN.findall(body):
            target = net_name(target)
            source = net_name(source)
            instance = f"assign:{target}"
            self.cells[instance] = "assign"
            self.pins[instance] = {"A": source, "X": target}
            self.loads[source].append((instance, "A"))
            self.driver[target] = (instance, "X")

    def is_spare(self, instance):
        return instance.startswith(SPARE)

    def is_scan_flop(self, instance):
        return "SCD" in self.pins[instance] and "Q" in self.pins[instance] and not self.is_spare(instance)

    def tie_of(self, instance, pin):
        """The tie cell that drives a pin, else None."""
        net = self.pins[instance].get(pin)
        source = self.driver.get(net, (None, None))[0]
        return self.cells[source] if source and self.cells[source] in TIE_CELLS else None

    def repeater(self, instance):
        """Input and output pin and inversion of a buffer or inverter, else None."""
        cell = self.cells[instance]
        if cell == "assign" or cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate"):
            return "A", "X", 0
        if cell.startswith("sg13g2_inv_"):
            return "A", "Y", 1
        return None


def follow(netlist, net, inverted):
    """Scan inputs and scan_out ports reached from a net through repeaters."""
    reached = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match:
            reached.append(("port", int(match.group(1)), inverted))
        for instance, pin in netlist.loads.get(net, []):
            if pin == "SCD" and netlist.is_scan_flop(instance):
                reached.append(("flop", instance, inverted))
                continue
            if pin == "SCD" and netlist.is_spare(instance):
                reached.append(("spare", instance, inverted))
                continue
            stage = netlist.repeater(instance)
            if stage and pin == stage[0] and stage[1] in netlist.pins[instance]:
                pending.append((netlist.pins[instance][stage[1]], inverted ^ stage[2]))
    return reached


def clock_root(netlist, instance):
    """The port that reaches a flop's clock pin through repeaters and clock gates."""
    net = netlist.pins[instance].get("CLK")
    for _ in range(1000):
        if net is None:
            return None
        if net not in netlist.driver:
            return net
        source, pin = netlist.driver[net]
        stage = netlist.repeater(source)
        if stage and pin == stage[1]:
            net = netlist.pins[source].get(stage[0])
        elif pin == "GCLK":
            net = netlist.pins[source].get("CLK")
        else:
            return f"{netlist.cells[source]} {source}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--top", default="ovc")
    parser.add_argument("--plusargs", help="file for the testbench's plusargs")
    parser.add_argument("--order", help="file for the flops of each chain in shift order, with their inversion")
    parser.add_argument("--edits", help="a metal-only change's edit list, whose spares are in use")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top, read_pins(args.models))
    inputs = read_pins(args.models, INPUT)
    scan_flops = {name for name in netlist.cells if netlist.is_scan_flop(name)}
    errors = []
    owner = {}
    lengths = []
    inversions = []
    order = [[] for _ in range(CHAINS)]

    # CHAINS
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = port
        inverted = 0
        length = 0
        clocks = defaultdict(int)
        while True:
            reached = follow(netlist, net, inverted)
            if len(reached) != 1:
                where = f"after {length} flops" if length else "at scan_in"
                found = ", ".join(f"{kind} {name}" for kind, name, _ in reached) or "nothing"
                errors.append(f"chain {chain}: {where} the scan path reaches {found}")
                length = None
                break
            kind, name, inverted = reached[0]
            if kind == "port":
                if name != chain:
                    errors.append(f"chain {chain}: ends at scan_out[{name}]")
                break
            if kind == "spare":
                errors.append(f"chain {chain}: spare flop {name} is on the chain after {length} flops")
                length = None
                break
            if name in owner:
                errors.append(f"chain {chain}: flop {name} is already on chain {owner[name]}")
                length = None
                break
            owner[name] = chain
            order[chain].append((length, inverted, name))
            length += 1
            clocks[clock_root(netlist, name)] += 1
            net = netlist.pins[name]["Q"]
        lengths.append(length)
        inversions.append(inverted)
        expected = "clk_axi" if chain == AXI_CHAIN else "clk_core"
        stray = {clock: count for clock, count in clocks.items() if clock != expected}
        if stray:
            errors.append(f"chain {chain}: flops not on {expected}: {dict(stray)}")
        print(f"chain {chain:2d}: {length} flops, {'inverted' if inverted else 'not inverted'}, "
              f"clocks {dict(clocks)}")

    # FLOPS ON NO CHAIN
    loose = sorted(scan_flops - set(owner))
    if loose:
        errors.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    print(f"{len(scan_flops)} scan flops, {len(owner)} on the chains")

    # SPARES
    # Spare cells stay off the chains with every input on a tie cell, and a spare flop holds its clock and its reset
    # low.
    # A metal-only change uses some spares as logic: their flops stay off the chains with the scan pins tied low.
    in_use = set()
    if args.edits:
        with open(args.edits) as handle:
            in_use = {fields[1] for fields in (line.split("#")[0].split() for line in handle)
                      if len(fields) == 4 and fields[0] == "spare"}
    used_flops = sorted(name for name in in_use if name in netlist.cells and "SCD" in netlist.pins[name])
    for name in used_flops:
        for pin in ("SCE", "SCD"):
            if netlist.tie_of(name, pin) != TIE_LOW:
                errors.append(f"spare flop {name}, in use: {pin} is not held low by a tie cell")
    if used_flops:
        print(f"{len(used_flops)} spare flops in use by the change, functional and outside the chains")
    spares = sorted(name for name in netlist.cells if netlist.is_spare(name) and name not in in_use)
    spare_flops = [name for name in spares if "SCD" in inputs.get(netlist.cells[name], ())]
    untied = [(name, pin) for name in spares for pin in sorted(inputs.get(netlist.cells[name], ()))
              if netlist.tie_of(name, pin) is None]
    unheld = [(name, pin) for name in spare_flops for pin in ("CLK", "RESET_B") if netlist.tie_of(name, pin) != TIE_LOW]
    for name, pin in unheld[:5]:
        errors.append(f"spare flop {name}: {pin} is not held low by a tie cell")
    for name, pin in untied[:5]:
        errors.append(f"spare cell {name}: input {pin} is not on a tie cell")
    if len(untied) > 5:
        errors.append(f"{len(untied)} spare inputs in all are not on a tie cell")
    print(f"{len(spare_flops)} spare flops apart from the chains, {len(spares)} spare cells in all")

    core = [length for length in lengths[:AXI_CHAIN] if length]
    if core:
        print(f"clk_core chains: {min(core)} to {max(core)} flops")

    if args.plusargs and not errors:
        with open(args.plusargs, "w") as handle:
            for chain, length in enumerate(lengths):
                handle.write(f"+chain_length_{chain}={length}\n")
                handle.write(f"+chain_invert_{chain}={inversions[chain]}\n")

    # SHIFT ORDER
    # A flop's inversion is that of the path from scan_in to its SCD pin, and the scan_out line gives the
    # inversion of the whole chain.
    if args.order and not errors:
        with open(args.order, "w") as handle:
            handle.write("# chain position inversion flop\n")
            for chain in range(CHAINS):
                for position, inverted, name in order[chain]:
                    handle.write(f"{chain} {position} {inverted} {name}\n")
                handle.write(f"{chain} {lengths[chain]} {inversions[chain]} scan_out[{chain}]\n")

    for error in errors:
        print("ERROR: " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
