.. ----------------------------------------------------------------------------
.. bench_mutants.rst  Bench, coverage and mutants on both levels
.. ----------------------------------------------------------------------------

=======================================
Run record: bench, coverage and mutants
=======================================

The top-level testbench was run by ``signoff run CONFIG --only
lock,design,bench,coverage,mutants -j 8`` on both levels, the partition
being tested where it stands in the chip. The first mutant draw at the chip
left six survivors and the partition's two. Three of the chip's got new
tests in a first round. The two that act only in test mode were met in a
second round, one by a bench run in test mode and the other by the scan
shift simulation. The rest cannot be shown at any pin, for the reasons
below.

1. Results
==========

The table below gives the figures of the first draw and after each round of
new tests. The second round was measured on the frozen RTL by ``signoff run
signoff/pilot_scanner.toml --only bench,mutants`` and ``--only coverage``
at 3 to 4 threads. The partition's mutants were not run again in that
round, since nothing of its own bench changed.

.. table:: Bench and mutants

   ===========================  =============  =============  ========================
   Figure                       First draw     First round    Second round
   ===========================  =============  =============  ========================
   bench runs                   10, all pass   11, all pass   12, all pass
   chip mutants, all modules    26 of 30       27 of 30       28 of 30
   chip mutants, control        18 of 20       20 of 20       20 of 20
   partition mutants            passed bars    passed bars    not run again
   line / branch coverage       99.6% / 99.0%  99.6% / 99.0%  99.6% / 99.0%
   bench_pass_cycles            1214           1214           1214
   ===========================  =============  =============  ========================

The test-mode run was measured as an extra bench run of the chip's
sign-off configuration, which ``signoff`` counts for coverage and mutants
but not at a release. It is now the twelfth run of the design description,
so it counts at a release and is run on the netlists too.

2. New tests
============

2.1 First round
---------------

Survivor 11 inverted bit 3 of the RX FIFO's Gray read pointer. It lets
bytes in over a full FIFO only at some read-pointer values, so
``resets_host`` now fills the FIFO after a host reset with bursts of STATUS
packets whose length moves the pointer. The mutant then fails with a reply
mismatch. Survivors 95 (the phase field of sorter entry 15) and 100 (buffer
release in search control) are caught by the new run ``snapshots``: a full
list whose windows used snapshots of two phases after a strobe at a nonzero
count, and a second search whose last pass still holds its buffer when that
buffer's slot begins (STATUS flags 0x06 expected, 0x0e under the mutant).

2.2 Converter clock mux in test mode
------------------------------------

Survivor 13 held the test input of the converter clock mux at 0, so in test
mode the capture boundary registers get no clock. Test mode is specified in
*Pilot PN Scanner: Interface and Rules*, section 10, and capture and its
AGC keep working in it with every branch on ``clk``, so the new run
``test_mode`` shows the mutant at the host link. The run first enables
capture in functional mode with one pilot of gain 300 and no noise, so that
the converter holds a sample of +300 or -300 on I and on Q once its clock
stops. It then enters test mode under both resets and drives and samples
the host link on ``clk``, since the chip's host branch runs from ``clk`` in
test mode. It writes CONFIG 0x001b (capture on, automatic AGC from shift 6,
1,536 samples) and reads STATUS at once and again 76,000 cycles later,
after the first snapshot. Every pair sums to +600 or -600, which is over
range at shift 6 and inside -7..+7 at shift 7, so the AGC field must read 6
and then 7, with buffer 0 ready. A last STATUS after both resets in
functional mode must read all zeros. Under the mutant the boundary
registers keep their reset value of 0, every part is small, and the shift
falls to 5:

.. code-block:: text

   ERROR: STATUS after one snapshot in test mode mismatch
     expected 83 00 00 06 07 00 00 70
     received 83 00 00 06 05 00 00 72  (cycle 76340, 647206281)

