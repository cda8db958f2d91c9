#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_ports.py  Top-level output ports turned into wires
# ----------------------------------------------------------------------------
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# ----------------------------------------------------------------------------
# Port list of the top module
# ----------------------------------------------------------------------------
header = re.compile(r"^module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", re.M | re.S)
match = header.search(text)
if not match:
    sys.exit(f"remove_ports: no module {arguments.top} in {arguments.netlist}")

ports = [name.strip() for name in match.group(1).split(",")]
missing = [port for port in arguments.port if port not in ports]
if missing:
    sys.exit(f"remove_ports: {' '.join(missing)} not among the ports of {arguments.top}")
kept = [port for port in ports if port not in arguments.port]
port_list = ",\n    ".join(kept)
text = text[:match.start(1)] + port_list + text[match.end(1):]

# ----------------------------------------------------------------------------
# Declarations
# ----------------------------------------------------------------------------
for port in arguments.port:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {port}")

with open(arguments.output, "w") as handle:
    handle.write(text)
