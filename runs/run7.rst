.. ===========================================================================
.. run7.rst : record of run7, the second whole sign-off
.. ===========================================================================

===========================================
Record: run7, the fixes and the sign-off
===========================================

1. What was run
===============

run7 took the RTL of commit 4a4f9b2 through the flow of commit 80bbd30,
which carries the fixes that run3's sign-off called for (``run3.rst``):
port buffers, scan_en slew repair, the shift-mode exception, the structure
entries, and placement with the fitted layer RC, deeper pass-through stage
boxes and a placement density of 0.58. Short excerpts of its reports stand
in ``runs/run7/``.

The table below gives the stage figures of run7 (core_clk, SS; hold at FF).

===============  ==========  ==========  ============  ===========
stage            setup (ps)  hold (ps)   instances     SLVT share
===============  ==========  ==========  ============  ===========
placement        +56.4       -           109,342       3.2%
clock tree       -61.8       +10.9       114,536       3.6%
global route     +37.2       +10.0       -             -
route, OpenRCX   +42.0       +8.7        117,730       3.4%
===============  ==========  ==========  ============  ===========

Global routing left 67 tracks over the capacity reduced by 10% (699 in
run1 and run2 at 25%), none short of real tracks, and detailed routing
ended with no marker. The project's checks on run7 gave: layer
capacitance within +0.32% to +1.46% of extraction (pass); global-route
slack against extracted slack outside 30 ps on 154 of 200 paths (fail);
stage margins failed at the clock tree, where hold repair inserted 3,294
buffers and left setup at -61.8 ps; core_clk skew 67 ps at SS with a mean
insertion delay of 354 ps.

2. The sign-off runs
====================

The first whole sign-off of run7 was ended by the kernel's out-of-memory
killer after 23 minutes (28 GB resident), while the unit proofs, an
equivalence run and a routing run shared the machine. It had passed lock,
size, placement, design, structure, grid, coverage and crossings. The
second ran alone; its result is in section 3.

3. Result
=========

The second run was still running when this record was written; the lines
below are the checks it had reported.

.. code-block:: text

   PASS  lock, size, placement, design, bench (17 of 17), structure (7 of 7),
         grid, coverage, crossings, equiv (6 of 6), parasitics, corners,
         lvs (7 of 7), rtl (6 of 6), mutants (2 of 2)
   PASS  slack        36 of 36 items passed, 1008 s
   FAIL  electrical   11 of 13 items passed, 996 s
     fail slew/func/SS: 18 pins over; worst rebuffer749/A 0.3583 ns
          (at most 0.32)
   FAIL  gatesim      0 of 24 items passed, 2021 s
     fail synth/test=passthru: fails from seed1, seed2, ones: ...
          ERROR scoreboard cycle 0: CQE 0 at 432e6c67d05a9dbf not expected
   FAIL  drc          3 of 4 items passed, 2546 s
     fail rule/M7.W.2: 3519 of 'Max. horizontal width of M7 : 640nm'

Diagnosis and next work:

* slew: 18 input pins of repair buffers on long nets. The ECO stage
  repairs setup and hold only; a slew repair on the routed database is to
  be added to it.
* gatesim: the bench's host model drove its CQE output from an
  uninitialised register before the first reset, so the scoreboard saw a
  CQE at cycle 0 in every run from a random start. The host model now holds
  that output until the first reset has acted. This is not yet rerun on
  the netlists.
* drc: the via stacks from the M2 rails to the 1.2 um M9 straps leave M7
  landing pads as wide as the strap, over the kit's 0.64 um horizontal
  width limit. The stacks need via arrays no wider than that.

4. What did not run
===================

The M8 straps were missing from run7's grid (the floorplan check found it
after the run); commit 5dc5aee puts them back between the rails, and run8
routed that grid with no marker. run8 was not taken to GDS or signed off.