The run takes 79,419 clk cycles (0.4 s). While it was an extra run, it
was run by hand with the changed bench on the synthesized and final
netlists of run P9, from three random starts and from all ones,
together with the eleven other runs. All 96 runs passed.

The bench change brought out a race at time 0 in the netlist simulation:
from a random start the converter clock pin can rise and fall at time 0,
which the converter model took as a short high phase. Its clock checks now
start after the first core reset, which every run applies first.

At gate level the same mux is also covered by the scan shift simulation.
Chain 3 holds the 20 capture boundary flip-flops on the converter clock
mux's branch, so a dead test input stops that chain.

2.3 Memory enables in test mode
-------------------------------

Survivor 14 left energy store 0 enabled in test mode. Only a search in test
mode reaches the store, and no outcome is specified for one, because the
other seven memories are disabled then and hold their last read data. No
pin sequence can therefore show the mutant against a specified result. The
scan shift simulation now watches every memory enable pin of the final
netlist (``A_MEN``, ``B_MEN`` and their BIST twins) and fails when one is
not 0 while ``test_mode`` is high, and when it finds no memory at all.

On the final netlists of run P9 it watched 24 pins on 8 memories over
3,732 shift cycles and passed. In a copy of that netlist whose energy store
0 enable gate had its ``test_mode`` input tied to 0, the pin went unknown
as soon as shift began and the check failed:

.. code-block:: text

   SCAN_SHIFT ERROR memory enable pins are 00000000000000000000000x at 460.1 ns
   FAIL check_scan_shift: converter clock pin not 0 at 0 checks, memory enables not 0 at 3285 checks, resets wrong at 0 checks

The small chip of the scan shift bad cases now holds one memory whose
enable is gated by ``test_mode``. The new bad case ``memory_enabled`` drops
that gating and fails with 2,274 faulty checks. Each of the eight earlier
bad cases still fails with its own message.

3. Survivors left
=================

The survivors below stay, each with the reason that no sequence at the pins
can show it.

.. table:: Survivors

   ======  ===============================================  ==============================================
   Level   Mutant                                           Reason
   ======  ===============================================  ==============================================
   chip    4: matched_filter sample_start_q never reset     the filter's clock runs during reset and the
                                                            register loads replay's 0 on every one of the
                                                            at least nine edges before release
   chip    14: energy store test-mode disable stuck at 1    no outcome is specified for a search in test
                                                            mode; the scan shift simulation checks every
                                                            memory enable pin instead (section 2.3)
   filter  10: shadow_q never reset                         the PN generator shifts all 96 chips in before
                                                            every pass, which cannot start earlier
   filter  31: slice 4 sample_line never reset              stale samples reach only correlations outside
                                                            a pass, which are never valid
   ======  ===============================================  ==============================================

The scan shift check was run on copies of the final netlists of run P9.
The check and its bad cases were not run inside ``make signoff``.

4. IDENT packet
===============

The IDENT packet of release 1.1 (*Pilot PN Scanner: Interface and Rules*,
sections 3.2, 3.3 and 9) is tested by new parts of four existing runs,
because the design description already holds the twelve runs that
``signoff`` allows. ``model/make_cases.py`` appends each part to its run's
script, and ``tests/cases/ident_bad.txt`` holds the bad case of the new
checks. The earlier lines of every script are unchanged apart from the
first-cycle STATUS parts of ``resets_host`` and ``resets_core``, whose
expectation is now stated exactly (section 4.1).

4.1 Tests
---------

The new parts are listed below. They run under the seeds of their runs
(framing 2, queue 3, resets_host 4, resets_core 5). A rejected SEARCH is
one with no windows, answered by REJECT code 2 in any state, so that
replies with their own ids mark the order among the IDENT replies.

