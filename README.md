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

![Chip after routing](runs/pictures/pilot_scanner_p24_routed.png)

The chip as this flow builds it (run P24, commit 2a29b2a): release 2.0
with the converter clock register and the core rings that the kit's rule
TM2.bR asks, built again on every layer with release 1.2's die, pads,
macros and regions: pads on four sides, the converter in the southwest
corner, the partial-sum banks and energy stores up the west edge, the
sample buffers on the south edge with capture and replay in the channel
between them, and the filter partition against the east edge. The spare
groups are too small to show at this scale. The last chip signed off,
run S2's, is runs/pictures/pilot_scanner_s2_routed.png, and release
2.0's first chip (run P23) runs/pictures/pilot_scanner_routed.png.

## Status

**Release 1.2** stays the last release with a complete release run.
**Release 2.0** (idle power) adds a control gate and a host gate at the
clock root, whose registered enables take the next-state activity of the
registers behind them, keeps every phase of the converter clock whole
across a chip reset, and reports revision 0x20. At the pins it behaves as
release 1.2 in every cycle, apart from IDENT's revision and check bytes
and the converter clock's high phase that a chip reset meets (specification,
sections 4.1, 4.2 and 12; interface, section 2.2). Its chip, built again
from the converter clock's RTL, was signed off at both levels in run
S2, whose core rings break the kit's recommended rule TM2.bR. The flow
now draws rings that meet it, and the release run of that flow (P24)
did not sign the chip off: signoff's `electrical` failed on one pin and
the own spares check on two cells. Release 2.0 has no complete release
run.

Run P24 is `make signoff NUM_CORES=8 OR_SEED=7` in a clean clone of
commit 2a29b2a, from an empty build folder (2 hours 39 minutes, 11 of its
13 steps passed). Every earlier chip had two 10 um core rings 3 um apart
on TopMetal1 and TopMetal2. On TopMetal2 the gap between them broke
TM2.bR (layout rules, section 5.25: 5.0 um beside a line wider than
5.0 um over a run of more than 50.0 um) along the north and south sides,
which sign-off's DRC does not run. The rings are now 9 um wide and 5 um
apart, with the same outer edge, and the own check `make
check-recommended` reads the rule on the sealed chip
(runs/release_2_0.rst, section 14). In P24:

- TM2.bR: 0 markers on the sealed chip. The same check on the grid
  alone gives the old rings' two markers, at (1341.36, 2347.76) and
  (1580.96, 336.04) um, and none for the new ones (run Y1).
- The partition is SIGNOFF PASS with 28 checks, its 25 layers as in
  release 1.2's record.
- The chip is SIGNOFF FAIL with 31 checks passed, DRC (3 of 3), LVS (28
  of 28), parasitics (3 of 3), slack (66 of 66) and the record (23 of 23)
  among them. `electrical` failed on one pin: `fanout13121/X`, a `buf_1`
  beside search control whose net runs about 515 um south to two fanout
  buffers and four antenna diodes, drives 342.2 fF at the slow corner and
  307.7 fF at the typical one, against 300 fF. The ECO's own count of
  load violations rose by one in its last session, and no stage repairs
  or stops on that.
- The own spares check failed: legalization took `spare_3_tielo_3` 52.6
  um and `spare_3_inv_1` 50.8 um from their group's centre, beyond the 50
  um within which a cell counts as part of its group. Every register is
  within 136.9 um of a group.
- Every other step and own check passed, and every bad case ended as it
  must. Setup is +0.375 ns in the functional mode at the slow corner (the
  path of S2), hold +0.112 ns at the fast corner, IR drop 0.40%, idle
  1.552 mW and search 70.291 mW.

The rings change the build from the grid on: P24's chip has 36,511 nets
after its ECO where S2's had 36,483, and its figures differ from S2's
(table below).

Run S2 signed off the chip built from the converter clock's RTL. It took
a copy of run S1's build folders (both levels built from commit d9945b6
in a clean clone at 8 threads and seed 7) and redid the ECO stage and
every later stage at commit 6d7c7a8. Those two stages changed there:

- the ECO repairs every setup path under 0.40 ns by its estimate, where
  S1's margin of 0.05 ns left a path that signoff read at +0.004 ns;
