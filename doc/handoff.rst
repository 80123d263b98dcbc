.. ===========================================================================
.. handoff.rst : production configuration and views of qpe
.. ===========================================================================

==========================
Cranbrook-QPE Hand-off
==========================

qpe is the first block of the NIC on the ASAP7 kit. Its technology set-up,
cell lists, layer RC and stage margins form the production configuration
that the blocks after it take up, and its GDS and views go to chip
integration. ``make handoff`` writes both under ``$(BUILD)/handoff/`` from
the routed block and the installed kit; the repository holds none of these
files. ``make handoff`` follows ``make signoff``, because the layer RC fit
record reads sign-off's extraction and the views carry it (Section 4); it
stops if the sign-off run has left no SPEF of a corner, or if sign-off's
report does not name the build's final DEF by its sha256. ``make
check-views`` then checks the views against the block.

``make handoff`` writes every file even when a record fails. It then
prints the layer RC fit record and ends in error if any layer lies
outside 5% of extraction. On run24 every layer lies within it, M7 at
+1.88%, and the fit record passes (Section 2.3); on run23 it passed with
M7 at +1.09%, and on run22 M7 lay outside it, at -5.01%, and ``make
handoff`` ended in error.


1. Contents
===========

The table below gives the folders that ``make handoff`` writes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - folder or file
     - contents
   * - ``config/tech/``
     - the technology set-up, generated from the kit by
       ``flow/tech_setup.tcl`` and checked by ``flow/check_tech.tcl``:
       run-time copies of the kit's LEF, Liberty, RC and track files,
       ``tech.tcl``, ``tech.mk``, the set-up's own cell lists and a
       manifest of each copy's kit source
   * - ``config/cells/``
     - the cell lists by use (Section 2.2)
   * - ``config/manifest.tsv``
     - each setting, its value and what it tightens
   * - ``config/layer_rc.tcl``, ``layer_rc_fit.tsv``
     - the fitted layer RC and its per-layer comparison with extraction
   * - ``config/margins.tcl``, ``stage_margins.tsv``
     - the stage margins and the stage-to-stage degradation of the block
   * - ``views/``
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner,
       and the SDC of modes func and shift (Section 4)
   * - ``stamps/``
     - the hash of each sign-off SPEF that the views were written with, so
       that a sign-off run that leaves the same extraction redoes no view


2. Production configuration
===========================

2.1 Technology set-up
---------------------

The set-up only tightens the kit. It is generated afresh at every build, so
a following block takes the scripts, not the generated files. The table
below gives each tightening and its reason.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - setting
     - value
     - reason
   * - signal layers
     - M2 to M7
     - M1 carries the cell rails; M8 and M9 are kept for the power grid
   * - clock layers
     - M4 to M7
     - the low-resistance layers, with M2 and M3 left to cell access
   * - power grid
     - straps on M8 and M9
     - the block's supply pins are its M9 straps, joined from above
   * - fractional-drive cells
     - barred, except the hold cells
     - their weak drive gives slow edges on routed wires; as hold buffers
       their delay is what is wanted
   * - clock tree cells
     - LVT buffers and inverters of x4 and up
     - a tree of strong LVT cells keeps insertion and skew low at SS
   * - synthesis
     - RVT and LVT whole drives
     - no scan flop, latch or SLVT cell enters before placement
   * - SLVT cells
     - setup repair after placement only
     - leakage; placement's repair stops at a share of 22% of instances
       and later repairs at 26%, below the limit of 28%
   * - hold cells
     - HB and BUFx2, RVT and LVT
     - an SLVT hold buffer gives the least delay per cell and leaks most

``make check-tech`` holds the set-up to these rules and fails on the
loosened set-up of ``tests/cases/tech_loosened``.

2.2 Cell lists
--------------