.. table:: IDENT tests

   ========================  =======================  ===========================================================
   Run                       Part                     Checks
   ========================  =======================  ===========================================================
   framing                   IDENT alone              reply 84 50 53 11 c8 within 200 clk cycles, and STATUS
                                                      the same before and after it
   framing                   malformed                04 00 and 04 fd (bad check), 04 (one byte short),
                                                      04 00 fc and 04 fc 00 (one byte long, right check): no
                                                      reply, dropped count up by exactly 5; a short IDENT
                                                      followed at once by a whole one gets one reply
   framing                   burst                    10 groups of IDENT, IDENT, STATUS, IDENT and a rejected
                                                      SEARCH: 50 replies in packet order, host_rx_ready low
                                                      with a byte waiting for at least 10 host_clk cycles
   queue                     order                    STATUS, IDENT, REJECT 2, IDENT, a SEARCH that starts at
                                                      once, STATUS, IDENT, REJECT 3, IDENT and STATUS answered
                                                      in packet order, then the REPORT
   queue                     behind a REPORT          12 groups of three IDENTs and a rejected SEARCH, sent once
                                                      10 bytes of that REPORT are out: the REPORT first, then
                                                      48 replies in order, with back pressure
   queue                     REPORT priority          a one-pass search ends inside a stream of 1,200 packets
                                                      (five IDENTs and a rejected SEARCH, 200 times); the REPORT
                                                      may fall anywhere among the replies, but must begin by the
                                                      model's latest search end plus 600 clk cycles and be
                                                      followed by other replies
   resets_host, resets_core  cut while received       host_rst_n (4 host_clk cycles) or rst_n (8 clk cycles)
                                                      between the two bytes: no reply, dropped count kept by
                                                      host_rst_n and cleared by rst_n, next IDENT answered
   resets_host, resets_core  swept reset              the reset 0 to 1,791 ns after the last byte in 9 ns steps
                                                      (200 points): the reply is either whole and exact before
                                                      the reset, once, or absent; none after it; count as above
   resets_host, resets_core  cut while sent           the reset after 2, 3 and 4 bytes of the reply:
                                                      host_tx_valid low within 0.5 ns, no reply for 2,000 cycles
   resets_host, resets_core  first cycle, valid low   host_rx_valid low at the first host_clk edge after the
                                                      reset pin rises and high from the next cycle on: held until
                                                      host_rx_ready rises, then answered exactly within 200 clk
                                                      cycles of its last byte being taken
   resets_host, resets_core  first cycle, rising      host_rx_valid rising with the reset pin: no reply within
                                                      300 clk cycles, and the next STATUS shows the dropped
                                                      count kept by host_rst_n or cleared by rst_n
   resets_host, resets_core  first cycle, held        host_rx_valid held high through the reset: as for rising,
                                                      then a whole IDENT is answered
   ========================  =======================  ===========================================================

In every first-cycle part the reset pin is released, and the first byte is
driven, 4 ns after a host_clk edge (``DRIVE_NS``). The bench samples
``host_rx_valid`` at the first two host_clk edges after the pin rises and
compares the samples with the part's case (0 and 1 for valid low, 1 and 1
otherwise), so a change of the bench's timing cannot move a part across the
boundary unnoticed. The first-cycle STATUS parts that release 1.0 already
had are the rising case. Their ``maybe`` line failed on any reply completed
after the reset and the next STATUS compared the dropped count, so they
already required the packet to be discarded without being counted. They
now state that outcome with a quiet window of 400 clk cycles before the
same STATUS.

The REPORT's deadline rests on the model's slow bounds for a search (400
cycles of overhead, 1,300 cycles a pass and 4,000 of drain), since the
specification gives no bound for a REPORT behind a busy builder. The
back-pressure checks assume that the receive FIFO holds fewer bytes than
each burst sends, which the specification does not state either.

4.2 First run: a packet offered as the reset ends
--------------------------------------------------