- a new stage routes again every net that extraction reads in parts.

The steps of `make signoff` after the build then ran on that build by
`make signoff-chip-steps` at b8ba9c8 (runs/release_2_0.rst, section 13).
In S2:

- The partition has release 1.2's database byte for byte and is SIGNOFF
  PASS with 28 checks.
- The chip is SIGNOFF PASS with 32 checks, DRC (3 of 3), LVS (28 of 28),
  parasitics (3 of 3), slack (66 of 66) and the record (23 of 23) among
  them. Setup is +0.299 ns in the functional mode at the slow corner,
  from `u_replay/read_pointer[0]` to `u_replay/sample_data[2]`, and hold
  +0.114 ns at the fast corner.
- The ECO's setup repair upsized `u_capture/last_ready` to an
  `sdfrbpq_2` (the start of S1's worst path) and `u_replay/_3195_` to a
  `nor2_2`, and the capture session's slew repair then upsized
  `u_capture/buffer_stamp0[2]`. `spare_48_low_2` was still in two parts
  after the ECO. The new stage routed it again in one round (router
  violations 0), and all 36,483 nets are then extracted whole.
- The idle and reset runs passed on the netlists (bench 11 of 11 and
  gatesim 14 of 14 with `-D cases=_gating`), the strict antenna reading passed (20 markers,
  none over the allowed ratio), the ECO start record was written and the
  partition's layers equal release 1.2's record.
- Every own check passed, flat timing among them (6 sessions, setup
  +0.299 ns and hold +0.114 ns as in signoff): four-state reset, the
  converter clock check (142 cases, every high phase 101.725 ns),
  utilization 52.57%, insertion 3.283 ns, current density 36.4%, idle
  1.557 mW and search 70.248 mW with no edge at the five root gates, scan
  shift of 4 chains, converter drop-in, spares, revision 0x20, the enable
  proof and the lockstep on 19 runs.
- Every bad case ended as it must: the hold stage's five set on S1's chip
  end on S2's with the same slacks, the gates held open fail the idle
  check (24,001 edges at the control gate, 10,174 at the host gate,
  24,001 at the capture gate), and the whole-nets reader fails on a net
  in parts. Hand-off wrote the views and the pad list (PAD LIST PASS), and
  the timing and power summary gives a least pin slack of +2.205 ns at
  the fast corner. The ten steps of `make signoff-chip-steps` passed.

Run S1, the same build before these two stage changes, was SIGNOFF FAIL
at the chip. Its `parasitics` failed on `spare_48_low_2`: extraction
ordered that net's wire into two trees that share a Metal2 point without
joining there, although LVS read the net whole. Its `record` failed on
setup (+0.004 ns, through an `a21oi_2` driving 175 fF and an `o21ai_1`
driving 113 fF from capture into search control). The cause and the
trial reroute W2 are in runs/release_2_0.rst, sections 12 and 13.

The first chip of release 2.0, before the converter clock register, was
built by run P23 (`make signoff NUM_CORES=8 OR_SEED=7` in a clean clone of
commit afa3104, 4 hours 23 minutes): both levels SIGNOFF PASS and every
own check passed, but the step of the bad cases failed on a fault of its
harness, since mended (runs/release_2_0.rst, section 9).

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

### Release 2.0's chips (runs P23, S2 and P24) against release 1.2 (run P22)

| Figure | Release 1.2 (P22) | 2.0, first chip (P23) | 2.0 with the converter clock register (S2) | 2.0 with the rings of TM2.bR (P24) |
|---|---|---|---|---|
| Sign-off of the chip | SIGNOFF PASS, 33 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | SIGNOFF FAIL, 31 checks passed, `electrical` failed (one pin) |
| Setup slack, functional mode, slow corner, signoff | chip +0.393 ns, partition +1.504 ns | chip +0.372 ns, partition +1.504 ns | chip +0.299 ns, partition +1.504 ns | chip +0.375 ns, partition +1.504 ns |
| Setup slack, same, flat timing of both netlists | +0.393 ns | +0.267 ns | +0.299 ns | +0.375 ns |
| Hold slack, functional mode, fast corner, signoff | chip +0.085 ns, partition +0.140 ns | chip +0.123 ns, partition +0.140 ns | chip +0.114 ns, partition +0.140 ns | chip +0.112 ns, partition +0.140 ns |
| Main-clock insertion, slow corner, sign-off's parasitics | 3.444 ns | 3.248 ns | 3.283 ns | 3.265 ns |
| Static IR drop, VDD (signoff) | 0.39% (4.63 mV) | 0.44% (5.26 mV) | 0.38% (4.59 mV) | 0.40% (4.76 mV) |
| Worst DC current density | 52.3% of the limit, Metal1 | 54.1% of the limit, Metal1 | 36.4% of the limit, Metal1 | 37.5% of the limit, Metal1 |
| Cells, synthesized at the chip | 28,546 (the layout's are release 1.1's) | 28,926 | 28,850 | 28,850 |
| Cell area at the chip | 538,793 um^2 | 547,836 um^2 | 547,220 um^2 | 548,040 um^2 |
| Core utilization, placed, spare cells included | 52.47% | 52.49% | 52.57% | 52.57% |
| Spare groups at the chip, worst register | 46, 141.1 um | 49, 136.0 um | 51, 136.5 um | 51, 136.9 um; two cells of group 3 over 50 um from its centre |
| Wire length at the chip | 1.772e6 um | 1.835e6 um | 1.842e6 um | 1.8425e6 um |
| Power in signoff's workload | 44.89 mW | 45.78 mW | 45.90 mW | 45.94 mW |
| Idle and sustained-search power, own check | 9.824 and 69.214 mW | 1.526 and 70.111 mW | 1.557 and 70.248 mW | 1.552 and 70.291 mW |
| Strict antenna reading | 0 markers | 0 markers | 20 markers, none over the allowed ratio | 22 markers, none over the allowed ratio |
| TopMetal2 beside a wide line (TM2.bR, own check) | not run | not run | 2 markers, the gaps between the rings (run Y1, the grid alone) | 0 markers on the sealed chip |

S1, the same build before the ECO's setup margin and the whole-nets stage,
differs from S2 in setup (+0.004 ns), hold (+0.116 ns), cell area
(547,200 um^2), power (45.89 mW) and idle and search power (1.555 and
70.243 mW); its chip failed `parasitics` and `record`
(runs/release_2_0.rst, section 12).

The worst setup path of S2, +0.299 ns in signoff and in flat timing, runs
from `u_replay/read_pointer[0]` to `u_replay/sample_data[2]` on the search
gate's branch, through a `buf_1` driving 203 fF with a 1.28 ns edge and
an `o21ai_1` driving 93 fF with a 1.41 ns edge. In P23 the worst path was
the input port `scan_in[1]` into the partition through five hold delay
cells (+0.372 ns), and between registers +0.609 ns (runs/release_2_0.rst,
sections 7 and 13).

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

The table gives release 2.0 as run P24 measured it: the chip that this
flow builds, with the core rings that the kit's rule TM2.bR asks, made
by `make signoff` from an empty build folder in a clean clone of commit
2a29b2a at 8 threads and seed 7. Its chip is not signed off: signoff's
`electrical` and the own spares check failed, and both misses are rows
below (Status). The figures of run S2, the last chip signed off, of
release 2.0's first chip and of releases 1.1 and 1.2 stand beside it in
the Status section's tables. Each figure names the run that made it; runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits, and the runs that decided
something have a record in runs/. Figures that rest on the converter's
abstract or on the kit's typical-only timing of the analog pads are
estimates and are marked so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock 117.9648 MHz, slow corner, 5% OCV, 0.25 ns setup uncertainty | setup slack >= 0 | chip +0.375 ns in the functional mode (`u_replay/read_pointer[0]` to `u_replay/sample_data[2]`), +9.724 ns in shift and capture at 40 ns (`scan_out[3]`); partition +1.504 ns | P24 |
| Hold, 50 ps uncertainty, fast and slow corners | >= 0 | chip +0.112 ns in the functional mode and +0.126 ns in shift and capture at the fast corner; partition +0.140 ns | P24 |
| Host clock 50 MHz, asynchronous | crossings proved | signoff's crossings pass (12 items); FIFO pointers within the 8.0 ns limit of max delay | P24 |
| Host link, inputs valid 12 ns after the edge and held 2 ns, outputs within 12 ns into 10 pF | slack >= 0 at the pins | met at every corner; least slack by port group +2.206 ns (fast corner), in the timing and power summary of `make summary` | P24 |
| Converter data inside its 6 ns / 1 ns window | slack >= 0 | met in the functional mode, timed against the converter's Liberty view (estimate: converter abstract) | P24 |
| Converter clock generated, 45 to 55% duty | each phase at least 91.55 ns (45% of 203.45 ns), across a chip reset too | every high phase 101.725 ns and every low phase at least 101.725 ns in 142 cases: `rst_n` at each of the 24 divider phases at 5 offsets, longer resets, capture off, power-up and the test-mode exit of the integration notes (1,076 high phases, 0 faults); the divider before the register failed with a high phase of 0.300 ns; bench run `strobe` checks the duty at the converter model | C1 (`make check-adc-clock`), P24 |
| Scan shift at 25 MHz | timed and flushed | shift mode timed at 40 ns (setup and hold met); 4 chains of 1,599, 1,598, 1,604 and 1,615 flip-flops, with lockup latches where a chain changes branch, flushed by the scan shift simulation, the 132 spare flip-flops outside them | P24, own check |
| Main-clock insertion from the pad | 3.5 ns | 3.265 ns, slow corner with derates and sign-off's slow-corner parasitics; the partition's share 1.048 ns within its 1.1 ns (specification, section 5.3) | P24, own check |
| Idle standard-cell power, no search queued, capture off (release 2.0) | 3.0 mW, and 15% of sustained search | 1.552 mW, 2.21% of 70.291 mW, typical corner, sign-off parasitics, netlist simulation of the workload, spare cells included; no edge at the outputs of the control, host, search, capture and PN gates in the idle window | P24, own check |
| Sustained-search standard-cell power (release 2.0) | 70.6 mW | 70.291 mW | P24, own check |
| Core utilization at RTL freeze | 52% | 52.57% placed, spare cells included (52.47% in releases 1.1 and 1.2) | P24, own check |
| Spare groups (release 1.1) | every register within 150 um of a group | missed at the chip: 51 groups and the worst register 136.9 um from one, but legalization took `spare_3_tielo_3` 52.6 um and `spare_3_inv_1` 50.8 um from their group's centre, beyond the 50 um within which a cell counts as part of its group (the check failed); partition 15 groups, 300 cells, worst 137.0 um; inputs tied in the group, outputs open, out of the scan chains | P24, own check |
| Revision by metal (release 1.1) | 8 tie pairs, bit nets on Metal1 or Metal2 | 8 pairs side by side beside their loads with their supplies joined, every bit's net on Metal1 and Metal2, revision read 0x20 | P24, own check |
| Routing layers | signals Metal1 to Metal5, power Metal5, TopMetal1, TopMetal2 | no signal above Metal5, router violations 0, no open net (signoff's routing check) | P24 |
| Parasitics of every loaded net | complete | every loaded net at each corner (signoff's parasitics, 3 of 3); the flow's whole-nets stage found `spare_48_low_2` in two parts of 36,511 nets and routed it again | P24 |
| Static IR drop | 3% a core rail, 2% at the chip, 1% in the partition | chip 0.40% (4.76 mV); partition 0.006% | P24 |
| DC electromigration | technology LEF | all 525,479 supply segments that ir solves within their limits, worst 37.5% of the limit on Metal1 | P24, own check |
| Pass of 1,024 offsets | 1,300 cycles | 1,214 cycles (bench_pass_cycles) | P24 bench |
| Cells | about 30,000 | missed: 50,334 synthesized cells by the flow's count, 68% over (28,850 at the chip outside the partition, synth_cells, and 21,484 in the partition); the trial synthesis, whose count chose 8 slices, gives 31,428 cells by the same rule at 23e84c3 (runs/trial_synthesis.rst, section 4) | S1, S2, P24, T2 to T4 |
| Seal ring and fill | kit's rules | seal ring and fill in the chip GDS; signoff's DRC, density rules included, passes | P24 |
| TopMetal2 space beside a wide line (the kit's recommended rule TM2.bR, which sign-off's DRC does not run) | 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um | 0 markers on the sealed chip (173 wide TopMetal2 parts); the core rings are 9 um wide and 5 um apart | P24, own check |
| Slew, load and fanout of every pin | signoff's electrical limits | missed at one pin: `fanout13121/X`, a `buf_1`, drives 342.2 fF at the slow corner and 307.7 fF at the typical one against 300 fF (signoff's `electrical` failed, 22 of 28 items) | P24 |
| DRC, LVS, antennas | 0 | DRC 0, LVS clean, antennas 0 by signoff at both levels; the stricter antenna reading of the sealed chip 22 markers, none over the allowed ratio | P24 |
| Converter drop-in | no conflict at the abstract | a stand-in drawn from the abstract merged into the sealed GDS: every analog and supply pad joined to its pin by its own route alone, no chip shape inside the outline, no deck marker within 30 um | P24, own check |
| Pad list | 64 pads, package rules | every package rule met (pad list from the routed database) | P24 |
| Testbench, coverage, mutants | pass | every bench run passes on RTL and netlists, IDENT's included, and the seven idle and reset runs on the netlists; coverage and mutants pass at both levels (survivors in runs/bench_mutants.rst, sections 3 and 7) | P24 |
| Pins as in release 1.2 (release 2.0) | every output pin in every cycle, IDENT's revision and check bytes aside | lockstep of the 2.0 and 1.2 RTL on 19 runs: no difference, apart from the converter clock's one high phase that `rst_n` met, which 2.0 holds to its end (6 samples set aside) and 1.2 ended at once | P24, own check |
| Gated registers hold (release 2.0) | every register behind the control and host gates | enable proof: each holds while its gate's enable is low | P24, own check |
| Flat timing across both levels | every mode and corner | every slack positive in its six sessions: setup +0.375 ns in the functional mode at the slow corner, hold +0.112 ns at the fast corner, shift and capture +9.724 ns and +0.126 ns | P24, own check |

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
and the test-mode exit of the integration notes, and the chip's build
from that RTL with the ECO's setup margin and the whole-nets stage (run
S2), SIGNOFF PASS at both levels with every own check passing. The core
rings that TM2.bR asks and the own check of that rule, whose bad case
fails and which passes on run P24's sealed chip. Findings of
the review of release 1.1 taken up in release 1.2: the insertion check
reads sign-off's slow-corner parasitics (3.444 ns in P21 and P22), the
Metal1 current density is back to 52.3% by supply straps in metal, and
the stricter antenna reading runs in `make signoff` (0 markers in P21 and
P22).

Open:

- The chip with the rings of TM2.bR is not signed off (run P24).
  Signoff's `electrical` fails on `fanout13121/X` (342.2 fF at the slow
  corner, 307.7 fF at the typical one, against 300 fF). The ECO's load
  count after its capture session was one above its count after the
  shift session, and the ECO neither repairs load after its last session
  nor stops when the count rose; the cause on this net was not traced.
  Trial E4, on a copy of P24's build, added a fourth ECO session of load
  repair alone after the capture session: it upsized `fanout13121` to a
  `buf_2`, and signoff's `electrical` then passed 28 of 28 with setup and
  hold unchanged (runs/release_2_0.rst, section 14). That session is not
  in the flow, and the chip with it was not signed off whole.
