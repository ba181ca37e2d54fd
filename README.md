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

The chip after routing (run P11): pads on four sides, the converter in the
southwest corner, the partial-sum banks and energy stores up the west edge,
the sample buffers on the south edge with capture and replay in the channel
between them, and the filter partition against the east edge.

## Status

The chip is **not signed off**, and release 1.0 is not yet made. The latest
complete run is P11, `make signoff` from a clean clone, started at commit
bbe458b and finished at commit 47e2691 in the same build folder (the second
commit changed only the Makefile's ECO loop, so every stage up to detailed
routing was kept). The matched filter partition is signed off in P11
(SIGNOFF PASS, 28 checks). The chip's sign-off in P11 fails on one
endpoint: the hold of `gps_strobe` into its synchronizer in the shift and
capture modes at the fast corner (-0.086 ns), which the test-mode sessions
of the ECO were to repair. Both stopped on a fault in the ECO script, which
is corrected in the commit after the run (runs/chip_closure.rst, sections
2.2 and 2.3).
Every other timing check, electrical limits, clock slew, IR drop, LVS,
equivalence, antennas, routing and the power grid pass. DRC passes, the NW.b1 markers of earlier runs gone with the 4 um memory halos.
The misses stand in signoff/pending with their figures.

## Targets and results

Each figure names the run that made it; runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits, and the runs that decided
something have a record in runs/. Figures that rest on the converter's
abstract or on the kit's typical-only timing of the analog pads are
estimates and are marked so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock 117.9648 MHz, slow corner, 5% OCV, 0.25 ns setup uncertainty | setup slack >= 0 | chip +0.514 ns in the functional mode, +9.630 ns in shift and capture at 40 ns; partition +1.433 ns; flat across both levels +0.514 ns (own check) | P11 |
| Hold, 50 ps uncertainty, fast and slow corners | >= 0 | chip: functional mode met; shift and capture -0.086 ns at `gps_strobe` (1 endpoint, open); partition met | P11 |
| Host clock 50 MHz, asynchronous | crossings proved | signoff's crossings pass (12 items); FIFO pointers within the 8.0 ns limit of max delay | P11 |
| Host link, inputs valid 12 ns after the edge and held 2 ns, outputs within 12 ns into 10 pF | slack >= 0 at the pins | met in the functional mode at both corners, timed at the pins by signoff's slack check; the slack by port group is not yet summarized (open) | P11 |
| Converter data inside its 6 ns / 1 ns window | slack >= 0 | met in the functional mode, timed against the converter's Liberty view (estimate: converter abstract) | P11 |
| Converter clock generated, 45 to 55% duty | duty by construction | the divider runs at main/24 with 12 high and 12 low cycles; bench run `strobe` checks the duty at the converter model | P11 bench |
| Scan shift at 25 MHz | timed and flushed | shift mode timed at 40 ns (setup met, hold open above); 4 chains of 1,593, 1,592, 1,616 and 1,591 flip-flops flushed by the scan shift simulation | P11, own check |
| Main-clock insertion from the pad | 3.5 ns | 3.224 ns, slow corner with derates, flat to the latest register; the partition's share 1.020 ns within its 1.1 ns (specification, section 5.3) | P11, own check |
| Idle standard-cell power, no search queued, capture off | 15% of sustained search | 13.89%: 9.67 mW idle against 69.62 mW in sustained search, typical corner, sign-off parasitics, netlist simulation of the workload; capture 17.55% (not a target) | P11, own check |
| Core utilization at RTL freeze | 52% | 52.07% placed | P11, own check |
| Routing layers | signals Metal1 to Metal5, power Metal5, TopMetal1, TopMetal2 | signoff's routing check passes; no signal above Metal5 | P11 |
| Static IR drop | 3% a core rail, 2% at the chip, 1% in the partition | chip 0.42% (5.04 mV); partition 0.006% | P11 |
| DC electromigration | technology LEF | all 515,993 supply segments that ir solves within their limits, worst 74.3% of the limit on Metal1 | P11, own check |
| Pass of 1,024 offsets | 1,300 cycles | 1,214 cycles (bench_pass_cycles) | P11 bench |
| Cells | about 30,000 | 28,522 synthesized at the chip (synth_cells) and 21,484 in the partition | P11 |
| Seal ring and fill | kit's rules | seal ring and fill in the chip GDS; signoff's DRC, density rules included, passes | P11 |
| DRC, LVS, antennas | 0 | DRC 0 (884 Pad.fR markers where the kit's bond pads meet its I/O cells are inside the kit's cells and not counted), LVS clean, antennas 0; partition 0, clean, 0 | P11 |
| Converter drop-in | no conflict at the abstract | a stand-in drawn from the abstract merged into the sealed GDS: every analog and supply pad joined to its pin by its own route alone, no chip shape inside the outline, no deck marker within 30 um | P11, own check |
| Pad list | 64 pads, package rules | every package rule met (pad list from the routed database) | P11 |
| Testbench, coverage, mutants | pass | 12 runs pass on RTL and netlists; coverage and mutants pass at both levels (survivors in runs/bench_mutants.rst) | P11 |
| Flat timing across both levels | every mode and corner | setup +0.514 ns; hold +0.008 ns in the functional mode at the fast corner, -0.086 ns at `gps_strobe` in shift and capture (open) | P11, own check |

## What is closed and what is open

Closed: the specification (doc/interface.rst, doc/specification.rst), the
reference model, the full RTL, the self-checking testbench with its
sustained workload, the converter's abstract and Liberty, constraints for
the functional, shift and capture modes, both levels through scan, clock
tree, routing, ECO, seal ring and fill, the partition's sign-off, and at
the chip setup in every mode, functional hold, slew and capacitance, clock
slew, IR drop, LVS, equivalence, antennas, grid and routing.

Open, each in signoff/pending: the hold of `gps_strobe` into its synchronizer in shift and
capture (-0.086 ns at the fast corner, one endpoint), whose repair by the
corrected ECO script (commit d8c0450) was shown by hand on a copy of P11's
database (run E2, +0.120 ns) but has not yet run inside `make signoff`;
the same endpoint in the flat timing check; the first record of the chip's
figures in runs/signoff.csv, which is taken from the first run that passes;
and the timing and power summary for the instrument team, whose script
failed on P11's own-check log (it found no per-layer current-density
lines). The functional mode's hold at the fast corner is met by only 8 ps.
Release 1.0 waits for a `make signoff` run that passes at both levels.
The hand-off views of `make handoff` were written from P11
(build/handoff), and the converter drop-in check and the pad list pass on
it. Mutant survivors that no pin can reveal are listed in
[runs/bench_mutants.rst](runs/bench_mutants.rst).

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
with its check, the partition's timing views, the chip through placement,
signoff's early run on both placed levels, and the floorplan check on both.

`make signoff` rebuilds both levels from their sources to GDS (the
partition's sign-off runs while the chip is built), runs the full `signoff`
on each, then the project's own checks (`make check-own`: four-state reset,
utilization, insertion delay, current density, idle power, scan shift and
flat timing) and their bad cases, and writes the hand-off views with
`make handoff` to build/handoff. Its summary line counts the steps that
passed and failed; a run takes about two hours on 8 threads. Other targets:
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
