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

The chip after routing (run P14): pads on four sides, the converter in the
southwest corner, the partial-sum banks and energy stores up the west edge,
the sample buffers on the south edge with capture and replay in the channel
between them, and the filter partition against the east edge.

## Status

**Release 1.1** is in preparation and is not signed off. It is an all-layer
revision that makes later fixes possible in metal alone (specification,
section 11): spare cell groups at both levels, an 8-bit revision set by
metal (0x11) that the new IDENT packet reports with the part number, and a
record of the tool versions, thread count and layer digests that a later
metal-only change must match below Metal1. The RTL, model, bench, flow and
own checks for it are in place; `make test` passes, and no `make signoff`
has yet completed at these commits. The release 1.0 figures below stand
until then.

**Release 1.0** is commit 7e57368, signed off by run P14: `make signoff`
at 8 threads in a clean clone of that commit with an empty build folder.
Both levels ended SIGNOFF PASS, the matched filter partition with 28
checks and the chip with 31 (timing in every mode and corner, DRC, LVS,
routing, parasitics, IR drop, antennas and the record among them). Every
own check passed (four-state reset, utilization, insertion, current
density, idle power, scan shift, flat timing and the converter drop-in),
and so did their bad cases, the hand-off views with the pad list, and the
timing and power summary: 9 steps passed and none failed. Every figure in
the table below is P14's unless another run is named; P14 repeated run
P13 figure for figure (runs/chip_closure.rst, section 6). The later
commits change CI's test target (aa8f5b2) and the documents; no
`make signoff` has been run at them.

## Targets and results

