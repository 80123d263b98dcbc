.. ===========================================================================
.. run11.rst : record of runs 9 to 11 and the whole sign-off of run11
.. ===========================================================================

==================================================
Record: runs 9 to 11, the fixes and the sign-off
==================================================

1. What was run
===============

Runs 9 to 11 took the RTL of commit 4a4f9b2 (frozen) and the synthesized
netlist of run8 (92,126 cells) to GDS with the fixes that run7's sign-off
called for (``run7.rst``). Each run started from the first stage whose
scripts had changed. Short excerpts of run11's reports stand in
``runs/run11/``.

The table below gives what each run changed and what it measured.

=====  ==========================================  ==============================================
run    change                                      result
=====  ==========================================  ==============================================
run9   grid via stacks of four cut columns;        0 router markers; sign-off (slack, electrical
       extraction in the layout tool; slew         only): slack 36 of 36, 7 pins over the slew
       repair in the route stage and the ECO       limit behind scan_mode
run10  slew and load repair with scan_en and       sign-off (electrical, gatesim only): both pass;
       scan_mode free (from the route stage)       whole sign-off stopped at 60 minutes, see
                                                   section 3
run11  west pins between the pass-through boxes;   overflow 7 tracks (run10: 67); setup +54.8 ps
       pass-through port buffers in their boxes;   extracted; stage margins met; whole sign-off
       layer RC fitted to sign-off's extraction;   in section 4
       the kit's cut resistance in extraction
=====  ==========================================  ==============================================

2. run11 by stage
=================

The table below gives run11's stage figures from the project's scripts
(core_clk and every clock at SS for setup, FF for hold; global-route and
placement slack on estimated wires, routing on the layout tool's
extraction).

==================  ==========  ==========  ============  ===========
stage               setup (ps)  hold (ps)   instances     SLVT share
==================  ==========  ==========  ============  ===========
placement           +62.4       -5.8        108,942       4.4%
clock tree          +38.0       +10.0       114,316       3.1%
global route        +31.4       +10.2       -             -
route, extracted    +54.8       +1.2        117,058       3.6%
after the ECO       +69.4       +5.2        117,819       3.6%
==================  ==========  ==========  ============  ===========

The last row's slacks are sign-off's (section 4). Its instances and SLVT
share leave out the filler cells, as the other rows have none: 4,201 SLVT
cells of 117,819, or 110,429 cells without the taps.

The ECO found no slew or load violation with the test ports free, and
repaired the hold of 1.2 ps at FF to its 5 ps margin: 801 cells new,
resized or moved, 1,593 nets rerouted, no router marker
(``runs/run11/eco.txt``). The final instance count in ``vt_share.tsv``
(263,250) includes the filler cells; without them the block has 117,819
cells and a utilization of 60.42% (``utilization.tsv``).

The project's own checks on run11 gave:

* Stage margins (``stage_margins.tsv``): every stage meets its margin.
  run7 failed at the clock tree (-61.8 ps against 30 ps); the clock tree
  now ends at +38.0 ps.
* Layer RC: ``flow/layer_rc.tcl`` is fitted to sign-off's extraction of
  run10. Against sign-off's extraction of run9, a layout that it was not
  fitted to, each layer's wire capacitance lies within +0.15% to +0.41%.
* Global-route slack against extracted slack (``rc_slack.tsv``): 27 of
  the 200 worst endpoints differ by more than 30 ps (run7: 154), the
  largest by 52.6 ps, at SRAM address pins where extraction reads better.
  The check fails and stays in the pending list.
* Global-route overflow (``overflow.tsv``): 7 tracks in 7 places against
  the capacity reduced by 10%, each with free real tracks. Four lie over
  the lower part of the WQE low-half macro and two over the SQ context
  macro, all horizontal: the macros block M1 to M4, so only M6 crosses
  them. One is vertical, 9 um above the CQ context macro. run10 had 67,
  most at the north pass-through box. The route stage still needs
  ROUTE_ALLOW_OVERFLOW=1; detailed routing ends with no marker.
