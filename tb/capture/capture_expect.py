#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

DOMAINS = ("clk_core", "clk_axi")
REGISTER_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
FLOP_NAME = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")


def binary_bits(value, width):
    """Bits of a Yosys constant parameter, lowest first."""
    return list(reversed(value[-width:].rjust(width, "0")))


class Design:
    def __init__(self, words_path, kept_path, top):
        with open(words_path) as handle:
            self.module = json.load(handle)["modules"][top]
        with open(kept_path) as handle:
            kept = json.load(handle)["modules"][top]
        self.nets = self.module["netnames"]
        self.errors = []

        # Register bits that still drive logic once the design is cut down to single bits and everything that
        # reaches no output or kept register is removed.
        flop_outputs = set()
        for cell in kept["cells"].values():
            flop_outputs.update(bit for bit in cell["connections"].get("Q", []) if not isinstance(bit, str))
        self.read_bits = set()
        for name, net in kept["netnames"].items():
            for position, bit in enumerate(net["bits"]):
                if bit in flop_outputs:
                    self.read_bits.add((name, position))

        # Clock gates and buffers, output to input
        self.source = {}
        self.port_bit = {}
        for name, port in self.module["ports"].items():
            for bit in port["bits"]:
                self.port_bit[bit] = name
        for name, cell in self.module["cells"].items():
            connections = cell["connections"]
            if cell["type"].startswith("sg13g2_slgcp"):
                self.source[connections["GCLK"][0]] = connections["CLK"][0]
            elif cell["type"] in ("$buf", "$pos"):
                self.source.update(zip(connections["Y"], connections["A"]))

    def reset_name(self, bit):
        """The top-level name of a reset net, looked for back through buffers."""
        names = []
        for _ in range(100):
            names += [name for name, net in self.nets.items() if bit in net["bits"] and not net["hide_name"]]
            if bit not in self.source:
                break
            bit = self.source[bit]
        top_names = [name for name in names if "." not in name]
        return (top_names or names or ["an unnamed net"])[0]

    def clock_root(self, bit):
        for _ in range(100):
            if bit in self.port_bit:
                return self.port_bit[bit]
            if bit not in self.source:
                return None
            bit = self.source[bit]
        return None

    def registers(self):
        """Every register bit of the RTL: name, domain, reset value or None, whether it is read."""
        reset_nets = Counter()
        bits = []
        for cell_name, cell in self.module["cells"].items():
            kind = cell["type"]
            if kind not in REGISTER_CELLS:
                if any(word in kind for word in ("dff", "dlatch", "$sr")):
                    self.errors.append(f"register {cell_name} of type {kind} is not handled")
                continue
            outputs = cell["connections"]["Q"]
            width = len(outputs)
            if not cell_name.startswith("$driver$"):
                self.errors.append(f"register cell {cell_name} does not carry its register's name")
                continue
            register = cell_name[len("$driver$"):]

            # An unpacked array is one vector in the design and one register cell per element, named after the
            # element. Its bits count from 0 within the element.
            net = self.nets.get(register)
            whole = net is not None and net["bits"] == outputs
            if not whole:
                base = register.rsplit("[", 1)[0]
                if base not in self.nets or not set(outputs) <= set(self.nets[base]["bits"]):
                    self.errors.append(f"register {register}: no net holds its bits")
                    continue

            domain = self.clock_root(cell["connections"]["CLK"][0])
            if domain not in DOMAINS:
                self.errors.append(f"register {register}: clock reaches {domain}, not {' or '.join(DOMAINS)}")
                continue

            # A synchronous reset needs a clock edge, so such a register holds through a pulse like one without
            # a reset.
            values = [None] * width
            if kind in ("$adff", "$adffe"):
                values = binary_bits(cell["parameters"]["ARST_VALUE"], width)
                reset_bit = cell["connections"]["ARST"][0]
            elif kind in ("$aldff", "$aldffe"):
                values = cell["connections"]["AD"]
                reset_bit = cell["connections"]["ALOAD"][0]
                if any(value not in ("0", "1") for value in values):
                    self.errors.append(f"register {register}: asynchronous load of a signal, not a reset value")
                    continue
            if values[0] is not None:
                reset_nets[(domain, self.reset_name(reset_bit))] += width

            for position in range(width):
                if whole:
                    offset = net.get("offset", 0)
                    index = offset + width - 1 - position if net.get("upto") else offset + position
                    name = register if width == 1 and "offset" not in net else f"{register}[{index}]"
                    read = (register, position) in self.read_bits
                else:
                    base = register.rsplit("[", 1)[0]
                    name = f"{register}[{position}]"
                    read = (base, self.nets[base]["bits"].index(outputs[position])) in self.read_bits
                value = None if values[position] is None else int(values[position])
                bits.append((name, domain, value, read))
        return bits, reset_nets


def read_order(path):
    flops = []
    ports = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, inversion, name = line.split()
            if name.startswith("scan_out["):
                ports[int(chain)] = (int(position), int(inversion))
            else:
                flops.append((int(chain), int(position), int(inversion), name))
    return flops, ports


