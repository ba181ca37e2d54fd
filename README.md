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

![Chip after routing](runs/pictures/pilot_scanner_p27_routed.png)

The chip as this flow builds it (run P27, commit c12f293): release 2.0
with the converter clock register and the core rings that the kit's rule
TM2.bR asks, built on every layer with release 1.2's die, pads, macros
and regions: pads on four sides, the converter in the southwest corner,
the partial-sum banks and energy stores up the west edge, the sample
buffers on the south edge with capture and replay in the channel between
them, and the filter partition against the east edge. The spare groups
are too small to show at this scale.

## Status

**Release 1.2** is the last release with a complete release run.
**Release 2.0** (idle power) adds a control gate and a host gate at the
clock root, whose registered enables take the next-state activity of the
registers behind them, keeps every phase of the converter clock whole
across a chip reset, and reports revision 0x20. At the pins it behaves as
release 1.2 in every cycle, apart from IDENT's revision and check bytes
and the converter clock's high phase that a chip reset meets (specification,
sections 4.1, 4.2 and 12; interface, section 2.2).

Release 2.0's chip is signed off at both levels, but it has no complete
release run:

- Run P27 is `make signoff NUM_CORES=8 OR_SEED=7` in a clean clone of
  commit c12f293, from an empty build folder (4 hours 2 minutes). 12 of
  its 13 steps passed. The partition is SIGNOFF PASS with 28 checks, its
  25 layers as in release 1.2's record. The chip is SIGNOFF FAIL on one
  check alone: `record` found setup 0.226 ns above the baseline of
  release 2.0's first chip (+0.598 against +0.372 ns, with 0.17 ns
  allowed), since the flow had changed the chip's figures after that
  baseline was written.
- Run R7 wrote the chip's record baseline from P27's build (commit
  fcc26ed), and run S3, `make signoff-chip-steps` at fcc26ed on P27's
  build, passed all 10 of its steps: the chip is SIGNOFF PASS with 32 checks.
- A `make signoff` of fcc26ed from an empty build folder has not been
  run. Its flow inputs are those of c12f293; at c12f293, P27 repeated
  the figures that run P26 printed from global routing through the ECO,
  and P26's partition was P24's byte for byte.

The chip of P27, as S3 and P27 measured it (runs/release_2_0.rst, section
15):

- Signoff: DRC 3 of 3, LVS 28 of 28, electrical 28 of 28, parasitics 3
  of 3 (36,527 loaded nets), slack 66 of 66, levels, faults 6 of 6 and
  the record 23 of 23. Setup is +0.598 ns in the functional mode at the
  slow corner, from `u_capture/last_ready` to
  `u_search_control/quotient[21]`, and hold +0.096 ns at the fast corner.
  Static IR drop is 0.51% (6.06 mV) on VDD.
- TM2.bR: 0 markers on the sealed chip (173 wide TopMetal2 parts). The
  core rings are two 9 um rings 5 um apart.
- Spares: 51 groups at the chip, each fixed where planned, every spare
  cell within 16.0 um of its group's centre, and every register within
  135.6 um of a group; the partition's 15 groups as in release 1.2.
- The ECO's last session, `load`, repairs slew and load once more under
  the flow's constraints after the two test-mode hold sessions; on P27's
  chip it found nothing to change. The whole-nets stage found every net
  whole.
- The idle and reset runs passed on the netlists (bench 11 of 11 and
  gatesim 14 of 14 with `-D cases=_gating`), the strict antenna reading
  passed with 0 markers, and the ECO start record
  (runs/release/eco_start_2_0.txt) was written.
- Every own check passed: flat timing (6 sessions, as signoff), the
  converter clock check (142 cases, every high phase 101.725 ns),
  utilization 52.57%, insertion 3.253 ns (partition 1.048 ns), current
  density 64.4% of the limit on Metal1, idle 1.567 mW and search 70.215
  mW with no edge at the five root gates, scan shift of 4 chains,
  converter drop-in, spares, revision 0x20, the enable proof, the
  lockstep on 19 runs and TM2.bR. Every bad case ended as it must.

The idle window of release 1.2 and of release 2.0's first chip, by group (runs I1 and
I3, typical corner, sign-off parasitics, the workload on the final
netlists; I3 read Q4's database, which P23 rebuilt byte for byte, and
P23's idle check gave the same totals):

| Group | Release 1.2 (P22) | Release 2.0 (I3, P23) |
|---|---|---|
| Trunk, balance stages and root gates | 0.213 mW | 0.235 mW |
| Always-on core branch, root to taps | 0.815 mW | 0.307 mW |
| Always-on core branch, tree levels, leaves | 2.651 mW | 0.301 mW |
| Always-on core branch, register clock pins | 5.336 mW (1,062 registers) | 0.389 mW (82 registers) |
| Host branch, clock cells and register clock pins | 0.667 mW (219 registers) | 0.177 mW (42 registers) |
| Gated branches (control, host, search, PN, capture) | 0 | 0 |
| Registers' other pins, logic, leakage, partition | 0.142 mW | 0.117 mW |
| Idle standard-cell power (target 3.0 mW) | 9.824 mW | 1.526 mW |
| Sustained search (target 70.6 mW) | 69.214 mW | 70.111 mW |