The first-cycle IDENT parts were first written from the earlier wording of
the IDENT outcomes table in *Pilot PN Scanner: Interface and Rules*, section
3.2, under which a first byte offered in the first host_clk cycle after
either reset ends, with valid low before it, was answered. The bench drove
``host_rx_valid`` high with the first byte at the moment the reset pin was
released and expected a reply. ``signoff run signoff/pilot_scanner.toml
--only lock,design,bench,coverage,mutants -j 4`` passed lock and design,
failed the bench on two runs, and could not judge coverage or mutants,
which need every run to pass:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 52 s
           fail run/test=resets_host,seed=4,verilator+rand+reset+2: BENCH FAIL: 1 errors, ...
             ERROR: no reply within 500000 cycles; expected type 84 (cycle 820964, 6960128553)
           fail run/test=resets_core,seed=5,verilator+rand+reset+2: BENCH FAIL: 1 errors, ...
             ERROR: no reply within 500000 cycles; expected type 84 (cycle 943196, 7996411449)
   ERROR coverage     1 of 2 items passed, 55 s
   ERROR mutants      0 of 1 items passed, 88 s

The same bench on the same sources gave the same two errors at the same
cycles in run ``so_base`` (``--only design,bench``). The chip had discarded
the packet without counting it. In ``resets_host``, ``host_rx_valid`` rose
with the first byte (04) as ``host_rst_n`` was released, ``host_rx_ready``
was high at the host_clk edge at 2,721,110 ns, both bytes were taken, and
no reply came. ``resets_core`` showed the same with ``rst_n`` alone.

Section 2.2 decides the case. After either reset the receiver discards
bytes until it has seen ``host_rx_valid`` low at a host_clk edge after the
reset pin rises. A valid that rises with the pin is high at every such
edge, so the packet counts as one cut by the reset. The earlier wording of
the outcomes table disagreed with section 2.2 and was corrected to it. Its
last two rows now answer a packet whose valid is low at the first host_clk
edge after either reset pin rises and high from the next cycle on, and
discard, without counting or answering, one whose valid is high at every
edge after the pin rises. The first-cycle parts were rewritten to that rule
and test both sides of the boundary for each reset alone (section 4.1).

4.3 Results
-----------

After the correction the same command passed every check on the chip (run
``so_fn``) and on the partition (run ``so_mf``), whose bench files now
include ``rtl/revision_id.sv``. The chip's lines follow:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 536 s
           note: survivor 4 (all): rtl/matched_filter.sv:38: u_matched_filter.sample_start_q is never reset
           note: survivor 14 (all): rtl/energy_store.sv:26: '!test_mode' stuck at 1, in the logic of u_energy_store0.macro_dout

The bench's notes give the timing of the first-cycle parts as simulated,
measured from the rise of the reset pin. ``resets_host`` and ``resets_core``
show the same timing (host_clk edges 16 ns and 36 ns after the pin), listed
below.

.. table:: First-cycle parts in simulation

   ================  ==================  ===========  ==================  ===============  ==========
   Case              host_rx_valid at    Valid rises  host_rx_ready high  Last byte taken  Outcome
                     +16 ns and +36 ns                at the edge at
   ================  ==================  ===========  ==================  ===============  ==========
   low               0, 1                +20 ns       +116 ns             +136 ns          answered
   rising            1, 1                0 ns         +116 ns             +136 ns          discarded
   held, rst_n       1, 1                -80 ns       +116 ns             +136 ns          discarded
   held, host_rst_n  1, 1                -100 ns      +116 ns             +136 ns          discarded
   ================  ==================  ===========  ==================  ===============  ==========

In ``resets_host`` the valid-low part's pin rose at 2,720,994.211 ns and
its IDENT was answered, and ``resets_core`` released ``rst_n`` at
3,755,996.085 ns with the same result. The rising case of the STATUS
parts of release 1.0 shows the same edges and times.

The table below compares the figures with release 1.0 (section 1) and with
the first run. Run times were measured one run after another on one
machine. The twelve runs of ``so_fn`` took 20.6 s and 21.3 s in two
repeats at a load average of about 13 on 15 cores, so they compare only
loosely with the earlier times.

