#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist into internal wires.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", default="ovc")
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

module = re.search(r"^\s*module\s+%s\b\s*\((.*?)\);" % re.escape(args.top), text, re.S | re.M)
if module is None:
    sys.exit(f"{args.netlist}: no module {args.top}")

# PORT LIST
ports = [port.strip() for port in module.group(1).split(",")]
for name in args.port:
    if name not in ports:
        sys.exit(f"{args.netlist}: {args.top} has no port {name}")
kept = [port for port in ports if port not in args.port]
header = "module %s (%s);" % (args.top, ",\n    ".join(kept))

# DECLARATIONS
body = text[module.end():]
for name in args.port:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name), re.M)
    body, count = declaration.subn(r"\1wire\2%s;" % name, body, count=1)
    if count != 1:
        sys.exit(f"{args.netlist}: no output declaration of {name}")

with open(args.output, "w") as handle:
    handle.write(text[:module.start()] + header + body)