* Clocks (``clocks_SS.tsv``, ``clocks_FF.tsv``): core_clk skew 56.6 ps at
  SS and 46.1 ps at FF, mean insertion 304.6 ps at SS; cfg_clk 3.6 ps and
  pt_clk 19.6 ps of skew at SS.
* core_clk and cfg_clk paths with the 30 ps pin offset
  (``cross_clock_SS.txt``, ``cross_clock_FF.txt``): worst setup +79.4 ps
  (cfg_clk to core_clk, SS), worst hold +43.1 ps (cfg_clk to core_clk, FF);
  core_clk to cfg_clk +189.6 ps setup at SS and +98.1 ps hold at FF.

3. run10's whole sign-off
=========================

The whole sign-off of run10 ran while an experiment of the next floorplan
shared the machine, and the kernel's out-of-memory killer ended the rtl
check's Yosys: that check ended in ERROR, not in a verdict. The run was
stopped after 60 minutes, while only the single-threaded constraint audit
of the sdc, constrained and exceptions checks was left, so that run11's
whole sign-off could start alone. Every other check that had reported
passed: lock, size, design, placement, bench, structure, grid, coverage,
crossings, equiv, lvs, electrical, parasitics, slack (36 of 36), corners,
macros, power, routing, gatesim (24 of 24), drc (3 of 3), mutants and ir.

4. run11's whole sign-off
=========================

The whole sign-off of run11 ran alone on the machine with ten cores
(``signoff run signoff/qpe.toml -D build=build/run11 --record -j 10``,
signoff 1.6d) and took 121 minutes. ``runs/run11/signoff.txt`` holds its
verdict lines, and ``runs/signoff.csv`` its figures. The lines below are
from its report.

.. code-block:: text

   SIGNOFF FAIL qpe (not signed off): 24 passed; failed: clocks, sdc,
     constrained, exceptions; not applicable: frozen, antenna, rebuilt,
     levels, faults, record
   PASS  lock, size, placement, structure, bench (17 of 17), grid, design,
         coverage, crossings, parasitics, electrical (13 of 13),
         slack (36 of 36), corners (11 of 11), equiv (6 of 6),
         gatesim (24 of 24), rtl (6 of 6), drc (3 of 3), mutants (2 of 2),
         lvs (7 of 7), macros (19 of 19), power (5 of 5), ir (2 of 2),
         routing (6 of 6), goals (3 of 3)
   ERROR sdc, exceptions, constrained, clocks: 0 of 1 items passed, 5334 s
     error run: openroad had not finished after 60 minutes (patience = 3
     triples every time-out)

The four errors come from one tool run: the constraint audit, which times
each of the 2,396 port bits of the block at SS in each mode, one at a
time. It had reached about half of the ports in func mode when the
60-minute time-out ended it. No item of those checks was judged, so they
count as failed. The configuration now sets patience = 3, and the four
checks are in the pending list until a run with it has judged them.

The table below gives the sign-off's figures of run11.

=============================  ===============================
figure                         run11
=============================  ===============================
worst setup slack, func, SS    +69.4 ps (core_clk)
worst hold slack, func, FF     +5.2 ps (pt_clk)
worst setup slack, func, TT    +280.0 ps
power at SS                    66.1 mW, 42.5 mW of it macros
static IR drop                 2.67% (16.8 mV), limit 3%
cells after synthesis          92,116
placed cells                   110,429
utilization                    60.42%
wire length                    1.125 m
=============================  ===============================

The power and IR figures are estimates: the macros' power is only what
their Liberty and the limits' macro figures state, and the activity comes
from a simulation without cell delays. The drc deck ran on 105 of the
die's 525 windows, as the sign-off draws them.

5. The constraint audit, run again
==================================

sdc, exceptions, constrained and clocks were run again on run11 alone
(``signoff run ... --only sdc,exceptions,constrained,clocks``, patience 6;
``runs/run11/audit.txt``). Their shared audit took 12,071 s (3 h 21 min).
Every item of the four checks passes: sdc 22, exceptions 3, constrained
19 and clocks 22. Each check still failed one item, the pending list's row
for it, since a row under which nothing fails must be removed; the rows
are gone. runs 13 to 15 have the same constraints; on them the audit was
not run to its end (``runs/run15.rst``).