def main():
    parser = argparse.ArgumentParser(description="Expected scan flop values after a reset pulse in capture.")
    parser.add_argument("--words", required=True, help="RTL elaborated and flattened, as Yosys JSON")
    parser.add_argument("--kept", required=True, help="register bits of the RTL that drive logic, as Yosys JSON")
    parser.add_argument("--order", required=True, help="flops of each chain in shift order")
    parser.add_argument("--top", default="ovc")
    parser.add_argument("--edits", help="a metal-only change's edit list, whose notes name the register of each "
                                        "spare flop in use")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = Design(args.words, args.kept, args.top)
    bits, reset_nets = design.registers()
    errors = design.errors
    rtl = {}
    for name, domain, value, read in bits:
        if name in rtl:
            errors.append(f"register bit {name} appears twice in the RTL")
        rtl[name] = (domain, value, read)

    flops, ports = read_order(args.order)
    lines = []
    matched = set()
    classes = Counter()
    for chain, position, inversion, flop in flops:
        if flop.startswith("spare_"):
            errors.append(f"chain {chain} position {position}: spare flop {flop} is on the chain")
            continue
        match = FLOP_NAME.match(flop)
        register = match.group(1) if match else None
        if register not in rtl:
            errors.append(f"chain {chain} position {position}: flop {flop} matches no register of the RTL")
            continue
        if register in matched:
            errors.append(f"chain {chain} position {position}: a second flop {flop} for {register}")
        matched.add(register)
        domain, value, _ = rtl[register]

        # A register that resets to 1 is held complemented by synthesis, because the scan flop can only clear:
        # its D and Q are inverted and the logic reads Q through an inverter. The chain therefore carries the
        # complement of that register bit, and the clear leaves 0 on Q, which is the reset value 1. Every flop
        # that a reset clears reads 0 on the chain.
        after = {}
        for reset, reset_domain in (("rst_core_n", "clk_core"), ("rst_axi_n", "clk_axi")):
            if domain == reset_domain and value is not None:
                complemented = value
                after[reset] = str(value ^ complemented)
            else:
                after[reset] = "h"

        classes[(domain, "cleared" if value is not None else "held", value)] += 1
        lines.append(f"{chain} {position} {inversion} {after['rst_core_n']} {after['rst_axi_n']} {flop}")

    # REGISTERS IN SPARE FLOPS
    # The registers of a metal-only change stand in spare flops outside the chains, so they are not captured.
    if args.edits:
        in_spares = []
        with open(args.edits) as handle:
            for line in handle:
                note = re.match(r"#\s*(spare_m\d+_flop_\d+)\s+\(flop,[^)]*\)\s+for\s+(\S+)", line)
                if note:
                    match = FLOP_NAME.match(note.group(2))
                    register = match.group(1) if match else note.group(2)
                    if register not in rtl:
                        errors.append(f"{note.group(1)} stands for {register}, which is no register of the RTL")
                        continue
                    matched.add(register)
                    in_spares.append(register)
        print(f"{len(in_spares)} register bits stand in spare flops outside the chains and are not captured: "
              f"{', '.join(in_spares) or 'none'}")

    # RTL BITS WITHOUT A FLOP
    # A register bit that reaches no output and no other register has no flop, because synthesis leaves it out.
    # Any other register bit without a flop fails.
    unread = Counter()
    unread_registers = Counter()
    for name, (domain, value, read) in sorted(rtl.items()):
        if name in matched:
            continue
        if read:
            errors.append(f"RTL register bit {name} ({domain}, reset "
                          f"{'none' if value is None else value}) has no flop")
        else:
            unread[(domain, "reset" if value is not None else "no reset")] += 1
            unread_registers[re.sub(r"\[\d+\]$", "", name)] += 1

    # EXPECTATIONS
    for chain in range(max(ports) + 1 if ports else 0):
        if chain not in ports:
            errors.append(f"chain {chain}: no scan_out in the order")
    with open(args.output, "w") as handle:
        handle.write("# chain position inversion rst_core_n rst_axi_n flop\n")
        by_chain = {}
        for line in lines:
            by_chain.setdefault(int(line.split()[0]), []).append(line)
        for chain in sorted(ports):
            for line in by_chain.get(chain, []):
                handle.write(line + "\n")
            length, inversion = ports[chain]
            handle.write(f"{chain} {length} {inversion} - - scan_out[{chain}]\n")

    # SUMMARY
    print(f"{len(rtl)} register bits in the RTL, {len(flops)} scan flops, {len(matched)} matched")
    for (domain, kind, value), count in sorted(classes.items(), key=str):
        reset = "" if value is None else f", reset value {value}"
        print(f"  {domain}: {count} flops {kind}{reset}")
    for (domain, reset), count in sorted(reset_nets.items()):
        print(f"  {domain}: {count} reset bits cleared by {reset} in the RTL")
    for (domain, kind), count in sorted(unread.items()):
        print(f"  {domain}: {count} register bits ({kind}) without a flop, read by nothing in the RTL")
    if unread_registers:
        print("  unread: " + ", ".join(f"{name} ({count})" for name, count in sorted(unread_registers.items())))
    for error in errors[:20]:
        print("ERROR: " + error)
    if errors:
        print(f"CAPTURE FAIL: {len(errors)} errors in the expected values")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
