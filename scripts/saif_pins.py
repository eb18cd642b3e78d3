#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY = re.compile(r"^\((\S+) (\(T0 .*\))\)$")
INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def fail(message):
    print(f"saif_pins: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def signal(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", expression):
        return expression
    return None


def read_activity(path, scope):
    # Header lines are kept as they are, and the nets are taken from the scope's own NET block.
    header = []
    nets = {}
    path_now = []
    in_net = False
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                path_now.append(plain(line[len("(INSTANCE "):].strip()))
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif path_now:
                    path_now.pop()
            elif in_net:
                found = ENTRY.match(line)
                if not found:
                    fail(f"unreadable entry {line!r} in {path}")
                if path_now == scope:
                    nets[plain(found.group(1))] = found.group(2)
            elif not path_now and line != "(SAIFILE":
                header.append(line)
    if not nets:
        fail(f"{path} holds no nets under {'/'.join(scope)}")
    return header, nets


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    cells = []
    for statement in text.split(";"):
        found = INSTANCE.match(statement)
        if not found or found.group(2) in KEYWORDS:
            continue
        name = found.group(3).strip()
        name = name[1:] if name.startswith("\\") else name
        pins = []
        for pin, expression in CONNECTION.findall(found.group(4)):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = expression.strip("{}").split(",")
                for index, bit in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - index}]", signal(bit)))
            else:
                pins.append((pin, signal(expression)))
        cells.append((name, pins))
    if not cells:
        fail(f"no cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(
        description="Spread the net activity of a flat netlist's SAIF onto the pins of its cells.")
    parser.add_argument("netlist")
    parser.add_argument("nets", help="SAIF with the netlist's nets")
    parser.add_argument("pins", help="SAIF to write, with the cells' pins")
    parser.add_argument("--scope", default="ovc_tb/dut")
    options = parser.parse_args()

    scope = options.scope.split("/")
    header, nets = read_activity(options.nets, scope)
    cells = read_netlist(options.netlist)

    total = 0
    missing = 0
    lines = ["(SAIFILE", *header]
    lines += [f"(INSTANCE {escaped(level)}" for level in scope]
    lines.append("(NET")
    lines += [f"({escaped(net)} {activity})" for net, activity in nets.items()]
    lines.append(")")
    for name, pins in cells:
        entries = []
        for pin, net in pins:
            if net is None:
                continue
            total += 1
            if net not in nets:
                missing += 1
                continue
            entries.append(f"({escaped(pin)} {nets[net]})")
        if entries:
            lines += [f"(INSTANCE {escaped(name)}", "(NET", *entries, ")", ")"]
    lines += [")"] * len(scope) + [")", ""]
    with open(options.pins, "w") as stream:
        stream.write("\n".join(lines))

    print(f"{len(cells)} cells, {total} connected pins, {total - missing} with activity, "
          f"{len(nets)} nets in the activity")
    if missing == total:
        fail("no pin of the netlist is on a net of the activity")


if __name__ == "__main__":
    main()