- The own spares check fails on P24's chip: `spare_3_tielo_3` lies 52.6
  um and `spare_3_inv_1` 50.8 um from their group's centre, against
  50 um. Legalization moved them; the cause was not traced.
- Run S2, the last chip signed off, has the rings that break TM2.bR, and
  it signed off a copy of S1's build with its ECO and later stages redone,
  not one `make signoff` from an empty build folder. The ECO start record
  committed (runs/release/eco_start_2_0.txt) is still P23's; P24 wrote
  one for its chip, which is not committed since that chip is not signed
  off.
- The whole-nets stage mends the symptom, a net that extraction reads in
  parts, by routing that net again; the extraction's ordering of a
  router's wire where four wire ends and a via meet at one point is not
  changed, and another net of another build may meet it. The stage
  then routes that net again, and stops the build if three rounds leave
  it in parts.
- Signoff's setup on S2's worst path (+0.299 ns) is 0.166 ns below the
  flow's own reading after its ECO (+0.465 ns); the cause of that
  difference on this path was not traced.
- Release 2.0 has no complete release run. Its first chip, before the
  converter clock register, passed signoff at both levels in run P23,
  whose step of the bad cases failed on a fault of its harness (mended in
  30073df, run J1); its chip with the register passed in run S2, and its
  chip with the rings of TM2.bR failed two steps of its release run P24
  (above).
