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
record reads sign-off's extraction. ``make check-views`` then checks the
views against the block.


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
with it. It was fitted by ``make layer-rc-fit`` to sign-off's extraction of
run10. The fit record compares each layer's wire capacitance with
sign-off's extraction of the block that is handed off; the limit is 5% per
layer. The table below gives the record of run11, a layout that the values
were not fitted to.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - layer
     - nets
     - extracted (fF)
     - estimated (fF)
     - error
   * - M2
     - 70,576
     - 20,608.6
     - 20,569.5
     - -0.19%
   * - M3
     - 71,790
     - 39,971.4
     - 39,814.0
     - -0.39%
   * - M4
     - 49,105
     - 43,460.3
     - 43,275.1
     - -0.43%
   * - M5
     - 19,245
     - 34,428.0
     - 34,226.5
     - -0.59%
   * - M6
     - 9,501
     - 19,854.2
     - 19,842.7
     - -0.06%
   * - M7
     - 5,135
     - 21,521.6
     - 20,608.5
     - -4.24%

Every layer passes. M7 lies within 0.8 points of the limit, and is the
first layer to watch on the next block.

2.4 Stage margins
-----------------

Each stage from placement on repairs setup to a margin that covers the
loss of slack to the next stage. The margins stand in ``config/margins.tcl``
(placement's in ``flow/settings.tcl``). The table below gives them with the
worst setup slack at SS that run11 measured at each stage.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 22 20

   * - stage
     - margin (ps)
     - slack (ps)
     - loss to next (ps)
     - hold margin (ps)
   * - placement
     - 30
     - +62.4
     - 24.4
     - -
   * - clock tree
     - 30
     - +38.0
     - 6.6
     - 10
   * - global route
     - 30
     - +31.4
     - -23.4
     - 10
   * - route, extracted
     - 0
     - +54.8
     - -
     - 5 (ECO)

A negative loss is a gain: detailed routing with extraction reads better
than global routing's estimate. The ECO keeps 5% of every slew and
capacitance limit.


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
4. Run ``make check-layer-slack`` (``scripts/rc_slack.tcl``): on the 200
   worst endpoints, global-route slack against extracted slack must agree
   within 30 ps. run11 had 27 endpoints outside, the largest by 52.6 ps, at
   SRAM address pins, so this check is open on qpe.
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
       its driving cells (``qpe_views_CORNER.sdc``) and the final SPEF
   * - ``qpe.v``
     - the final netlist, with scan stitched
   * - ``qpe_SS.spef``, ``qpe_TT.spef``, ``qpe_FF.spef``
     - the flow's extraction of the final block. The kit's extraction
       rules hold one model, so one extraction serves every corner; the
       target stops if the rules hold more than one.
   * - ``qpe_func.sdc``, ``qpe_shift.sdc``
     - each mode's constraints written on the final block, with the port
       budgets resolved to a reference register of mean clock arrival, so
       that any timer reads them

With several corners in one session, a fast view takes the slow
clock-to-output and hides hold at the level above. A driving cell on the
clock port enters every arc of the model, so the views' SDC has none.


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

An arc that only one side has fails, and so does an arc of any other kind
than these and the clock pins' own.

The block is timed in laypnr on the final database with that corner's
libraries and SPEF. The model carries no clock uncertainty, so the block is
timed with none. Its clock-to-output arcs carry no derate, since the level
above derates them as cell delays, so outputs are timed without the 5% OCV;
its setup and hold arcs keep it. The tolerance is 3 ps. The table below
gives the result on run11.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - corner
     - compared
     - failed
     - largest differences
   * - SS
     - 9,298
     - 1
     - every one of the 2,398 pins equal; setup 0.34 ps, hold 0.80 ps,
       clock-to-output 2.69 ps; db_ready late +9.91 ps
   * - TT
     - 4,502
     - 1
     - setup 0.17 ps, hold 0.58 ps, clock-to-output 1.80 ps; db_ready late
       +7.92 ps
   * - FF
     - 4,502
     - 1
     - setup 0.09 ps, hold 0.39 ps, clock-to-output 1.26 ps; db_ready late
       +7.00 ps

The clock-to-output differences come from the model's load tables, which a
timer interpolates at 5 fF. db_ready's late arc lies 7 to 10 ps above the
block's own timing at every corner, while its early arc agrees. The model
marks the pin ``behind_joint_inputs``, and the arc is pessimistic for setup
at the chip. The check fails on it, and it stays open.

The bad input moves one LEF pin by one M4 track
(``tests/cases/views_pin_moved.awk``) and puts one setup arc 20 ps late
(``tests/cases/views_arc_off.awk``), both on desc_valid. The check reports
both, and the target fails unless it does.

On run11, ``make handoff`` took 187 s from an empty hand-off folder, 83 s
of it for the three Liberty corners side by side, and ``make check-views``
took 58 to 67 s.
