# Pilot PN scanner

The pilot PN scanner is a full chip in IHP SG13G2 for IS-95 and cdma2000
drive-test receivers. It captures a dual converter's I/Q at four samples per
chip, keeps 4,096-sample snapshots in ping-pong SRAMs, replays them through
a 96-chip segmented matched filter that gives one correlation per
117.9648 MHz cycle at half-chip steps, adds the results coherently and
noncoherently in banked SRAMs, and reports the 16 strongest pilots over a
byte-wide host link. The matched filter is a hardened partition; the chip
holds the pad ring, the converter abstract, the eight SRAMs and the rest of
the logic.

![Chip after placement](runs/pictures/pilot_scanner_placed.png)

The chip after placement (run P2): pads on four sides, the converter in the
southwest corner, the partial-sum banks and energy stores up the west edge,
the sample buffers on the south edge and the filter partition in the centre
and east.

The design is **not signed off**. No full `signoff run` has been made on
either level yet, and the items below marked open are still to be closed.

## Targets and results

Each figure names the run that made it; runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.4771 ns | placed WNS +0.569 ns (partition), +1.266 ns (chip, ideal clocks) | P1, P2 |
| Partition routed setup / hold (flow's extraction) | >= 0 | +0.976 ns slow / +0.047 ns fast, 0 DRC, 0 antenna | P1 |
| Pass of 1,024 offsets | 1,300 cycles | 1,214 cycles (FIGURE pass_cycles) | bench workload, a769235 |
| Cells | about 30,000 | 31,235 mapped at trial synthesis (filter 45%) | T1 |
| Core utilization at RTL freeze | 52% | 52.5% placed (core 1,943 um square, die 2,644.8 um) | P2 |
| Partition IR drop (flow's estimate) | 1% | 0.99% VSS, 0.34% VDD | P1 |
| Testbench | pass | 11 runs pass on both levels; coverage 99.6% lines, 99.0% branches | bench, a769235 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (chip) | mutants, a769235 |
| Host link timing, converter window, insertion delay 3.5 ns, idle power 15%, chip IR drop 2%, EM, DRC, LVS | see doc | open: the chip has no clock tree or routing yet | |

## What is closed and what is open

Closed: the specification (doc/interface.rst and doc/specification.rst), the
reference model, the full RTL, the self-checking testbench with its
sustained workload, the converter's abstract and Liberty, constraints for
the functional and shift modes of both levels, and placement of both levels
on the designed floorplans with placed timing met at the slow corner.

Open: scan insertion and the scan shift simulation, the capture mode of
test, the chip's clock tree, routing, seal ring and fill, the partition's
clock insertion (1.28 ns measured against its 1.0 ns share), the full
sign-off of both levels, and the project's own checks for four-state reset,
idle power, current density and insertion delay. Mutant survivors that no
pin can reveal are listed in [runs/bench_mutants.rst](runs/bench_mutants.rst).

## Running

The test command, which CI runs from a clean checkout:

    make test

It runs `signoff` for lock, design, bench, coverage and mutants on both
levels, the partition through global placement with its check, signoff's
early run on both placed levels, and the floorplan check on both. Other
targets: `make place-pilot_scanner`, `make gds-matched_filter`,
`make abstract-matched_filter`, `make views` (converter views), and
`scripts/trial_synthesis.sh OUT 6 8 10` (cell counts by unit).

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit at `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and converter model |
| model/ | Python reference model and case generator |
| tests/cases/ | generated bench cases and bad inputs for the project's checks |
| doc/ | interface, specification, integration notes, design review |
| constraints/ | SDC by level and mode |
| flow/ | flow library and per-block setup, floorplan, power grid, clock and placement scripts |
| views/ | converter abstract and Liberty (generated) |
| signoff/ | sign-off configurations and the specification's limits |
| designs/ | design descriptions for signoff |
| scripts/ | the project's own checks and generators |
| runs/ | run table, run records and layout pictures |