- The chip misses the estimate of about 30,000 cells: the flow
  synthesizes 50,334 cells in S1 and S2, 28,850 outside the partition and 21,484
  in it, 68% over. The flow maps with its area script (ABC's `map` under
  a buf_4 drive and 6 fF load, then `buffer -c`), which gives smaller
  cells and more of them than the default script of the trial synthesis,
  on whose count the choice of 8 slices rests. At 23e84c3 the trial gives
  31,428 cells and the flow 50,410, with the same 6,421 registers and 22%
  more standard-cell area in the flow's netlists (runs T2 to T8;
  runs/trial_synthesis.rst, section 4). On the flow's count no accepted
  slice count comes near the estimate, since the cells outside the
  partition come to 28,850 alone.
- Sustained search is 70.248 mW in S2 against the 70.6 mW bound of
  release 2.0, 0.35 mW inside it; the balancing added 91 stages to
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
  X1 was not routed and is not in the flow
  (runs/experiments/x1_clock_heads.patch).
- The idle and reset cases of release 2.0 are judged on the netlists
  through the chip's second design description, since signoff's own
  bench and gatesim take only the design description's twelve runs;
  `make signoff` runs it as a step of its own (S2: bench 11 of 11,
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
- The weak setup path of release 1.0 (an inv_1 in the replay unit driving
  208 fF with a 1.32 ns edge) was not fixed in the flow; three attempts
  missed (runs W1, A1 and B1; runs/release_1_1.rst, section 5). S2's
  worst path has a `buf_1` driving 203 fF and an `o21ai_1` driving 93 fF
  (above).
- The all-layer flow's ECO swaps no pins since run C0, where a swap's
  estimate (+0.311 ns) and its extracted result (-0.074 ns) differed; the
  cause of that estimate was not traced.
- The repair after global routing counts antenna diodes as loads; in run
  A1 it put a buf_1 behind two diodes and added 0.48 ns to a path. The
  flow does not meet this case, and nothing guards against it.
- Insertion is 3.283 ns in S2 with sign-off's slow-corner parasitics,
  0.217 ns inside the 3.5 ns limit; the nine long clock lines are planned
  round the memories and routed within 1% of their plans, where release
  1.1 left the choice of detour to global routing (run W1: three of seven
  router seeds detoured one line).
- The worst register of the chip lies 136.5 um from a spare group in S2,
  and of the partition 137.0 um, against 150 um; the partition has no
  group added after detailed placement.
- The bench's strobe on the sample-phase counter's own zero and one cycle
  either side (run Z1) is not tested with capture off or in a slot's
  first cycle, or at other capture lengths. The bench's runs took 49 s at
  the chip and 50 s in the partition under the load of run P23, over the
  40 s that signoff advises for gate simulation and mutants (a note, not
  a failure). Mutant survivors that no pin can reveal are listed in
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

    # release 2.0's first chip as run P23 built it (its step of the bad cases fails)
    git clone REPOSITORY pilot_scanner_2_0 && cd pilot_scanner_2_0
    git checkout afa3104
    make signoff NUM_CORES=8 OR_SEED=7

    # the chip with the converter clock register as run S1 built it
    git clone REPOSITORY pilot_scanner_s1 && cd pilot_scanner_s1
    git checkout d9945b6
    make abstract-matched_filter seal NUM_CORES=8 OR_SEED=7

    # the same with the ECO and whole-nets stages of run S2, and its checks
    git clone REPOSITORY pilot_scanner_s2 && cd pilot_scanner_s2
    git checkout b8ba9c8
    make signoff NUM_CORES=8 OR_SEED=7

    # the chip with the rings of TM2.bR as run P24 built it (two steps fail)
    git clone REPOSITORY pilot_scanner_p24 && cd pilot_scanner_p24
    git checkout 2a29b2a
    make signoff NUM_CORES=8 OR_SEED=7

Run S2 built its ECO and later stages on a copy of S1's build, not from
an empty build folder; a `make signoff` of b8ba9c8 from an empty build
folder has not been run. Its flow inputs up to the route are those of
d9945b6, whose build S1 made.

The same tools give the same databases at the same thread count (run P14
repeated P13 figure for figure). Release 1.2's `make signoff` rebuilds
release 1.1 by itself (`make eco-base`: a clone of 6ba9312 in
build/eco_base/checkout, its own `make abstract-matched_filter` and `make
seal`, then a compare of every layer of both levels and of the tool lines
with runs/release/eco_start_1_1.txt), and stops with a plain message on
any difference. Runs M1, P20, P21 and P22 matched every layer in that way. The
clone must hold the history back to 6ba9312 (no shallow clone).
Release 2.0's `make signoff` builds every layer from its own commit, and
its lockstep takes release 1.2's RTL from commit 7448a52 of the same
history; run P23 gave the chip's database of run Q4 byte for byte, and
the partition's of release 1.2. The committed runs/release/eco_start_2_0.txt
is the record of P23's build at afa3104, before the converter clock
register; release 2.0's release run writes it anew. A later metal-only
change starts from 2.0 through `make eco-base`, which rebuilds the
release that the record names and matches every layer to it.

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
Run by `.ci/run` in a clean clone of commit d8eb21e with an empty HOME,
on an otherwise idle machine, it passed its 8 steps in 7 minutes 17
seconds (88da39a: 8 minutes 32 seconds beside a `make signoff` run); at
commit 2ea16fe, which still routed the partition, the same run took 52
minutes. At 246690a, with the longer strobe bench run and on 5 cores beside
run P21, it passed its 8 steps in 16 minutes 9 seconds, and at 3742386 on
7 cores in 12 minutes 38 seconds. At 7448a52, on 5 cores beside runs P22
and H3, it passed its 8 steps in 30 minutes 34 seconds.

`make signoff` builds release 2.0 on every layer from its RTL: the
partition from this commit, held layer by layer to release 1.2's record,
the chip by the all-layer flow with seal and fill, both levels' sign-off,
the idle and reset cases on the netlists (`-D cases=_gating`), the strict
antenna reading, the ECO start record of 2.0, the own checks (with the
enable proof, the lockstep with release 1.2 and the idle check's gate
edges and bounds) and their bad cases, those of the metal-only stages on
this build included, hand-off and summary. Run P23 did so at afa3104 in
4 hours 23 minutes at 8 threads (section 9 of runs/release_2_0.rst gives
each step's time); its step of the bad cases failed (Status). Run P24 did so at 2a29b2a in 2 hours 39
minutes with the rings of TM2.bR; its chip's sign-off and own checks
failed (Status). The own
checks include the converter clock check (`make check-adc-clock`) and its
bad case, the divider before its register.
The chip's ECO stage ends with the whole-nets stage (flow/lib/whole_nets.tcl):
it extracts the routed chip, lists the nets whose resistors leave a
connection apart (scripts/spef_whole.py) and routes them again, and the
build stops on a net still in parts. `make signoff-chip-steps` runs the
steps of `make signoff` after the two builds and the partition's
sign-off on a build that is there (empty build/signoff_run first); run S2
used it.
`make test` adds to the steps below the idle and reset cases on the RTL,
the enable proof, the lockstep and the converter clock check with its bad
case; run by hand in a clean clone with an empty HOME beside run Q6, it
passed its 11 steps of that time in 17 minutes 6 seconds, and by `.ci/run`
at 885e639, pinned to 14 cores of an otherwise idle machine, in 17 minutes
4 seconds. With the converter clock check, `.ci/run` at 935227a in a clean
clone with an empty HOME, pinned to 10 cores beside run S1's sign-off,
passed its 12 steps in 29 minutes 2 seconds. With the whole-nets reader's
bad cases as a thirteenth step, `.ci/run` at b8ba9c8, in a clean clone
with an empty HOME pinned to 5 cores beside run S2's sign-off, passed its
13 steps in 39 minutes 33 seconds. With the bad case of the TopMetal2
check (`make check-recommended-bad-case`) as a fourteenth step, `.ci/run`
at 2a29b2a, in a clean clone with an empty HOME pinned to 5 cores beside
run P24, passed its 14 steps in about 16 minutes.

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
