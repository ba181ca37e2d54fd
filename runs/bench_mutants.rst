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
tests; the others cannot be shown at any pin, for the reasons below.

1. Results
==========

The table below gives the figures before and after the new tests.

.. table:: Bench and mutants

   ===========================  =============  =============
   Figure                       Before         After
   ===========================  =============  =============
   bench runs                   10, all pass   11, all pass
   chip mutants, all modules    26 of 30       27 of 30
   chip mutants, control        18 of 20       20 of 20
   partition mutants            passed bars    passed bars
   line / branch coverage       99.6% / 99.0%  99.6% / 99.0%
   bench_pass_cycles            1214           1214
   ===========================  =============  =============

2. New tests
============

Survivor 11 inverted bit 3 of the RX FIFO's Gray read pointer. It lets
bytes in over a full FIFO only at some read-pointer values, so
``resets_host`` now fills the FIFO after a host reset with bursts of STATUS
packets whose length moves the pointer. The mutant then fails with a reply
mismatch. Survivors 95 (the phase field of sorter entry 15) and 100 (buffer
release in search control) are caught by the new run ``snapshots``: a full
list whose windows used snapshots of two phases after a strobe at a nonzero
count, and a second search whose last pass still holds its buffer when that
buffer's slot begins (STATUS flags 0x06 expected, 0x0e under the mutant).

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
   chip    13: adc clock mux test input stuck at 0          test mode only; the bench runs the functional
                                                            mode that the specification defines
   chip    14: energy store test-mode disable stuck at 1    test mode only, as above
   filter  10: shadow_q never reset                         the PN generator shifts all 96 chips in before
                                                            every pass, which cannot start earlier
   filter  31: slice 4 sample_line never reset              stale samples reach only correlations outside
                                                            a pass, which are never valid
   ======  ===============================================  ==============================================

The test-mode survivors are to be met by the scan shift simulation, which
comes with the scan insertion.