The lists are written from the kit's Liberty at every build. The table
below gives each list and its length for the installed kit.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - file
     - cells
     - use
   * - ``synthesis.txt``
     - 232
     - the cells synthesis may map to
   * - ``placement_repair.txt``
     - 390
     - the cells repair may use from placement on, SLVT included
   * - ``hold_repair.txt``
     - 10
     - hold buffers, freed during hold repair alone
   * - ``clock_tree.txt``
     - 33
     - tree buffers and inverters, and the ICG cells
   * - ``tap.txt``, ``tie.txt``, ``filler.txt``
     - 1, 4, 7
     - well taps, tie cells, fillers and decaps
   * - ``dont_use.txt``
     - 216
     - barred in every layout stage
   * - ``dont_use_synthesis.txt``
     - 374
     - barred in synthesis

2.3 Layer RC
------------

``config/layer_rc.tcl`` gives the resistance and capacitance per unit
length of M2 to M7, the resistance of V1 to V6 and the wire values of
signal and clock nets. Placement and global routing estimate parasitics
with it. It was fitted by ``scripts/layer_rc.py fit`` to an OpenRCX
extraction of trial t33, the first build of run18's floorplan (record of
run18, Section 3). The fit record compares each layer's wire capacitance
with sign-off's extraction of the block that is handed off; the limit is
5% per layer. The table below gives the record of run24, the layout of
this hand-off, as ``make handoff`` wrote it.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - layer
     - nets
     - extracted (fF)
     - estimated (fF)
     - error
   * - M2
     - 72,136
     - 21,926.0
     - 21,969.6
     - +0.20%
   * - M3
     - 73,201
     - 41,424.8
     - 41,908.0
     - +1.17%
   * - M4
     - 52,431
     - 41,437.4
     - 42,027.3
     - +1.42%
   * - M5
     - 23,340
     - 34,092.5
     - 34,704.5
     - +1.80%
   * - M6
     - 12,322
     - 26,116.9
     - 26,025.2
     - -0.35%
   * - M7
     - 7,236
     - 19,026.3
     - 19,384.7
     - +1.88%

On run24 every layer lies within the 5% limit, and the record written by
``make handoff`` passes. The estimate lies above extraction on every layer
but M6 (-0.35%); M7 lies furthest, at +1.88% (run23: +1.09%; run22:
-5.01%, outside the limit; run21: -4.15%, within it; run19: +5.42%, over
it), and M5 at +1.80%.
OpenRCX's M7 capacitance per um moved by 9.8%
between seven layouts of run18's floorplan, so one value per layer is not held
within 5% of each of them (record of run18, Section 3). A new block must
fit its own (Section 3).

2.4 Stage margins
-----------------

Each stage from placement on keeps a setup margin that covers the loss of
slack to the next stage. Setup repair aims at or a little above the
margin, since the legalisation and routing after repair cost a few ps, and
higher where the rule at the end of this section asks more. The margins
and aims stand in ``config/margins.tcl`` (placement's in
``flow/settings.tcl``); Specification Section 9.8 derives them. The table
below gives them, with the aims that the rule at the end of this section
set on run24 and the worst setup slack at SS that run24 measured at each
stage (``scripts/stage_margins.tcl``, run by ``make handoff``).

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 16 18 18

   * - stage
     - margin (ps)
     - aim (ps)
     - slack (ps)
     - loss to next (ps)
     - hold margin (ps)
   * - placement
     - 70
     - 70
     - +109.3
     - 57.2
     - -
   * - clock tree
     - 30
     - 44.3
     - +52.1
     - 17.8
     - 10
   * - global route
     - 30
     - 35
     - +34.3
     - -30.6
     - 10
   * - route, extracted
     - 0
     - 0
     - +64.9
     - 1.8
     - 10 (ECO)
   * - after the ECO
     - 0
     - 0
     - +63.1
     - -
     - -

