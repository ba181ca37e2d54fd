#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_gate_open.py  Netlist copy with one root gate held open
# ----------------------------------------------------------------------------

# python3 hold_gate_open.py NETLIST COPY WRAPPER
# WRAPPER is the clock_gate wrapper's instance path (u_clock_reset/u_pn_gate).
# The copy ties the GATE pin of the wrapper's cell high, as an enable stuck
# on would, and the workload run on it must give edges at the gate's output
# in the idle window.

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy of a netlist with one clock gate's enable tied high")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("wrapper")
arguments = parser.parse_args()

text = open(arguments.netlist).read()


# A flattened name keeps the hierarchy as "/" or "." inside one escaped name
def parts(name):
    return [part for part in re.split(r"[/.]", name.lstrip("\\")) if part]


wanted = parts(arguments.wrapper) + ["u_cell"]
found = []
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M):
    if parts(match.group(2)) == wanted and re.search(r"\.GCLK\s*\(", match.group(3)):
        found.append(match)
if len(found) != 1:
    sys.exit(f"hold_gate_open: {len(found)} clock gate cells named {'/'.join(wanted)} in {arguments.netlist}")

cell = found[0]
body, count = re.subn(r"\.GATE\s*\((?:[^()]|\([^()]*\))*\)", ".GATE(1'b1)", cell.group(3))
if count != 1:
    sys.exit(f"hold_gate_open: {cell.group(2)} has no GATE connection")
start, end = cell.span(3)
open(arguments.copy, "w").write(text[:start] + body + text[end:])
print(f"hold_gate_open: {cell.group(2)} ({cell.group(1)}) GATE tied high in {arguments.copy}")