### Release 2.0's chips (runs P23, S2 and P27) against release 1.2 (run P22)

| Figure | Release 1.2 (P22) | 2.0, first chip (P23) | 2.0 with the converter clock register (S2) | 2.0 with the rings of TM2.bR (P27, S3) |
|---|---|---|---|---|
| Sign-off of the chip | SIGNOFF PASS, 33 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks (S3; P27 failed `record` against the baseline of P23's chip) |
| Setup slack, functional mode, slow corner, signoff | chip +0.393 ns, partition +1.504 ns | chip +0.372 ns, partition +1.504 ns | chip +0.299 ns, partition +1.504 ns | chip +0.598 ns, partition +1.504 ns |
| Setup slack, same, flat timing of both netlists | +0.393 ns | +0.267 ns | +0.299 ns | +0.598 ns |
| Hold slack, functional mode, fast corner, signoff | chip +0.085 ns, partition +0.140 ns | chip +0.123 ns, partition +0.140 ns | chip +0.114 ns, partition +0.140 ns | chip +0.096 ns, partition +0.140 ns |
| Main-clock insertion, slow corner, sign-off's parasitics | 3.444 ns | 3.248 ns | 3.283 ns | 3.253 ns |
| Static IR drop, VDD (signoff) | 0.39% (4.63 mV) | 0.44% (5.26 mV) | 0.38% (4.59 mV) | 0.51% (6.06 mV) |
| Worst DC current density | 52.3% of the limit, Metal1 | 54.1% of the limit, Metal1 | 36.4% of the limit, Metal1 | 64.4% of the limit, Metal1 |
| Cells, synthesized at the chip | 28,546 (the layout's are release 1.1's) | 28,926 | 28,850 | 28,850 |
| Cell area at the chip | 538,793 um^2 | 547,836 um^2 | 547,220 um^2 | 547,956 um^2 |
| Core utilization, placed, spare cells included | 52.47% | 52.49% | 52.57% | 52.57% |
| Spare groups at the chip, worst register | 46, 141.1 um | 49, 136.0 um | 51, 136.5 um | 51, 135.6 um; each cell within 16.0 um of its group's centre |
| Wire length at the chip | 1.772e6 um | 1.835e6 um | 1.842e6 um | 1.846e6 um |
| Power in signoff's workload | 44.89 mW | 45.78 mW | 45.90 mW | 45.88 mW |
| Idle and sustained-search power, own check | 9.824 and 69.214 mW | 1.526 and 70.111 mW | 1.557 and 70.248 mW | 1.567 and 70.215 mW |
| Strict antenna reading | 0 markers | 0 markers | 20 markers, none over the allowed ratio | 0 markers |
| TopMetal2 beside a wide line (TM2.bR, own check) | not run | not run | 2 markers, the gaps between the rings (run Y1, the grid alone) | 0 markers on the sealed chip |

The worst setup path of P27, +0.598 ns in signoff and in flat timing,
runs from `u_capture/last_ready` to `u_search_control/quotient[21]` on
the control gate's branch, through an `a21oi_2` driving 147 fF with a
0.97 ns edge and an `o21ai_1` driving 116 fF with a 1.73 ns edge. The
flow read the routed chip's setup at -0.412 ns before its ECO and at
+0.601 ns after the ECO's first session, by its own extraction. The chip's
record baseline (runs/signoff.csv) is P27's since commit fcc26ed (run R7).

### Earlier releases

**Release 1.2** was signed off at commit 7448a52 by run P22
(`make signoff` at 8 threads in a clean clone of that commit with an empty
build folder and the specification's locked limits beside it, 3 hours 46
minutes). It adds the "strobe seen" flag (bit 4 of the STATUS flags) and
revision 0x12 as a metal-only change on release 1.1 (specification,
section 11.4; interface, section 6.2). Every one of its 12 steps passed
([runs/release_1_2.rst](runs/release_1_2.rst), section 13):

- Release 1.1 rebuilt from 6ba9312 in its own checkout in 5,635 s, and
  every layer of both levels and every tool line matched its record. The
  partition, built from 7448a52 beside it, has the same database as the
  rebuilt release 1.1's, byte for byte.
- The change used 7 spare cells and routed 26 nets; the hold stage found
  no miss through them (least hold +0.181 ns) and joined no delay cell.
  No cell was added, removed, resized or moved, and every layer below
  Metal1 of the sealed chip, fill included, and every layer of the
  partition equal the rebuilt release 1.1's (own layer compare).
- Both levels ended SIGNOFF PASS, the partition with 29 checks and the
  chip with 33. `frozen` was judged at both: the partition's 9 of 9 items
  against the rebuilt release 1.1 partition's DEF, the chip's 6 of 6 with
  0 cells added, removed, resized or moved and 28 nets rerouted. `equiv`
  compared the patched netlist with the new RTL's synthesis (6 of 6);
  DRC, LVS, levels and the record passed with the rest.
- Every own check and bad case, the strict antenna reading (0 markers),
  the ECO start record of 1.2 (runs/release/eco_start_1_2.txt), the
  hand-off with the pad list and the timing and power summary passed.

The chip's final database is that of run P21 (`make signoff` at 4d85128),
byte for byte. P21 passed every step too, but both levels ended SIGNOFF
OPEN there: the partition's `frozen` check named the rebuilt 1.1
partition's database as its start, which has the bytes of the final
layout, and the tool does not judge a start that it cannot tell from the
final layout itself. Commit 7448a52 names the same build's DEF instead
(run F1), and adds to 4d85128 the bench's strobe on the sample-phase
counter's own zero (run Z1) and the hold repair by spare delay cells
(runs H1 to H3).

**Release 1.1** is commit 6ba9312, signed off by run P19 (`make signoff`
at 8 threads in a clean clone of that commit with an empty build folder).
Both levels ended SIGNOFF PASS, the matched filter partition with 28
checks and the chip with 31. Release 1.1 is an all-layer revision that
makes later fixes possible in metal alone (specification, section 11):
spare cell groups at both levels (15 groups of 20 cells in the partition,
46 at the chip), an 8-bit revision set by metal (0x11) that the IDENT
packet reports with the part number 0x5053, and a record of the tool
versions, thread count and layer digests (runs/release/eco_start_1_1.txt)
that a later metal-only change must match. The runs that decided it are
recorded in [runs/release_1_1.rst](runs/release_1_1.rst).

**Release 1.0** is commit 7e57368, signed off by run P14 in the same way
(both levels SIGNOFF PASS, 9 steps passed).

### What the change of release 1.2 does (runs M1, P21 and P22)

| Item | Runs M1, P21 and P22 |
|---|---|
| Registers | `frame[28]` of the report builder (flags bit 4 of the reply) changed, `strobe_seen` new; both proved by SAT and ABC against the new RTL's synthesis |
| Spare cells used | spare_28_flop_0 (sdfrbp_1, the flag), spare_28_a21oi, spare_28_inv_0, spare_28_nor2_0, spare_28_o21ai (group 28, about 1,340 x 1,760 um), spare_23_nand2_0 (group 23), spare_33_nand2_1 (group 33) |
| New register's pins | clock leaf `clk_core_tree_2_3_leaf_35`, reached from the `clk` pad through 14 buffers and no gate, so it runs whenever `clk` runs; reset net of the core reset; scan enable; chained between `report_id[0]` and `queue_entry[193]` |
| Revision | bits 0 and 1 moved to the other tie of their pairs: 0x12, read by the revision check |
| Nets | 25 touched by the patch, 1 more (`u_sorter/net11872`) rerouted where it blocked a new pin; 35,907 other signal nets and 50 supply nets identical; no hold miss through the 26, so no delay cell joined (P22) |
| Wire added and removed | Metal1 +2.9 um, Metal2 +1,068.8 / -475.3 um, Metal3 +1,340.5 / -781.1 um, Metal4 +1,065.1 / -93.2 um, Metal5 +176.6 um; vias +207 / -118 |
| Supply straps | four TopMetal1 straps (two VSS, two VDD) with 313 via stacks west of the partition, for the Metal1 current density of release 1.1 (runs/release_1_2_review.rst, section 2) |
| Fill | release 1.1's fill kept; metal fill redone inside the changed regions only |

![Close-up of the change's wires](runs/pictures/pilot_scanner_eco_closeup.png)

The 26 nets that run P22 routed (green), `u_sorter/net11872` among them,
over the cells around spare groups 23, 28 and 33, from (1267.7, 1527.6)
to (1421.8, 1980.2) um; other wiring is not drawn (`make eco-picture`).

### Release 1.2 (runs P21 and P22) against release 1.1 (run P19)

| Figure | Release 1.1 (P19) | Release 1.2 (P21, P22) |
|---|---|---|
| Setup slack, functional mode, slow corner | chip +0.388 ns, partition +1.504 ns | chip +0.393 ns, partition +1.504 ns |
| Hold slack, functional mode, fast corner | chip +0.085 ns, partition +0.140 ns | chip +0.085 ns, partition +0.140 ns |
| Main-clock insertion, slow corner, sign-off's parasitics | 3.436 ns (3.323 ns by the check of 1.1, which read the flow's extraction) | 3.444 ns |
| Idle standard-cell power against sustained search | 14.18% | 14.19% |
| Static IR drop, VDD | 0.46% (5.56 mV) | 0.39% (4.63 mV) |
| Worst DC current density | 91.4% of the limit, Metal1 | 52.3% of the limit, Metal1 |
| Cells | 28,587 synthesized; cell area 538,793 um^2 | the layout's cells are release 1.1's (cell area 538,793 um^2), 7 spares now in use; the new RTL synthesizes to 28,546 cells |
| Power in the workload | 44.88 mW | 44.89 mW |
| Wire length | 1.769e6 um | 1.772e6 um |
| Strict antenna reading | not run | 0 markers (24.0 min) |

### Release 1.1 against release 1.0

| Figure | Release 1.0 (P14) | Release 1.1 (P19) |
|---|---|---|
| Setup slack, functional mode, slow corner | chip +0.273 ns, partition +1.433 ns | chip +0.388 ns, partition +1.504 ns |
| Hold slack, functional mode, fast corner | chip +0.121 ns, partition +0.114 ns | chip +0.085 ns, partition +0.140 ns |
| Idle standard-cell power against sustained search | 13.87% (9.65 of 69.56 mW) | 14.18% (9.81 of 69.20 mW) |
| Core utilization, placed | 52.07% | 52.47% |
| Cells | 28,522 synthesized at the chip, 21,484 in the partition | 28,587 synthesized at the chip (revision ties and IDENT), 21,484 in the partition; spares added in the flow: 920 cells at the chip, 300 in the partition |
| Main-clock insertion from the pad | 3.139 ns | 3.323 ns |
| Cell area at sign-off | chip 524,382 um^2, partition 359,030 um^2 | chip 538,793 um^2, partition 363,281 um^2 |
| Power in the workload | chip 45.12 mW | chip 44.88 mW |

The spare cells take 13,771 um^2 at the chip (2.56% of its standard-cell
area) and 4,491 um^2 in the partition (1.24%); every register lies within
141.1 um (chip) and 137.0 um (partition) of a group, against 150 um.
Their inputs are tied and their outputs open, so they draw leakage alone:
0.165 uW for the chip's 920 and 0.054 uW for the partition's 300 at the
typical corner (scripts/spare_leakage.tcl on P19's final databases), which
the idle figure above includes.

## Targets and results

The table gives release 2.0 as run P27 built it: `make signoff` from an
empty build folder in a clean clone of commit c12f293 at 8 threads and
seed 7, with the chip's sign-off figures from run S3 (`make
signoff-chip-steps` at fcc26ed on P27's build, which holds the record
baseline written from P27's chip). The figures of the earlier chips of
release 2.0 and of releases 1.1 and 1.2 stand beside it in the Status
section's tables. Each figure names the run that made it; runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits, and the runs that decided
something have a record in runs/. Figures that rest on the converter's
abstract or on the kit's typical-only timing of the analog pads are
estimates and are marked so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock 117.9648 MHz, slow corner, 5% OCV, 0.25 ns setup uncertainty | setup slack >= 0 | chip +0.598 ns in the functional mode (`u_capture/last_ready` to `u_search_control/quotient[21]`), +9.840 ns in shift and capture at 40 ns (`scan_out[3]`); partition +1.504 ns | P27, S3 |
| Hold, 50 ps uncertainty, fast and slow corners | >= 0 | chip +0.096 ns in the functional mode and +0.126 ns in shift and capture at the fast corner; partition +0.140 ns | P27, S3 |
| Host clock 50 MHz, asynchronous | crossings proved | signoff's crossings pass (12 items); FIFO pointers within the 8.0 ns limit of max delay | P27, S3 |
| Host link, inputs valid 12 ns after the edge and held 2 ns, outputs within 12 ns into 10 pF | slack >= 0 at the pins | met at every corner; least slack by port group +2.232 ns (fast corner), in the timing and power summary of `make summary` | P27, S3 |
| Converter data inside its 6 ns / 1 ns window | slack >= 0 | met in the functional mode, timed against the converter's Liberty view (estimate: converter abstract) | P27, S3 |
| Converter clock generated, 45 to 55% duty | each phase at least 91.55 ns (45% of 203.45 ns), across a chip reset too | every high phase 101.725 ns and every low phase at least 101.725 ns in 142 cases: `rst_n` at each of the 24 divider phases at 5 offsets, longer resets, capture off, power-up and the test-mode exit of the integration notes (2,151 phases, 0 faults); the divider before the register failed with a high phase of 0.300 ns; bench run `strobe` checks the duty at the converter model | C1 (`make check-adc-clock`), P27 |
| Scan shift at 25 MHz | timed and flushed | shift mode timed at 40 ns (setup and hold met); 4 chains of 1,599, 1,598, 1,604 and 1,615 flip-flops, with lockup latches where a chain changes branch, flushed by the scan shift simulation, the 132 spare flip-flops outside them | P27, own check |
| Main-clock insertion from the pad | 3.5 ns | 3.253 ns, slow corner with derates and sign-off's slow-corner parasitics; the partition's share 1.048 ns within its 1.1 ns (specification, section 5.3) | P27, own check |
| Idle standard-cell power, no search queued, capture off (release 2.0) | 3.0 mW, and 15% of sustained search | 1.567 mW, 2.23% of 70.215 mW, typical corner, sign-off parasitics, netlist simulation of the workload, spare cells included; no edge at the outputs of the control, host, search, capture and PN gates in the idle window | P27, own check |
| Sustained-search standard-cell power (release 2.0) | 70.6 mW | 70.215 mW | P27, own check |
| Core utilization at RTL freeze | 52% | 52.57% placed, spare cells included (52.47% in releases 1.1 and 1.2) | P27, own check |
| Spare groups (release 1.1) | every register within 150 um of a group | chip 51 groups of 20 cells, each fixed where planned, every cell within 16.0 um of its group's centre, worst register 135.6 um; partition 15 groups, 300 cells, worst 137.0 um; inputs tied in the group, outputs open, out of the scan chains | P27, own check |
| Revision by metal (release 1.1) | 8 tie pairs, bit nets on Metal1 or Metal2 | 8 pairs side by side beside their loads with their supplies joined, every bit's net on Metal1 and Metal2, revision read 0x20 | P27, own check |
| Routing layers | signals Metal1 to Metal5, power Metal5, TopMetal1, TopMetal2 | no signal above Metal5, router violations 0, no open net (signoff's routing check) | P27, S3 |
| Parasitics of every loaded net | complete | every loaded net at each corner (signoff's parasitics, 3 of 3, 36,527 nets); the flow's whole-nets stage found every net whole | P27, S3 |
| Static IR drop | 3% a core rail, 2% at the chip, 1% in the partition | chip 0.51% (6.06 mV); partition 0.006% | P27, S3 |
| DC electromigration | technology LEF | all 524,849 supply segments that ir solves within their limits, worst 64.4% of the limit on Metal1 | P27, own check |
| Pass of 1,024 offsets | 1,300 cycles | 1,214 cycles (bench_pass_cycles) | P27 bench |
| Cells | about 30,000 | missed: 50,334 synthesized cells by the flow's count, 68% over (28,850 at the chip outside the partition, synth_cells, and 21,484 in the partition); the trial synthesis, whose count chose 8 slices, gives 31,428 cells by the same rule at 23e84c3 (runs/trial_synthesis.rst, section 4) | P27, T2 to T4 |
| Seal ring and fill | kit's rules | seal ring and fill in the chip GDS; signoff's DRC, density rules included, passes | P27, S3 |
| TopMetal2 space beside a wide line (the kit's recommended rule TM2.bR, which sign-off's DRC does not run) | 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um | 0 markers on the sealed chip (173 wide TopMetal2 parts); the core rings are 9 um wide and 5 um apart | P27, own check |
| Slew, load and fanout of every pin | signoff's electrical limits | 0 pins over at every mode and corner (signoff's `electrical`, 28 of 28) | P27, S3 |
| DRC, LVS, antennas | 0 | DRC 0, LVS clean, antennas 0 by signoff at both levels; the stricter antenna reading of the sealed chip 0 markers | P27, S3 |
| Converter drop-in | no conflict at the abstract | a stand-in drawn from the abstract merged into the sealed GDS: every analog and supply pad joined to its pin by its own route alone, no chip shape inside the outline, no deck marker within 30 um | P27, own check |
| Pad list | 64 pads, package rules | every package rule met (pad list from the routed database) | P27 |
| Testbench, coverage, mutants | pass | every bench run passes on RTL and netlists, IDENT's included, and the seven idle and reset runs on the netlists; coverage and mutants pass at both levels (survivors in runs/bench_mutants.rst, sections 3 and 7) | P27, S3 |
| Pins as in release 1.2 (release 2.0) | every output pin in every cycle, IDENT's revision and check bytes aside | lockstep of the 2.0 and 1.2 RTL on 19 runs: no difference, apart from the converter clock's one high phase that `rst_n` met, which 2.0 holds to its end (6 samples set aside) and 1.2 ended at once | P27, own check |
| Gated registers hold (release 2.0) | every register behind the control and host gates | enable proof: each holds while its gate's enable is low | P27, own check |
| Flat timing across both levels | every mode and corner | every slack positive in its six sessions: setup +0.598 ns in the functional mode at the slow corner, hold +0.096 ns at the fast corner, shift and capture +9.840 ns and +0.126 ns | P27, own check |

## What is closed and what is open

Closed: the specification (doc/interface.rst, doc/specification.rst), the
reference model, the full RTL with IDENT, the revision ties and the strobe
seen flag, the self-checking testbench with its sustained workload, the
converter's abstract and Liberty, constraints for the functional, shift
and capture modes, both levels through spare groups, scan, clock tree,
routing, ECO, seal ring and fill, the sign-off of release 1.1 by one
`make signoff` run (P19), every own check, the hand-off views, the
converter drop-in check, the pad list, the timing and power summary and
the ECO start record. For release 1.2: the specification and RTL of the
flag, its tests and faults, every stage of the metal-only change in
`make signoff`, and its release run P22, in which every step passed and
both levels are SIGNOFF PASS. For release 2.0: the idle-power breakdown
of release 1.2, the specification and RTL of the control and host gates,
the idle and reset cases, the lockstep with release 1.2, the enable proof,
the idle check with its gate edges and bounds, the all-layer flow with
the planned clock lines, the converter clock register with its check
and the test-mode exit of the integration notes, the ECO's setup margin,
its last load session and the whole-nets stage, the spare groups fixed
where planned at the chip, the core rings that TM2.bR asks with the own
check of that rule, and the chip that run P27 built from c12f293:
SIGNOFF PASS at both levels (the chip's in run S3, with the record
baseline of that chip), every own check and every bad case passing, 0
TM2.bR markers, and its ECO start record (runs/release/eco_start_2_0.txt).
Findings of the review of release 1.1 taken up in release 1.2: the
insertion check reads sign-off's slow-corner parasitics (3.444 ns in P21
and P22), the Metal1 current density is back to 52.3% by supply straps in
metal, and the stricter antenna reading runs in `make signoff` (0 markers
in P21 and P22).

Open:

- Release 2.0 has no complete release run. P27, the `make signoff` of
  c12f293 from an empty build folder, failed one step: the chip's
  `record` against the baseline of release 2.0's first chip. The baseline
  was renewed from P27's chip (run R7, commit fcc26ed), and S3 passed
  every step after the build at fcc26ed on P27's build; a `make signoff`
  of fcc26ed from an empty build folder (about 4 hours) has not been
  run.
- The whole-nets stage mends a symptom, a net that extraction reads in
  parts, by routing that net again. The extraction's ordering of a
  router's wire where four wire ends and a via meet at one point is not
  changed, and another net of another build may meet it. The stage then
  routes the net again, and stops the build if three rounds leave it in
  parts. P27 had no such net.
- The partition's spare groups are not fixed, so that its layers stay
  those of release 1.2's record. Its groups may spread in legalization as
  the chip's group 3 did in run P24; the spares check passes on the
  partition as built (15 groups, worst register 137.0 um).
- The hold stage's bad cases name endpoints and spare groups of one
  chip. On run P25's chip the reach case's three misses found free spare
  delay cells within 150 um, so the stage mended them and the case passed
  where it must fail. The cases end as they must on P27's chip; a chip
  whose placement changes needs them set again.
- The chip misses the estimate of about 30,000 cells: the flow
  synthesizes 50,334 cells, 28,850 outside the partition and 21,484
  in it, 68% over. The flow maps with its area script (ABC's `map` under
  a buf_4 drive and 6 fF load, then `buffer -c`), which gives smaller
  cells and more of them than the default script of the trial synthesis,
  on whose count the choice of 8 slices rests. At 23e84c3 the trial gives
  31,428 cells and the flow 50,410, with the same 6,421 registers and 22%
  more standard-cell area in the flow's netlists (runs T2 to T8;
  runs/trial_synthesis.rst, section 4). On the flow's count no accepted
  slice count comes near the estimate, since the cells outside the
  partition come to 28,850 alone.
- Sustained search is 70.215 mW in P27 against the 70.6 mW bound of
  release 2.0, 0.39 mW inside it; the balancing added 91 stages to
  release 1.1's tree, and every one runs through every search
  (runs/release_2_0.rst, section 7).
- The converter clock: entering test mode in a high phase cuts it, since
  `test_mode` holds `adc_clk` low at once; the integration notes raise
  `test_mode` only with `adc_clk` stopped, and no case covers it. From
  power-up `adc_clk` is undefined until 13 clk cycles after `rst_n` first
  falls. The converter clock check does not fail when the capture gate's
  enable loses its reset term, since Icarus clocks the history on the
  unknown edges of the gated clock at power-up.
- The balance target of the first chip rose to 3.30 ns with 59 replay
  registers at the end of the longest line; run X1 took 0.11 ns off it
  and 0.16 ns off the insertion estimate with a repeater at the `clk` pad
  and at each line's head, and gave 0.049 ns of setup at global routing.
  X1 was not routed and is not in the flow.
- The idle and reset cases of release 2.0 are judged on the netlists
  through the chip's second design description, since signoff's own
  bench and gatesim take only the design description's twelve runs;
  `make signoff` runs it as a step of its own (P27: bench 11 of 11,
  gatesim 14 of 14), whose verdict is SIGNOFF PARTIAL by construction.
  The proof of the search and capture gates, which the rule of release 2.0
  does not bind, fails registers that no pin sees (runs/release_2_0.rst,
  section 5).
- A later metal-only change that adds an always-on register must take its
  clock leaf from the ungated branch; the spare mapping's rule takes a
  leaf from a tree with the same gates as the unit's own registers, which
  now sit behind the control gate.
- The hold repair by spare delay cells (specification, section 11.4, step
  6) has mended only misses made by an extra margin: in its bad case, and
  in run H3 on release 1.2 (runs/release_1_2.rst, section 12). Its setup
  bound leaves out the added wire on the endpoint's net, and two misses
  beside one group compete for its single delay cell.
- Weak drivers on long nets stay on the worst setup paths: release 1.0's
  inv_1 in the replay unit driving 208 fF was not fixed in the flow
  (runs W1, A1 and B1; runs/release_1_1.rst, section 5), and P27's worst
  path has an `a21oi_2` driving 147 fF and an `o21ai_1` driving 116 fF
  with a 1.73 ns edge (Status).
- The all-layer flow's ECO swaps no pins since run C0, where a swap's
  estimate (+0.311 ns) and its extracted result (-0.074 ns) differed; the
  cause of that estimate was not traced.
- The repair after global routing counts antenna diodes as loads; in run
  A1 it put a buf_1 behind two diodes and added 0.48 ns to a path. The
  flow does not meet this case, and nothing guards against it.
- Insertion is 3.253 ns in P27 with sign-off's slow-corner parasitics,
  0.247 ns inside the 3.5 ns limit; the nine long clock lines are planned
  round the memories, where release 1.1 left the choice of detour to
  global routing (run W1: three of seven router seeds detoured one line).
- The worst DC current density of P27 is 64.4% of the limit on Metal1,
  and IR drop 0.51%, against 37.5% and 0.40% in P24; the worst drop lies
  at `clock_partition_buffer_0`. The cause of the rise was not traced.
- The worst register of the chip lies 135.6 um from a spare group in
  P27, and of the partition 137.0 um, against 150 um; the partition has
  no group added after detailed placement.
- The bench's strobe on the sample-phase counter's own zero and one cycle
  either side (run Z1) is not tested with capture off or in a slot's
  first cycle, or at other capture lengths. The bench's runs took 41 s at
  the chip in P27's sign-off, over the 40 s that signoff advises for gate
  simulation and mutants (a note, not a failure). Mutant survivors that
  no pin can reveal are listed in
  [runs/bench_mutants.rst](runs/bench_mutants.rst), the enable held on
  (`core_active` stuck at 1) with the held-gate fault as its test. The
  figures that rest on the converter's abstract stay estimates until its
  layout and views are dropped in.

## Rebuilding releases

Each release is rebuilt from its own commit, never from newer sources, in
a clean clone with an empty build folder, at the thread count and seed of
its release run:

    git clone REPOSITORY pilot_scanner_1_0 && cd pilot_scanner_1_0
    git checkout 7e57368
    make signoff NUM_CORES=8 OR_SEED=7

    git clone REPOSITORY pilot_scanner_1_1 && cd pilot_scanner_1_1
    git checkout 6ba9312
    make signoff NUM_CORES=8 OR_SEED=7

    git clone REPOSITORY pilot_scanner_1_2 && cd pilot_scanner_1_2
    git checkout 7448a52
    make signoff NUM_CORES=8 OR_SEED=7

    # release 2.0's chip as run P27 built it (its chip's record fails
    # against the baseline of the first chip)
    git clone REPOSITORY pilot_scanner_p27 && cd pilot_scanner_p27
    git checkout c12f293
    make signoff NUM_CORES=8 OR_SEED=7

    # the same flow with the record baseline of P27's chip
    git clone REPOSITORY pilot_scanner_2_0 && cd pilot_scanner_2_0
    git checkout fcc26ed
    make signoff NUM_CORES=8 OR_SEED=7

Run S3 ran the steps after the build at fcc26ed on P27's build (`make
signoff-chip-steps`); the last command above, from an empty build
folder, has not been run. Earlier chips of release 2.0 come from their
own commits: the first chip by `make signoff` at afa3104 (run P23), the
chip with the converter clock register by `make
abstract-matched_filter seal` at d9945b6 (run S1) with its ECO and later
stages at b8ba9c8 (run S2, on a copy of S1's build), and the chip with
the rings of TM2.bR before the spare and load mends by `make signoff` at
2a29b2a (run P24).

The patches and scripts of trials that the flow does not hold stay in
runs/experiments, outside the build and CI, each with the commit that it
applies to: `e4_load_session.patch` (trial E4, `git apply` at 45a93e8;
the flow's `load` session of 8d55fa5 on took its place),
`x1_clock_heads.patch` (trial X1, at 429d374) and `y1_ring_tm2` (run
Y1's grid scripts, on the database before the grid stage of a build of
2a29b2a, with the `pdn.tcl` of 4a6dc2a or of 6c416ee).

The same tools give the same databases at the same thread count (run P14
repeated P13 figure for figure; P27 repeated the figures that P26 printed
at c12f293 from global routing through the ECO). Release 1.2's `make
signoff` rebuilds release 1.1 by itself (`make eco-base`: a clone of
6ba9312 in build/eco_base/checkout, its own `make abstract-matched_filter`
and `make seal`, then a compare of every layer of both levels and of the
tool lines with runs/release/eco_start_1_1.txt), and stops with a plain
message on any difference. Runs M1, P20, P21 and P22 matched every layer
in that way. The clone must hold the history back to 6ba9312 (no shallow
clone). Release 2.0's `make signoff` builds every layer from its own
commit, holds the partition's layers to release 1.2's record, and its
lockstep takes release 1.2's RTL from commit 7448a52 of the same history.
The committed runs/release/eco_start_2_0.txt is the record of run S3 at fcc26ed, whose layer and tool lines equal those that P27 wrote at c12f293.
A later metal-only change starts from 2.0 through `make eco-base`, which
rebuilds the release that the record names and matches every layer to
it.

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
levels, the idle and reset cases on the RTL, the four-state reset
simulation, the enable proof, the lockstep with release 1.2, the
converter clock check with its bad case, the bad cases of the
whole-nets reader and of the TopMetal2 check, the partition through
placement with its check, the partition's views from its placed database
(the routed views' outline and pins, with ideal clocks; `make signoff`
uses the routed views), the chip through placement against them,
signoff's early run on both placed levels, and the floorplan check on
both. Run by `.ci/run` in a clean clone of c12f293 with an empty HOME,
pinned to 5 cores beside run P27, it passed its 14 steps in 21 minutes 3
seconds, and at fcc26ed, pinned to 5 cores beside run S3, in 24 minutes 58
seconds.

`make signoff` builds release 2.0 on every layer from its RTL: the
partition from this commit, held layer by layer to release 1.2's record,
the chip by the all-layer flow with seal and fill, both levels' sign-off,
the idle and reset cases on the netlists (`-D cases=_gating`), the strict
antenna reading, the ECO start record of 2.0, the own checks (with the
enable proof, the lockstep with release 1.2, the idle check's gate edges
and bounds, the converter clock check and TM2.bR) and their bad cases,
those of the metal-only stages on this build included, hand-off and
summary. The chip's ECO stage repairs the routed chip under the flow's
constraints, then the hold of the shift and capture modes, then slew and
load once more under the flow's constraints (the `load` session), and
ends with the whole-nets stage (flow/lib/whole_nets.tcl): it extracts the
routed chip, lists the nets whose resistors leave a connection apart
(scripts/spef_whole.py) and routes them again, and the build stops on a
net still in parts. `make signoff-chip-steps` runs the steps of `make
signoff` after the two builds and the partition's sign-off on a build
that is there (empty build/signoff_run first); run S3 used it. Run P27
took 4 hours 2 minutes at 8 threads, pinned to ten cores (runs/release_2_0.rst,
section 15, gives each step's time).

At release 1.2 (7448a52), `make signoff` made release 1.2 as a metal-only
change (specification, section 11.4): it rebuilt release 1.1 from its commit and matched it to
its record, built the unchanged partition from this commit beside that
rebuild, synthesized the new RTL, mapped the logic patch onto spare cells,
routed only the touched nets, mended hold misses by spare delay cells (from
af6a080 on), added the supply straps, wrote the final views and the
sealed GDS with fill redone around the changes, and timed the paths
through every net that it routed. It ran
the full `signoff` on each level (the partition's while the chip's change
is made, the stricter antenna reading beside the chip's), compared the
layers of both levels with the rebuilt release 1.1, wrote the ECO start
record of release 1.2 (runs/release/eco_start_1_2.txt), then ran the
project's own checks (`make check-own`: four-state reset, utilization,
insertion delay, current density, idle power, scan shift, flat timing,
converter drop-in, spare groups and revision ties) and their bad cases, and
wrote the hand-off views with `make handoff` to build/handoff and the
timing and power summary. Its summary line counted the steps that passed
and failed. Run P22 took 3 hours 46 minutes at 8 threads, with five
other cores busy for part of it: the rebuild of release 1.1 1 hour 37
minutes, the change's stages 34 minutes beside the partition's sign-off
of 22 minutes, the chip's sign-off 55 minutes, the own checks 19 and
their bad cases 17 (run P21, at 4d85128: 3 hours 16 minutes).
Other targets:
`make seal` (chip GDS with seal ring and fill), `make place-pilot_scanner`,
`make abstract-matched_filter`, `make views` (converter views),
`make eco-base` (the release named by `ECO_START`'s record, 2.0 by
default once its record is committed, rebuilt in build/eco_base/checkout
and matched to it), `make check-eco-layers` (the layer compare of a
metal-only change with its rebuilt base), `make check-lockstep`,
`make check-enable-proof`, `make power-breakdown` (the idle window by
clock stage and unit), `make check-antenna-strict`
(the stricter antenna reading of the sealed chip), `make check-recommended`
(the kit's recommended rule TM2.bR on the sealed chip, also among the own
checks), `make eco-picture` (the
close-up of the change's wires), `scripts/trial_synthesis.sh OUT 6 8 10`
(cell counts by unit), and `ODB=... LIBS=... openroad -no_init -exit
scripts/spare_leakage.tcl` (the spare cells' leakage on a level's database
at the corner of the Liberty files given).

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3, SBY with Yosys's ABC for the enable proof, and the IHP SG13G2
kit at `$PDK_ROOT`.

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