.. table:: Release 1.0, the first run and the corrected tests

   =============================  =====================  =====================  ==============================================
   Figure                         Release 1.0            First run              so_fn, so_mf
   =============================  =====================  =====================  ==============================================
   bench runs                     12, all pass           12, 10 pass            12, all pass (16 of 16 items)
   line / branch coverage         99.6% / 99.0%          not judged             99.616% / 99.045% (1039 of 1043, 415 of 419)
   chip mutants, all / control    28 of 30 / 20 of 20    not judged             28 of 30 / 20 of 20, survivors 4 and 14 as in
                                                                                section 3
   partition                      passed bars            not run                bench 14 of 14 items, coverage 100% / 100%
                                                                                (76 of 76, 28 of 28), mutants 28 of 30 / 20
                                                                                of 20, survivors 10 and 31 as in section 3
   chip check times               not recorded           bench 52 s, coverage   bench 75 s, coverage 73 s, mutants 536 s,
                                                         55 s, mutants 88 s     538 s in all at 4 cores
   partition check times          not recorded           not run                bench 61 s, coverage 63 s, mutants 262 s,
                                                                                263 s in all at 4 cores
   twelve runs one after another  17.8 s                 24.5 s, of which 3.5   20.6 s and 21.3 s
                                                         s are the two waits
   bench_pass_cycles              1214                   1214                   1214
   =============================  =====================  =====================  ==============================================

While the first run failed, the same checks were run on a copy of the
sources in which only the two failing expectations were left out, the
partition's with ``rtl/revision_id.sv`` added to its bench files. That copy
gave the same coverage and mutant figures as ``so_fn`` and ``so_mf``.