Each figure names the run that made it; runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits, and the runs that decided
something have a record in runs/. Figures that rest on the converter's
abstract or on the kit's typical-only timing of the analog pads are
estimates and are marked so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock 117.9648 MHz, slow corner, 5% OCV, 0.25 ns setup uncertainty | setup slack >= 0 | chip +0.273 ns in the functional mode, +9.323 ns in shift and capture at 40 ns; partition +1.433 ns | P14 |
| Hold, 50 ps uncertainty, fast and slow corners | >= 0 | chip +0.121 ns in the functional mode and +0.126 ns in shift and capture at the fast corner; partition +0.114 ns | P14 |
| Host clock 50 MHz, asynchronous | crossings proved | signoff's crossings pass (12 items); FIFO pointers within the 8.0 ns limit of max delay | P14 |
| Host link, inputs valid 12 ns after the edge and held 2 ns, outputs within 12 ns into 10 pF | slack >= 0 at the pins | met at every corner; least slack by port group +2.189 ns (host_rx_ready hold, fast corner), in the timing and power summary that make signoff writes (runs/release/instrument_summary.rst) | P14 |
| Converter data inside its 6 ns / 1 ns window | slack >= 0 | met in the functional mode, timed against the converter's Liberty view (estimate: converter abstract) | P14 |
| Converter clock generated, 45 to 55% duty | duty by construction | the divider runs at main/24 with 12 high and 12 low cycles; bench run `strobe` checks the duty at the converter model | P14 bench |
| Scan shift at 25 MHz | timed and flushed | shift mode timed at 40 ns (setup and hold met); 4 chains of 1,593, 1,592, 1,616 and 1,591 flip-flops flushed by the scan shift simulation | P14, own check |
| Main-clock insertion from the pad | 3.5 ns | 3.139 ns, slow corner with derates, flat to the latest register; the partition's share 1.020 ns within its 1.1 ns (specification, section 5.3) | P14, own check |
| Idle standard-cell power, no search queued, capture off | 15% of sustained search | 13.87%: 9.65 mW idle against 69.56 mW in sustained search, typical corner, sign-off parasitics, netlist simulation of the workload; capture 17.49% (not a target) | P14, own check |
| Core utilization at RTL freeze | 52% | 52.07% placed | P14, own check |
| Routing layers | signals Metal1 to Metal5, power Metal5, TopMetal1, TopMetal2 | no signal above Metal5, router violations 0, no open net (signoff's routing check) | P14 |
| Static IR drop | 3% a core rail, 2% at the chip, 1% in the partition | chip 0.40% (4.81 mV); partition 0.006% | P14 |
| DC electromigration | technology LEF | all 516,137 supply segments that ir solves within their limits, worst 71.7% of the limit on Metal1 | P14, own check |
| Pass of 1,024 offsets | 1,300 cycles | 1,214 cycles (bench_pass_cycles) | P14 bench |
| Cells | about 30,000 | 28,522 synthesized at the chip (synth_cells) and 21,484 in the partition | P14 |
| Seal ring and fill | kit's rules | seal ring and fill in the chip GDS; signoff's DRC, density rules included, passes | P14 |
| DRC, LVS, antennas | 0 | DRC 0 (884 Pad.fR markers where the kit's bond pads meet its I/O cells are inside the kit's cells and not counted), LVS clean, antennas 0 by signoff; partition 0, clean, 0. A stricter antenna reading than the kit's, run by hand, finds no marker on P13 or P14 (P11: 16 gates inside the partition; runs/chip_closure.rst, sections 3.4 and 5.3) | P14 |
| Converter drop-in | no conflict at the abstract | a stand-in drawn from the abstract merged into the sealed GDS: every analog and supply pad joined to its pin by its own route alone, no chip shape inside the outline, no deck marker within 30 um | P14, own check |
| Pad list | 64 pads, package rules | every package rule met (pad list from the routed database, runs/release/pad_list.rst) | P14 |
| Testbench, coverage, mutants | pass | 12 runs pass on RTL and netlists; coverage and mutants pass at both levels (survivors in runs/bench_mutants.rst) | P14 |
| Flat timing across both levels | every mode and corner | both netlists with their sign-off parasitics in 6 sessions: setup +0.273 ns in the functional mode at the slow corner, hold +0.114 ns at the fast corner in every mode (inside the partition) | P14, own check |

## What is closed and what is open

Closed: the specification (doc/interface.rst, doc/specification.rst), the
reference model, the full RTL, the self-checking testbench with its
sustained workload, the converter's abstract and Liberty, constraints for
the functional, shift and capture modes, both levels through scan, clock
tree, routing, ECO, seal ring and fill, the sign-off of both levels by
one `make signoff` run (P14), every own check, the hand-off views, the
converter drop-in check, the pad list and the timing and power summary.
No row stands in signoff/pending.

Open for release 1.1: no `make signoff` of its sources has completed.
Run P15 (commit 3d9bac4) signed off the partition with its spare groups
(SIGNOFF PASS, 28 checks, runs/release_1_1.rst); the chip was still being
built. The spare check has passed on trial databases of both levels (run
S1); the revision check fails on its bad cases but has not yet read a
routed chip that holds the revision. The weak setup path of release 1.0 is
not yet fixed in the flow: a 0.75 ns transition limit in the placement
repair removed it (+0.477 ns at sign-off) but detoured a clock line, and
the insertion delay rose to 3.650 ns against its 3.5 ns limit (run W1). The
ECO start record is written only by a release run.

Open: the stricter antenna reading of the kit's deck, which signoff does
not make, is run by hand (no marker on P13's and P14's GDS) and is not
part of `make signoff`. The worst setup path (+0.273 ns) runs through a
weak inverter loaded with 208 fF in the replay unit, which the repair
left in place. Mutant survivors that no pin can reveal are listed in
[runs/bench_mutants.rst](runs/bench_mutants.rst). The figures that rest on
the converter's abstract stay estimates until its layout and views are
dropped in.

## Rebuilding release 1.0

Release 1.0 is rebuilt from its own commit, never from newer sources, in a
clean clone with an empty build folder:

    git clone REPOSITORY pilot_scanner_1_0 && cd pilot_scanner_1_0
    git checkout 7e57368
    make signoff NUM_CORES=8 OR_SEED=7

The same tools give the same databases at the same thread count (run P14
repeated P13 figure for figure).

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
Run by `.ci/run` in a clean clone of commit aa8f5b2 with an empty HOME and
pinned to 5 cores, it passed its 8 steps in 19 minutes 34 seconds; at
commit 2ea16fe, which still routed the partition, the same run took 52
minutes.

`make signoff` rebuilds both levels from their sources to GDS (the
partition's sign-off runs while the chip is built), runs the full `signoff`
on each, writes the ECO start record (runs/release/eco_start.txt: tool
versions, thread count, seed and a digest of every layer of both levels'
GDS), then the project's own checks (`make check-own`: four-state reset,
utilization, insertion delay, current density, idle power, scan shift, flat
timing, spare groups and revision ties) and their bad cases, and writes the hand-off views with
`make handoff` to build/handoff. Its summary line counts the steps that
passed and failed; a run takes five to six hours on 8 threads (P14: partition 20 minutes, chip to GDS 2 hours 55 minutes, the chip's sign-off 1 hour 27 minutes, then the own checks, bad cases, hand-off and summary in 26 minutes; 5 hours 8 minutes in all, against 5 hours 52 minutes for P13). Other targets:
`make seal` (chip GDS with seal ring and fill), `make place-pilot_scanner`,
`make abstract-matched_filter`, `make views` (converter views),
`make eco-start-compare ECO_BASE=DIR` (a rebuild of the recorded commit in
DIR against the ECO start record, which fails unless every layer below
Metal1 matches at both levels), and `scripts/trial_synthesis.sh OUT 6 8 10`
(cell counts by unit).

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