The placement margin covers the clock tree's
loss on the crossing from cfg_clk to core_clk, whose hold repair costs
setup on the long context-access paths. The margin is set above the
largest loss measured on run18 (69.1 ps); run24 loses 57.2 ps (run23:
43.3 ps; run22: 60.8 ps).
Placement repairs to its margin twice, on the global placement and on the
legal places. No later stage may lose more than the margin of the stage
before it. After the clock tree and at global route, setup repair therefore
aims at, and hold repair keeps, the larger of the stage's own value and the
earlier stage's slack less the earlier margin plus 5 ps
(``margins(hold_setup_headroom)``); the stage's own value is its margin of
30 ps, and for setup repair at global route its aim of 35 ps. The ECO
after routing repairs hold, and its hold repair keeps every path's setup
slack above the larger of the global-route margin of 30 ps
(``eco(hold_setup_margin)``) and the global-route slack less that margin
plus 5 ps. Without the rule after the tree, hold repair there spent setup
down to the tree's own 30 ps margin (Specification Section 9.8). On run24
the tree keeps 44.3 ps (placement ended at +109.3 ps, margin 70 ps);
global route keeps its own 30 ps and its setup repair aims at its own
35 ps, since the tree ended at +52.1 ps (margin 30 ps); and the ECO keeps
30 ps (global route ended at +34.3 ps, margin 30 ps), as each stage's log
states. On run23 the tree kept 61.9 ps, global route 58.6 ps and the ECO
40.4 ps. The ECO's loss is held within the global-route margin, counted
from global route to the final stage: run24 gains 28.8 ps there (+63.1 ps
on the flow's extraction; sign-off reads
+81.1 ps;
run23 gained 7.5 ps). The ECO keeps 5% of every slew and capacitance limit.


3. Measured again on a new block
================================

The set-up and the cell lists follow the kit and are taken as they are. The
layer RC and the stage margins follow the block, its macros and its
utilization, and must be measured again on each new block, in the order
below.

1. Build the block with qpe's layer RC and margins, and run the whole
   sign-off (``make signoff``), whose parasitics step extracts the routed
   block with OpenRCX.
2. Fit the layer RC to that extraction with ``make layer-rc-fit``, which
   runs ``scripts/layer_rc.py fit`` and rewrites ``flow/layer_rc.tcl``.
3. Build the block again, run the sign-off, then ``make
   check-layer-capacitance``: each layer's wire capacitance must lie within
   5% of extraction.