No mutant of the default draw falls in the IDENT logic. Two more draws
were run on that copy. With ``--seed 2`` the chip
passed at 29 of 30 and 18 of 20 (survivors in search control, the sorter's
list count and the parser's configuration register). With ``--seed 3`` it
failed the bar of all modules at 23 of 30, with seven survivors in clock
and reset logic, the sorter, the filter's tag tree and the builder's report
end, and passed control at 17 of 20. None of these survivors lies in the
IDENT logic. Those draws are not the ones that ``signoff`` judges by
default, were not repeated after the correction, and their survivors are
left for later tests.

4.4 Bad case
------------

``tests/cases/ident_bad.txt`` plants one fault for each new check. Run by
hand with ``+test=ident_bad +seed=13`` on the bench that ``so_fn`` built,
it ends in ``BENCH FAIL: 10 errors`` with one message for each planted
fault:

.. code-block:: text

   ERROR: reply 0 mismatch
     expected 84 50 53 12 c7
     received 84 50 53 11 c8  (cycle 137, 1157247)
   ERROR: reply before the reset mismatch
     expected 84 50 53 10 c9
     received 84 50 53 11 c8  (cycle 765, 6481431)
   ERROR: more than one reply before the reset: 84 50 53 11 c8  (cycle 1400, 11864961)
   ERROR: host_rx_valid 0 and 1 at the first two edges after the reset pin rose at 11977.675 ns, expected 1 and 1 (cycle 1429, 12117675)
   ERROR: host_rx_ready held a byte back for 0 cycles, expected at least 1000 (cycle 1527, 12941667)
   ERROR: reply among others mismatch
     expected 81 22 00 0a 50 10 13 87 ...
     received 81 21 00 0a 50 10 13 87 ...  (cycle 89532, 759048057)
   ERROR: reply of type 81 began at cycle 78900, after its deadline 77471 (cycle 89532, 759048057)
   ERROR: reply of type 81 followed every other reply (cycle 89532, 759048057)
   ERROR: no reply was expected among others (cycle 89532, 759048057)
   ERROR: no chip packet reached 10 bytes to hold on (cycle 589532, 4998053675)

The first-cycle outcomes themselves are judged by checks that already
failed once. A missing reply to a valid-low packet fails as in section 4.2,
and a reply to a discarded packet, or a count that rose, fails the quiet
window or the STATUS comparison.

Before the RTL had the packet, the new parts of all four runs failed: no
IDENT was answered, and each was counted as a dropped packet of unknown
type. The netlist runs (gatesim) were not run with the new tests.

5. Strobe seen flag
===================

Release 1.2 adds bit 4 of the STATUS flags, "strobe seen" (*Pilot PN
Scanner: Interface and Rules*, section 6.2), and IDENT's revision 0x12.
``model/strobe_flag.py`` gives the flag that each STATUS reply must carry
from the order of strobes and takes, and every run of the bench now
checks bit 4 of each STATUS reply at the pins against the set of ``clk``
edges at which its take can have been. The runs that changed are listed
below; ``model/make_cases.py`` writes their scripts.

.. table:: Strobe seen tests

   ===========  ===========================  ===========================================================
   Run          Part                         Checks
   ===========  ===========================  ===========================================================
   strobe       set and clear                a strobe with capture on sets the flag; its STATUS carries
                                             1 and a second STATUS in a row 0; of two requests sent
                                             together, the first carries 1 and the second 0
   strobe       capture off                  a strobe with capture off sets the flag (the counter takes
                                             it), and no STATUS without a strobe since the last one
                                             carries 1
   strobe       take sweep                   a strobe swept over 32 single-cycle steps around the take
                                             of a STATUS: each step's flag goes to that reply or to the
                                             next, in order, and the sweep crosses the take (the cycle
                                             before, of and after it)
   strobe       traffic                      STATUS among SEARCH, REPORT, IDENT and REJECT replies under
                                             back pressure while a train of strobes arrives
   resets_host  host_rst_n alone             minimum length from a random start: the flag is kept; a
                                             STATUS in the first cycle after the reset ends
   resets_host  cut reply (finding E5)       host_rst_n alone at each of 48 steps from before the take
                                             of a STATUS carrying 1 to past its reply's last byte: the
                                             reply and the next STATUS carry what section 6.2 gives
   resets_core  rst_n alone, both            minimum lengths from a random start: the flag is cleared;
                                             a strobe held through the release reads 1 after the 5th
                                             edge; a STATUS in the first cycle after the reset ends
   ===========  ===========================  ===========================================================

Three faults in ``tests/faults`` plant a wrong set rule, a wrong clear
rule and a wrong same-cycle rule; each is a ``[[fault]]`` of the chip's
sign-off configuration and must fail the bench. ``tests/cases/strobe_seen_bad.txt``
is a bad script whose expectations are wrong on purpose; run by hand at
commit 1f414ea it ended in ``BENCH FAIL: 14 errors``.

The function checks of commit c521d3a, run by CI's test command in a
clean clone (build/ci), gave the lines below for the chip; the survivors
are those of release 1.1 (section 3). No mutant of the default draw falls
in the flag's own set, clear or same-cycle logic, which is why the three
planted faults above stand for them; mutant 5, the strobe's edge detector
that feeds the set (``u_clock_reset.strobe_prev`` stuck at 1), is caught.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 390 s
   coverage lines     99.619 % (at least 90), 1046 of 1050 covered
   coverage branches  99.054 % (at least 90), 419 of 423 covered
   mutants all        93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants control    100 % (at least 70), 20 of 20 caught
           note: survivor 4 (all): rtl/matched_filter.sv:38: u_matched_filter.sample_start_q is never reset
           note: survivor 14 (all): rtl/energy_store.sv:26: '!test_mode' stuck at 1, in the logic of u_energy_store0.macro_dout

A strobe taken while the sample-phase counter already stands at 0 was not
tested at that commit. Section 6 adds it.

6. Strobe at the counter's zero
===============================

A strobe sets the sample-phase counter to 0 (*Pilot PN Scanner: Interface
and Rules*, section 6.2). When the counter would read 0 after the take's
edge in any case, because the strobe arrives a whole PN period of 3,145,728
clk cycles after the last zero, the phase does not change and the slot in
progress is kept, while strobe seen is set as by any other strobe. The same
strobe one clk cycle earlier or later is a jump of one cycle, which discards
the slot in progress (section 6.5) and moves every later stamp by one. The
case one cycle after the zero is also the other reading of "already at 0",
in which the counter reads 0 before the take's edge; the interface counts it
as a jump, since the counter would read 1 after that edge without the
strobe.

6.1 Tests
---------

The run ``strobe`` ends with the three cases below, written by
``strobe_at_zero`` in ``model/make_cases.py``. A strobe first fixes the
counter's zero, and each case then waits for the counter to come round.
Capture is turned on at 1,536 samples 1,000 cycles before the take, so that
the take falls inside slot 0 (buffer 0), and a STATUS just before the strobe
clears the flag. Every reply is compared byte for byte with the model's,
and the generator stops unless the model gives the outcome named in the
table.

.. table:: Strobe at the counter's zero

   ================  ==========  ===============================================================
   Take edge         Counter     Checks
   ================  ==========  ===============================================================
   on the zero       no jump     STATUS 100 cycles after the strobe carries strobe seen (flags
                                 0x12); buffer 0 ready after slot 0 (0x06) and both buffers after
                                 slot 1 (0x0e); the first REPORT uses the kept snapshot, stamped
                                 3,144,768 before the wrap, the second the next one, stamped
                                 72,768, both with phase 24 in every entry
   one cycle before  jump of +1  strobe seen (0x12); slot 0 discarded (0x02), buffer 1 ready
                                 after slot 1 (0x0a); REPORT stamped 72,769, phase 25
   one cycle after   jump of -1  as one cycle before, with the REPORT stamped 72,767, phase 23
   ================  ==========  ===============================================================

The stamps place each take from the pins alone. A take one cycle off the
zero would stamp the next snapshot 72,767 or 72,769 and discard the slot,
and the neighbours show that the chip does exactly that. Each REPORT must
also list the run's two pilots (offsets 1500 and 2222) once each. ``adc_clk`` runs through every take, and the converter model's
check of its period and duty found no fault in the run. The three waits
make the run 10,055,269 clk cycles long instead of 457,899, so a script may
now raise the bench's watchdog of 6,000,000 cycles (command ``watchdog``),
and the strobe run sets it to 10,898,976.

Not tested: a strobe on the zero with capture off or in the cycle of a
slot's first edge, and the zero cases at other capture lengths. Each
further case would add a wait of 3,145,728 cycles, about 8 s on the RTL.

6.2 Faults
----------

Three faults of the counter's strobe logic were planted in scratch copies
of the RTL and run with the changed bench. Each failed the strobe run and
passed the eleven other runs, so no earlier test reaches them. They are
kept as ``[[fault]]`` entries of the chip's sign-off configuration.

.. table:: Planted faults

   ============================  ======================================================  ==========
   Patch in ``tests/faults``     Fault                                                   Strobe run
   ============================  ======================================================  ==========
   ``strobe_zero_jump``          a strobe on the zero is flagged as a jump               4 errors
   ``strobe_zero_unseen``        a strobe on the zero does not set strobe seen            2 errors
   ``strobe_zero_neighbour``     a strobe one cycle after the zero is not a jump          5 errors
   ============================  ======================================================  ==========

The first lines of the first two failures follow:

.. code-block:: text

   ERROR: reply 168 mismatch
     expected 83 00 00 06 05 pc pc xx
     received 83 00 00 02 05 04 be b4  (cycle 3681332, 31210328457)

   ERROR: strobe seen 0 in the STATUS reply begun at cycle 3607642 (request's last byte
   at 3607623) against the flag's rule: last take at edges 3606567 ... 3606585, strobes
   taken at 3607520 (cycle 3607661, 30585746606)

``signoff run signoff/pilot_scanner.toml --only faults -j 4`` (run
``so_faults``) then planted all six faults of the configuration, the three
of section 5 included, in copies of the project:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 247 s
     strobe_zero_jump       caught by bench:run/test=strobe,seed=9: BENCH FAIL: 4 errors
     strobe_zero_unseen     caught by bench:run/test=strobe,seed=9: BENCH FAIL: 2 errors
     strobe_zero_neighbour  caught by bench:run/test=strobe,seed=9: BENCH FAIL: 5 errors

The RTL passes every case, so the test found no fault in it.

6.3 Function checks
-------------------

The chip's function checks were run on the changed sources by ``signoff
run signoff/pilot_scanner.toml --only bench,coverage,mutants -j 4`` (run
``so_zero``) and, on the synthesized and final netlists of release 1.2, by
``--only gatesim -j 4`` (run ``so_gates``), both at 4 threads on a shared
machine. Their lines follow:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 653 s
           note: survivor 4 (all): rtl/matched_filter.sv:38: u_matched_filter.sample_start_q is never reset
           note: survivor 14 (all): rtl/energy_store.sv:26: '!test_mode' stuck at 1, in the logic of u_energy_store0.macro_dout
   coverage lines     99.619 % (at least 90), 1046 of 1050 covered
   coverage branches  99.054 % (at least 90), 419 of 423 covered
   mutants all        93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants control    100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 332 s

The draw is the one of section 5, and no mutant falls in the counter's wrap
or jump logic, so the figures are unchanged; the survivors are those of
section 3. Mutant 24 (``tag_line[5]`` of filter slice 4 stuck at 1) is now
counted as hung rather than caught, which the bars count alike. The table
below compares the figures with the bench before the change (commit
4d85128, ``--only bench`` on the same machine) and with the release run's
gatesim.

.. table:: Before and after the zero cases

   ================================  =====================  =====================
   Figure                            Before                 After
   ================================  =====================  =====================
   bench runs                        12, all pass           12, all pass
   strobe run, clk cycles            457,899                10,055,269
   strobe run on the RTL             1.3 s                  27.2 s
   RTL simulation of all runs        16.0 s                 36.5 s
   strobe run on a netlist           not measured           65.5 s to 87.1 s
   gatesim                           24 of 24 (376.5 s)     24 of 24 (332 s)
   line / branch coverage            99.619% / 99.054%      99.619% / 99.054%
   chip mutants, all / control       28 of 30 / 20 of 20    28 of 30 / 20 of 20
   ================================  =====================  =====================

The RTL simulation of all twelve runs, as ``signoff`` measures it, is now
36.5 s against its guide of 40 s for all runs together, and the strobe run
alone takes three quarters of it. The cost lies in the three waits for the
counter to come round, which no shorter sequence at the pins can avoid,
because every strobe taken restarts the count. The partition's checks were
not run again, since nothing of its own bench changed.

7. Converter clock register
===========================

Run U2 is ``signoff run signoff/pilot_scanner.toml --only
lock,design,bench,coverage,mutants -j 8`` at d9945b6, where ``adc_clk_q``
is no longer reset and falls 12 edges after its rise (runs/release_2_0.rst,
section 11). The changed expressions of ``clock_reset`` took one new
mutant into the control draw. The results are given below.

.. table:: Function checks with the converter clock register (run U2)

   ======================  ==================================================
   Check                   Result
   ======================  ==================================================
   bench                   16 of 16 items, runs 76 s in all beside two
                           flow runs
   coverage                lines 99.8%, branches 99.3% by the design's bench
   mutants, all            26 of 30 (86.7%), survivors 4, 5, 15 and 17 as in
                           release 2.0's draw
   mutants, control        19 of 20 (95.0%), survivor 93
   ======================  ==================================================

Survivor 93 holds the capture gate's enable terms at 1 (``capture_run |
adc_running | adc_clk_q`` in ``capture_clock_enable``), so ``clk_capture``
runs in every cycle. The divider and the converter clock register then
change nothing while capture is off, so no output differs. Its test is the
idle check's edge count at ``u_capture_gate``: the held-gate case that
ties the capture gate's enable high on the final netlist joins those of the
control and host gates in the bad cases of ``make signoff``. On run S1's
final netlist it fails the idle check on 24,001 edges at ``clk_capture``
in the idle window.
