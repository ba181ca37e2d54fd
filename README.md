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

The chip after routing (run P13): pads on four sides, the converter in the
southwest corner, the partial-sum banks and energy stores up the west edge,
the sample buffers on the south edge with capture and replay in the channel
between them, and the filter partition against the east edge.

## Status

The chip is **not signed off**, and release 1.0 is not made. Run P13,
`make signoff` at 8 threads in a clean clone of commit 2ea16fe with an
empty build folder, signed off the matched filter partition (SIGNOFF PASS,
28 checks). The chip passed every check of its sign-off but the record
(30 passed, among them timing in every mode and corner, DRC, LVS, routing,
parasitics, IR drop and antennas). Every own check passed on P13
(four-state reset, utilization, insertion, current density, idle power,
scan shift and flat timing). The record failed because its baseline came from run P11's
database: P13's setup and hold slacks lie more than 0.17 ns from P11's,
and its ECO's antenna diodes change the count of excepted endpoints. The
baseline is now renewed from P13's database (run R3), and release 1.0
waits for a `make signoff` run that passes at both levels against it
(runs/chip_closure.rst, section 5).

## Targets and results

Each figure names the run that made it; runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits, and the runs that decided
something have a record in runs/. Figures that rest on the converter's
abstract or on the kit's typical-only timing of the analog pads are
estimates and are marked so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock 117.9648 MHz, slow corner, 5% OCV, 0.25 ns setup uncertainty | setup slack >= 0 | chip +0.273 ns in the functional mode, +9.323 ns in shift and capture at 40 ns; partition +1.433 ns | P13 |
| Hold, 50 ps uncertainty, fast and slow corners | >= 0 | chip +0.121 ns in the functional mode and +0.126 ns in shift and capture at the fast corner; partition +0.114 ns | P13 |
| Host clock 50 MHz, asynchronous | crossings proved | signoff's crossings pass (12 items); FIFO pointers within the 8.0 ns limit of max delay | P13 |
| Host link, inputs valid 12 ns after the edge and held 2 ns, outputs within 12 ns into 10 pF | slack >= 0 at the pins | met at every corner; least slack by port group +2.189 ns (host_rx_ready hold, fast corner), in the timing and power summary that make signoff writes | P13 |
| Converter data inside its 6 ns / 1 ns window | slack >= 0 | met in the functional mode, timed against the converter's Liberty view (estimate: converter abstract) | P13 |
| Converter clock generated, 45 to 55% duty | duty by construction | the divider runs at main/24 with 12 high and 12 low cycles; bench run `strobe` checks the duty at the converter model | P11 bench |
| Scan shift at 25 MHz | timed and flushed | shift mode timed at 40 ns (setup and hold met); 4 chains of 1,593, 1,592, 1,616 and 1,591 flip-flops flushed by the scan shift simulation | P13, own check |
| Main-clock insertion from the pad | 3.5 ns | 3.139 ns, slow corner with derates, flat to the latest register; the partition's share 1.020 ns within its 1.1 ns (specification, section 5.3) | P13, own check |
| Idle standard-cell power, no search queued, capture off | 15% of sustained search | 13.87%: 9.65 mW idle against 69.56 mW in sustained search, typical corner, sign-off parasitics, netlist simulation of the workload; capture 17.49% (not a target) | P13, own check |
| Core utilization at RTL freeze | 52% | 52.07% placed | P13, own check |
| Routing layers | signals Metal1 to Metal5, power Metal5, TopMetal1, TopMetal2 | no signal above Metal5, router violations 0, no open net (signoff's routing check) | P13 |
| Static IR drop | 3% a core rail, 2% at the chip, 1% in the partition | chip 0.40% (4.81 mV); partition 0.006% | P13 |
| DC electromigration | technology LEF | all 516,137 supply segments that ir solves within their limits, worst 71.7% of the limit on Metal1 | P13, own check |
| Pass of 1,024 offsets | 1,300 cycles | 1,214 cycles (bench_pass_cycles) | P13 bench |
| Cells | about 30,000 | 28,522 synthesized at the chip (synth_cells) and 21,484 in the partition | P13 |
| Seal ring and fill | kit's rules | seal ring and fill in the chip GDS; signoff's DRC, density rules included, passes | P13 |
| DRC, LVS, antennas | 0 | DRC 0 (884 Pad.fR markers where the kit's bond pads meet its I/O cells are inside the kit's cells and not counted), LVS clean, antennas 0 by signoff; partition 0, clean, 0. A stricter antenna reading than the kit's, run by hand, finds no marker on P13 (P11: 16 gates inside the partition; runs/chip_closure.rst, sections 3.4 and 5.3) | P13 |
| Converter drop-in | no conflict at the abstract | a stand-in drawn from the abstract merged into the sealed GDS: every analog and supply pad joined to its pin by its own route alone, no chip shape inside the outline, no deck marker within 30 um | P13, own check |
| Pad list | 64 pads, package rules | every package rule met (pad list from the routed database) | P13 |
| Testbench, coverage, mutants | pass | 12 runs pass on RTL and netlists; coverage and mutants pass at both levels (survivors in runs/bench_mutants.rst) | P13 |
| Flat timing across both levels | every mode and corner | both netlists with their sign-off parasitics in 6 sessions: setup +0.273 ns in the functional mode at the slow corner, hold +0.114 ns at the fast corner in every mode (inside the partition) | P13, own check |

## What is closed and what is open

Closed: the specification (doc/interface.rst, doc/specification.rst), the
reference model, the full RTL, the self-checking testbench with its
sustained workload, the converter's abstract and Liberty, constraints for
the functional, shift and capture modes, both levels through scan, clock
tree, routing, ECO, seal ring and fill, the partition's sign-off, and at
the chip every check of signoff but the record on run P13: timing in every
mode and corner, slew and capacitance, clock slew, routing, parasitics,
IR drop, DRC, LVS, equivalence, antennas, grid and power. Every own check
passed on P13.

Open: no row stands in signoff/pending. The chip's record has a baseline
(run R3, from P13's database) that no `make signoff` run has yet been
judged against, so neither level of release 1.0 is signed off by one run.
The stricter antenna reading of the kit's deck, which signoff does not
make, was run by hand on P13's GDS only. The worst setup path of P13
(+0.273 ns) runs through a weak inverter loaded with 208 fF in the replay
unit, which the repair left in place. Mutant survivors that no pin can
reveal are listed in [runs/bench_mutants.rst](runs/bench_mutants.rst).

## RTL freeze

The RTL is frozen at commit cc11281. At that commit the placed chip holds
2.042 mm2 of cells, memories, converter and partition, which is 52.06% of its
core (scripts/check_utilization.py, run P9). The outline that 52% gives is
a core of 1,981.92 x 1,980.72 um (4,129 tracks of 0.48 um by 524 rows of
3.78 um) from (350.40, 351.54) um, in a square die of 2,683.68 um.

## Running

The test command, which CI runs from a clean checkout:

    make test

It runs `signoff` for lock, design, bench, coverage and mutants on both
levels, the four-state reset simulation, the partition through placement
with its check, the partition's views from its placed database (the routed
views' outline and pins, with ideal clocks; `make signoff` uses the routed
views), the chip through placement against them,
signoff's early run on both placed levels, and the floorplan check on both.

`make signoff` rebuilds both levels from their sources to GDS (the
partition's sign-off runs while the chip is built), runs the full `signoff`
on each, then the project's own checks (`make check-own`: four-state reset,
utilization, insertion delay, current density, idle power, scan shift and
flat timing) and their bad cases, and writes the hand-off views with
`make handoff` to build/handoff. Its summary line counts the steps that
passed and failed; a run takes about six hours on 8 threads (P13: partition 21 minutes, chip to GDS 3 hours 24 minutes, the chip's sign-off 1 hour 35 minutes, then the own checks, bad cases, hand-off and summary in 32 minutes; 5 hours 52 minutes in all). Other targets:
`make seal` (chip GDS with seal ring and fill), `make place-pilot_scanner`,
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