4. Run ``make check-layer-slack-signoff`` (``scripts/rc_slack.tcl`` on
   the final database against sign-off's SPEF): on the 200 worst
   endpoints, global-route slack against extracted slack must agree
   within 30 ps. run17 had 18 endpoints outside, the largest by 48.7 ps,
   and run24 has 74, the largest by 55.9 ps, each with less slack on
   global route than on extraction (run23: 167, by 50.5 ps; run22: 27, by
   58.0 ps), so this check is open on qpe.
   Where it fails, ``make layer-rc-bound`` refits the layer RC and sets every layer 4.9% below
   extraction, the lowest that step 3 allows; paths that stay outside there
   are beyond the reach of the layer RC (run16: 3 of 200, record *requirement
   3 on run16* in ``runs/``), and ``make layer-rc-macros`` shows how much
   wire over the macros reads below its layer's value.
5. Run ``make check-stage-margins`` (``scripts/stage_margins.tcl``): each
   stage's slack must meet its margin and no loss may exceed it. Where a
   loss exceeds the margin, raise that stage's margin to the measured loss
   and build again.


4. Views
========

The table below gives each view and how it is written.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - how it is written
   * - ``qpe.gds``
     - the final GDS, with the kit's cells merged; the SRAM macros are
       empty cells of their LEF size
   * - ``qpe.lef``
     - the abstract of the routed block: outline, pins, M9 supply straps
       and the occupied layers blocked
   * - ``qpe_SS.lib``, ``qpe_TT.lib``, ``qpe_FF.lib``
     - one timing model a corner, each written in a session of its own
       with only that corner's libraries, from the functional SDC without
       its driving cells (``qpe_views_CORNER.sdc``) and that corner's SPEF
       below
   * - ``qpe.v``
     - the final netlist, with scan stitched
   * - ``qpe_SS.spef``, ``qpe_TT.spef``, ``qpe_FF.spef``
     - sign-off's OpenRCX extraction of the final block at that corner,
       copied from the sign-off run's ``parasitics/`` folder only after
       ``scripts/same_layout.py`` has found that the sha256 of the final
       DEF that sign-off's report records equals the build's DEF (the
       hand-off rule in ``flow/handoff.mk``); the target stops if the
       sign-off run has left no SPEF of the corner or judged another DEF.
       The kit's extraction rules hold one model, so the three are equal.
   * - ``qpe_func.sdc``, ``qpe_shift.sdc``
     - each mode's constraints written on the final block, with the port
       budgets resolved to a reference register of mean clock arrival, so
       that any timer reads them

With several corners in one session, a fast view takes the slow
clock-to-output and hides hold at the level above. A driving cell on the
clock port enters every arc of the model, so the views' SDC has none.

The views carry sign-off's extraction because the block is signed off on
it. The layout tool's own extraction, which the flow's stages read, gave
8.6% more net capacitance on run17 and 19.4 ps less setup slack at SS
(+40.4 ps against sign-off's +59.8 ps); on run24 it reads +63.1 ps against
sign-off's
+81.1 ps
(``make flow-timing``; run23: +72.9 ps against +86.8 ps, 13.9 ps less).
On run17, views written on it asked up to 13.0 ps less hold of the inputs
at FF.
The Cranbrook-QPE Integration Notes, Section 10, give every corner.


5. View check
=============

``make check-views`` runs ``scripts/check_views.tcl`` once for each
corner, one session at a time. It compares:

* each LEF pin with the routed DEF's pin of that name: direction, layer and
  every rectangle, to the nm (with SS);
* each input's setup and hold arc with the block's own timing at the
  corner, at ideal input slews, for each capturing clock;
* each output's late and early clock-to-output arc with the block's own
  timing at the SDC's load of 5 fF.

The model gives each output pin the port net's own wire as its
capacitance, and indexes the pin's tables by the driver's whole load. A
timer at the level above adds that capacitance to the load at the port,
so the check looks each output arc up at 5 fF plus the pin's capacitance.
Before the comparison, ``scripts/view_top_load.tcl`` instantiates each
corner's view in a top of its own, loads one output with 5 fF and
requires the timer's load on the arc to be 5 fF plus that pin's
capacitance within 0.01 fF. On run24 it reads 7.2170 fF for
plc_cmd_valid, whose pin carries 2.2170 fF, at every corner (run23:
7.5090 fF for desc_ready, pin 2.5090 fF).

An arc that only one side has fails, and so does an arc of any other kind
than these and the clock pins' own.

The block is timed in the layout tool (*Tools of the qpe flow*, Section 2)
on the final database with that corner's
libraries and the SPEF that its view carries, sign-off's extraction, so
that both sides are timed on the same parasitics. The model carries no
clock uncertainty, so the block is
timed with none. Its clock-to-output arcs carry no derate, since the level
above derates them as cell delays, so outputs are timed without the 5% OCV;
its setup and hold arcs keep it. The tolerance is 3 ps. The table below
gives the result on run24's hand-off with sign-off's extraction: ``make
handoff``, then ``make check-views``, in the fresh clone of commit 47e1fcb,
with the build and sign-off run of run24 (record of run24, Section 4).

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - corner
     - compared
     - failed
     - largest differences
   * - SS
     - 9,302
     - 4
     - every one of the 2,398 pins equal; s_axil_rdata[0] late -10.36 ps
       and early -8.57 ps; plc_cmd_data[0] late -3.47 ps and early
       -3.52 ps; of the other arcs, setup 0.28 ps, hold 0.59 ps, outputs
       scan_core_out[0] late -2.66 ps and early -2.63 ps
   * - TT
     - 4,506
     - 2
     - s_axil_rdata[0] late -6.64 ps and early -5.93 ps; of the other arcs,
       setup 0.15 ps, hold 0.42 ps, outputs plc_cmd_data[0] late -1.87 ps
       and early -2.59 ps
   * - FF
     - 4,506
     - 2
     - s_axil_rdata[0] late -4.18 ps and early -4.86 ps; of the other arcs,
       setup 0.10 ps, hold 0.31 ps, outputs plc_cmd_data[0] late -1.28 ps
       and early -1.77 ps

The check fails on run24, on the two output arcs of s_axil_rdata[0] at
every corner and on those of plc_cmd_data[0] at SS, and ``make
check-views`` ends in error. The view reads s_axil_rdata[0] late 10.36,
6.64 and 4.18 ps below the block's own timing at SS, TT and FF, and early
8.57, 5.93 and 4.86 ps below it, and plc_cmd_data[0] late 3.47 ps and
early 3.52 ps below it at SS, which is optimistic for setup and
pessimistic for hold at the level above. Every other arc lies within
2.66 ps. m_axi_araddr[63] reads 577.63 ps late at SS against the block's
577.17 ps. ``make view-load`` times each output with its driver's load
held at 5 fF: there s_axil_rdata[0] agrees with the view within 0.25 ps
late and 0.04 ps early at SS, and plc_cmd_data[0] within 0.59 ps late and
0.14 ps early, so their differences follow the load that the block's own
timing sees on each driver beyond 5 fF. The cause is not traced further.
On run23 the check failed on s_axil_rdata[0] alone (late 9.49, 6.17 and
4.17 ps below); on run22 it failed on db_ready (late 3.61, 4.43 and
4.23 ps above), s_axil_rdata[0] (late 7.29, 4.66 and 3.02 ps below) and
m_axi_arid[0] (at SS late 4.85 ps below); run21 failed on db_ready alone,
run19 lay within 0.7 ps at every corner, and run17 read db_ready 6 to 10 ps
above.

On run19's views, looked up at 5 fF alone, as the check did until commit
48bc1e3, every output arc read below the block, by up to 4.12 ps at SS,
and 43 arcs of plc_cmd_data failed there. On run19,
``scripts/view_output_load.tcl`` (``make view-load``) confirmed the
cause: with each driver's load held at 5 fF, the block agreed with those
lookups within 0.96 ps at SS. These figures are run19's. The check no
longer looks the views up at 5 fF alone, so ``make view-load`` sets
lookups at 5 fF plus the pin against the held load, and its differences
on run24 (up to 16.34 ps at SS, 10.53 ps at TT and 7.59 ps at FF, the
largest on s_axil_rdata[21], whose port net carries 4.53 fF) do not test
that cause (run23: up to 14.58 ps at SS).

The bad input moves one LEF pin by one M4 track
(``tests/cases/views_pin_moved.awk``) and puts one setup arc 20 ps late
(``tests/cases/views_arc_off.awk``), both on desc_valid. The check reports
both, and the target fails unless it does. The target also runs
``scripts/same_layout.py`` once on a sign-off report with a wrong hash of
the final DEF, and fails unless that check fails.

On the release run of 1.0 (a fresh clone of commit 6fae3ef), ``make
handoff`` took 89 s after ``make signoff`` and ended in error on the layer
RC fit record, with every file written; on that of 1.1 (commit 1a551c9)
it took 63 s and ended the same way, as it did on run19 (M7 +5.42%). On
the fresh clone of run21 (commit 27fab6d) it took 80 s after sign-off,
wrote every file and passed (M7 -4.15%). On run22, in a fresh clone of
commit 761b63a with the build and sign-off run of run22's fresh clone,
``make handoff`` took 93 s after sign-off, wrote every file and ended in
error on the layer RC fit record: M7 lay at -5.01% of extraction. On
run23, in the fresh clone of commit 64fb520 with the build and sign-off
run of its ``make signoff``, ``make handoff`` took 91 s after sign-off,
wrote every file and passed, with every layer within 1.6% of extraction.
On run24, in the fresh clone of commit 47e1fcb with the build and sign-off
run of its ``make signoff``, ``make handoff`` took 91 s after sign-off,
wrote every file and passed: every layer lies within 1.9% of extraction.
On run23, a run of commit 64fb520 in another build folder
(``BUILD=build/qpe23``), whose final DEF equals run23's byte for byte,
ended in error on the
hand-off rule, since the sign-off report names the final DEF by its path,
``build/qpe/final/qpe.def``, and ``scripts/same_layout.py`` looks the DEF
up by that path before it compares the sha256.
