#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_held_vcd.py  Dump of gate_held.v through an idle and a search window
# ----------------------------------------------------------------------------

# python3 gate_held_vcd.py OUT.vcd [--omit NET]
# One clk cycle to settle, forty with pn_enable low and forty with it high,
# as gate_held_output.txt marks them. The search gate, held open, passes every
# clk edge in both windows; the PN gate passes them only in the second,
# where its 16 registers toggle. --omit leaves one variable out of the dump
# (u_clock_reset/u_pn_gate/clk_out) for the case of an unrecorded gate.

import argparse

PERIOD_PS = 8477
CYCLES    = 40
COUNTERS  = 16

parser = argparse.ArgumentParser(description="Dump of the gate_held bad case")
parser.add_argument("out")
parser.add_argument("--omit", action="append", default=[])
arguments = parser.parse_args()

# Scopes under tb/dut, each a list of (variable, signal)
scopes = {
    "": [("clk", "clk"), ("rst_n", "rst_n"), ("pn_enable", "pn_enable"), ("clk_search", "clk_search"),
         ("clk_pn", "clk_pn"), ("held", "held")],
    "u_clock_reset": [("clk", "clk"), ("pn_enable", "pn_enable"), ("clk_search", "clk_search"), ("clk_pn", "clk_pn")],
    "u_clock_reset/u_search_gate": [("clk_in", "clk"), ("enable", "high"), ("clk_out", "clk_search")],
    "u_clock_reset/u_search_gate/u_cell": [("CLK", "clk"), ("GATE", "high"), ("SCE", "low"), ("GCLK", "clk_search")],
    "u_clock_reset/u_pn_gate": [("clk_in", "clk"), ("enable", "pn_enable"), ("clk_out", "clk_pn")],
    "u_clock_reset/u_pn_gate/u_cell": [("CLK", "clk"), ("GATE", "pn_enable"), ("SCE", "low"), ("GCLK", "clk_pn")],
    "u_held": [("CLK", "clk_search"), ("RESET_B", "rst_n"), ("D", "held"), ("Q", "held")],
}
for index in range(COUNTERS):
    scopes[""] += [(f"q[{index}]", f"q{index}"), (f"q_n[{index}]", f"q_n{index}")]
    scopes[f"u_count_{index}"] = [("CLK", "clk_pn"), ("RESET_B", "rst_n"), ("D", f"q_n{index}"), ("Q", f"q{index}")]
    scopes[f"u_inv_{index}"] = [("A", f"q{index}"), ("Y", f"q_n{index}")]

# One code a signal, so that every variable of a signal changes with it
signals = sorted({signal for variables in scopes.values() for _, signal in variables})
codes = {signal: chr(33 + index) for index, signal in enumerate(signals)}

lines = ["$comment gate_held.vcd  written by gate_held_vcd.py $end", "$timescale 1ps $end",
         "$scope module tb $end", "$scope module dut $end"]
opened = []
for path in sorted(scopes, key=lambda name: name.split("/")):
    levels = path.split("/") if path else []
    while opened and opened != levels[:len(opened)]:
        lines.append("$upscope $end")
        opened.pop()
    for level in levels[len(opened):]:
        lines.append(f"$scope module {level} $end")
        opened.append(level)
    for variable, signal in scopes[path]:
        if "/".join(levels + [variable]) not in arguments.omit:
            lines.append(f"$var wire 1 {codes[signal]} {variable} $end")
lines += ["$upscope $end"] * len(opened) + ["$upscope $end", "$upscope $end", "$enddefinitions $end"]

# Values at every half period; the first cycle only settles, so that every
# window opens after the dump's initial values
values = {signal: 0 for signal in signals}
values.update(rst_n=1, high=1, low=0, **{f"q_n{index}": 1 for index in range(COUNTERS)})
lines += ["#0", "$dumpvars"] + [f"{value}{codes[signal]}" for signal, value in sorted(values.items())] + ["$end"]


def step(time, changed):
    changes = [f"{value}{codes[signal]}" for signal, value in changed.items() if values[signal] != value]
    values.update(changed)
    if changes:
        lines.extend([f"#{time}"] + changes)


for cycle in range(2 * CYCLES + 1):
    falling = {"clk": 0, "clk_search": 0, "clk_pn": 0}
    if cycle == CYCLES + 1:
        falling["pn_enable"] = 1
    step(cycle * PERIOD_PS, falling)
    rising = {"clk": 1, "clk_search": 1}
    if values["pn_enable"]:
        rising["clk_pn"] = 1
        for index in range(COUNTERS):
            rising[f"q{index}"] = 1 - values[f"q{index}"]
            rising[f"q_n{index}"] = values[f"q{index}"]
    step(cycle * PERIOD_PS + PERIOD_PS // 2, rising)
step((2 * CYCLES + 1) * PERIOD_PS, {"clk": 0, "clk_search": 0, "clk_pn": 0})
open(arguments.out, "w").write("\n".join(lines) + "\n")
