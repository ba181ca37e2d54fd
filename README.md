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

![Chip after routing](runs/pictures/pilot_scanner_routed.png)

The chip after routing (run P4): pads on four sides, the converter in the
southwest corner, the partial-sum banks and energy stores up the west edge,
the sample buffers on the south edge and the filter partition in the centre
and east.

The chip is **not signed off**. The matched filter partition is signed off:
`signoff run signoff/matched_filter.toml` ended SIGNOFF PASS with 28 checks
passed (run P3, runs/partition_signoff.rst). The
chip's first routed database misses setup, hold, insertion delay and clock
skew from an unbalanced clock tree, and its DRC and LVS have not been run.
Every miss stands in signoff/pending with its figure.

## Targets and results

Each figure names the run that made it; runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits, and the runs that decided
something have a record in runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock 117.9648 MHz, slow corner, 5% OCV, 0.25 ns uncertainty | WNS >= 0 | partition +1.504 ns; chip -3.418 ns (open) | P3, P4 |
| Hold, fast and slow corners | >= 0 | partition +0.114 ns; chip -2.167 ns (open) | P3, P4 |
| Pass of 1,024 offsets | 1,300 cycles | 1,214 cycles (FIGURE pass_cycles) | bench workload, a769235 |
| Cells | about 30,000 | 31,235 mapped at trial synthesis (filter 45%) | T1 |
| Core utilization | 52% | 52.5% placed, before scan (core 1,943 um square, die 2,644.8 um) | P2 |
| Main-clock insertion from the pad | 3.5 ns | chip 2.27 to 4.75 ns (open); partition 0.69 to 0.87 ns of its 1.0 ns share | P4, P3 |
| Partition IR drop | 1% | 0.006% (signoff ir) | P3 |
| Chip IR drop | 2% | not computed: the converter abstract has no supply pins (open) | P4 |
| Idle power against search | 15% | 13.2%, an estimate on the placed netlist without clock tree or parasitics, from a simulation set up outside the repository | own check, P2 |
| Host link, converter window, scan shift | see doc/interface.rst | not yet judged on a passing chip database (open) | |
| DRC, LVS, antennas | 0 | partition 0, 0, 0; chip router 0 and antennas 0, DRC and LVS not run | P3, P4 |
| Testbench | pass | 11 runs pass on both levels; coverage 99.6% lines, 99.0% branches | bench, a769235 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (chip) | mutants, a769235 |

## What is closed and what is open

Closed: the specification (doc/interface.rst, doc/specification.rst), the
reference model, the full RTL, the self-checking testbench with its
sustained workload, the converter's abstract and Liberty, constraints for
the functional, shift and capture modes, placement of both levels on the
designed floorplans, and the partition's sign-off.

Open: the chip's clock tree (balance of the gated branches, insertion under
3.5 ns), and with it its setup, hold, skew and slew; supply pins in the
converter abstract; the bond-pad terminals on TopMetal2; the chip's DRC,
density and LVS; the scan shift simulation through every chain; flat timing
across both levels; a reproducible netlist simulation for the idle-power
check; and RTL freeze. Mutant survivors that no pin can reveal are listed
in [runs/bench_mutants.rst](runs/bench_mutants.rst).

## Running

The test command, which CI runs from a clean checkout:

    make test

It runs `signoff` for lock, design, bench, coverage and mutants on both
levels, the four-state reset simulation, the partition through placement
with its check, the partition's timing views, the chip through placement,
signoff's early run on both placed levels, and the floorplan check on both.
`make check-own` runs the project's own checks of the targets that signoff
does not measure (checks.mk), each of which fails on its bad input in
tests/cases. Other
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
