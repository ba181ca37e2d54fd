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
