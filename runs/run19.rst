.. ===========================================================================
.. run19.rst : record of run19, the fifth attempt at requirement 3 and the
..             release run tried for 1.2: IR drop, the cfg_clk crossing and the
..             AXI4 read data over the WQE pair
.. ===========================================================================

===========================================================================
Record: run19, pass-through repeaters, cfg_clk's tree and the read data
===========================================================================

run18 (commit 5f87040) failed sign-off on static IR drop, and its AXI4
read data still crossed u_wqe_hi. run19 removes both causes, and a third
that the trials found: the cfg_clk to core_clk paths, which set the
block's worst setup slack after routing. The RTL is unchanged (commit
8f1c57e); the layer RC is still the round-2 fit to trial t33.

1. The changes
==============

1.1 Static IR drop: the pass-through repeaters
----------------------------------------------

On run18's final database, 474 repeaters named rebuffer stand in x 0 to
40 um, y 175 to 180 um, in the lowest rows of the north pass-through box,
and 419 of them in the four rows from y 177.66 to 178.47 um. VDD dropped
24.4 mV (3.87%) at y 178.47 um, and 14.7 to 17.1 mV in those rows from
x 10 to 40 um, against at most 3.2 mV in the 10 um bands above and below
(x 0 to 40 um). The rails and their
via stacks at x 10.26, 21.06 and 31.86 um are whole; the rows carry too
much current.

The repeaters sit on the 576 wires from stage 1 to stage 2. Repair gives
each buffer that it adds the group of its driver, so these repeaters
belong to stage 1's box, and legalization keeps them inside it, at the
edge nearest their loads. The flow now takes out of the pass-through
boxes every cell of a box that drives a cell outside it, after each
setup repair of the placement stage, and puts it at the centre of its
driver and loads, three rounds so that a chain spreads along its wire
(``release_band_repeaters`` in ``flow/place.tcl``; Specification,
Section 9.2). On trial t44, 562 cells left the boxes, and sign-off's ir
check read VDD 2.13% (13.4 mV).

Two other remedies were tried first. Trial t41 joined to a box the cells
that repair had placed inside it but left out of its group (80 cells):
VDD still read 3.14% (19.8 mV at rebuffer6779, 2.754, 177.93 um), since
the repeaters in question were already members. Trial t43 added a VDD
strap on M9 at the core's west edge, where the first VDD strap stands
8.1 um inside the core behind the first VSS strap. The layout tool's grid
generator drew no such strap, neither as a second strap set of the core
grid limited to VDD and one strap, nor as a grid of its own, and gave no
message; the change was dropped.

1.2 cfg_clk's tree delayed to core_clk's
----------------------------------------

With the repeaters out of the box, trial t44 missed the stage margins:
the flow's setup slack after routing was -0.0 ps. All 79 core_clk
endpoints under +50.5 ps after routing were u_cfg_axil's registers fed
from cfg_clk, from -0.05 to +50.18 ps; the first other endpoint was
clockgate$_282's enable at +50.51 ps. cfg_clk is core_clk divided outside
the block and reaches its pin with core_clk, but its tree of 160 sinks
was 230 to 270 ps shorter than core_clk's (119 ps against 386 ps at SS
on t44). Every path from cfg_clk to core_clk therefore needed that much
hold padding: run18 had 336 hold buffers on u_cfg_axil's core_clk
endpoints after the tree (excerpt ``run18/hold_buffers.tsv``), and the
worst paths carried two HB3xp67 cells of 101 ps each.

The tree builder can delay one tree for another to spare hold cells, but
it reported that it would not for cfg_clk, since hold is not checked on a
path from outside the tree to u_cfg_axil's core_running register. The
flow now adds a chain of BUFx4 LVT buffers between the cfg_clk port and
the root of its tree after the tree is built, one at a time, until
cfg_clk's mean arrival at its registers reaches core_clk's at SS within
half a buffer (``flow/cts.tcl``; Specification, Section 9.6). The stage
fails when 24 buffers do not reach it; ``make back-end-bad-inputs``
limits the chain to one buffer and sees the stage fail with 257.0 ps
missing. On trial t45 the chain took 11 buffers (mean arrival 420.9 ps
against 422.8 ps), and the flow's setup slack after routing went from
-0.0 to +60.4 ps.

1.3 The AXI4 read data off the WQE pair
---------------------------------------

``scripts/read_crossing.tcl`` (``make read-crossing``) measures the drawn
wire more than 1 um inside u_wqe_lo or u_wqe_hi on two sets of nets: the
nets that lie both ahead of the m_axi_rdata ports and behind the pair's
wd_in pins, through up to seven cells each way ("to the pair"), and the
nets up to two cells ahead of the ports, the port buffers' wires to the
read registers ("from the pins"). It counts more nets than the script of
the record of run18, Section 2.3, which is not in the repository, so its
figures for run18 differ from that record's. A placed database, which
has no wires, makes it fail.

Two changes of the floorplan and placement keep the read data off the
pair:

* Global placement keeps the strip between u_wqe_hi and the east edge
  empty (a full placement blockage, removed after global placement).
  The read registers then go to the WQE channel: 190 of the 194
  r_main_data registers on t45, against 135 in the strip on run18.
* With the registers in the channel, a route from a read pin below the
  pair to a register is no longer over u_wqe_hi than under it and up the
  channel, and the router took the first: on t45, 166 of the port
  buffers' wires crossed u_wqe_hi, 2,334 um on M6 and 434 um on M7. M6,
  the only horizontal layer over a macro, is now closed to signal wires
  over u_wqe_hi (an obstruction in ``flow/floorplan.tcl``), and u_wqe_hi
  stands 12 um from the east edge, the pin-edge keep-off, in place of
  16 um, so that the WQE channel is 21.9 um wide (Specification,
  Section 9.3).

The table below gives the wire over the pair on run18's final database
and on trials t45 and t52, from ``make read-crossing``.

=====  =========  ================================  ================================
layout set         nets, nets with over 2 um over    wire over the pair, M5 / M6 / M7
                   the pair                          (um)
=====  =========  ================================  ================================
run18  to pair    1,939, 165                        258 / 2,378 / 53
run18  from pins  811, 26                           50 / 340 / 52
t45    to pair    2,172, 186                        216 / 2,594 / 400
t45    from pins  799, 166                          193 / 2,334 / 434
t52    to pair    2,075, 13                         11 / 187 / 0
t52    from pins  806, 0                            0 / 0 / 0
=====  =========  ================================  ================================

On t52 no wire from the read pins crosses the pair. The 13 nets of the
first set that still cross are outputs of read registers (r_main_data[0]
to [3] among them) that also feed logic west of the pair; their branch
to the pair's pins stays in the channel, and the branch west crosses
u_wqe_lo on M6.

2. Trials
=========

Each trial ran in a working tree of its own, from run18's synthesized
netlist, through the flow to the final database; a trial that overflowed
global route stopped there, as the flow does. t41 ran at 7 threads and
its repeat t42 at 10, with the same stage slacks and instance counts. The table below gives
them in order. Slack is the flow's worst setup slack of core_clk at SS:
place gives the slack after placement and the loss to the clock tree,
route the slack after routing on the layout tool's extraction.

=====  ==============================================  ================  =============  ==========  ===========
trial  change                                          global route      place (ps)     route (ps)  VDD drop
                                                       overflow
=====  ==============================================  ================  =============  ==========  ===========
t40    run18's flow, cells that repair places in a     3 tracks, x 191   -              -           -
       box join it                                     to 194 um, y 47
                                                       to 66 um
t41    t40, the strip beside u_wqe_hi kept empty       none              106.5 / 63.2   19.4        3.14%
t43    t41, a VDD strap at the west edge               (no strap drawn)  -              -           -
t44    the strip kept empty, repeaters out of the      none              106.3 / 73.0   -0.0        2.13%
       boxes (no joining)
t45    t44, cfg_clk delay chain: commit cc2fdb3        none              106.3 / 63.2   60.4        2.12%
t46    t45, M5 to M7 closed over u_wqe_hi from 1 um    5 tracks, channel -              -           -
       inside its channel edge                         mouth
t47    t46 with M6 alone                               1 track, at       -              -           -
                                                       u_wqe_hi's corner
t48    t47 over the whole macro                        6 tracks, at      -              -           -
                                                       u_wqe_hi's corner
t49    t47, channel 4 um wider                         none              89.1 / 48.5    57.6        -
t50    t47, channel 3.9 um wider                       1 track, x 107    -              -           -
                                                       um, y 106 um
t51    t47, u_wqe_hi at 12 um from the east edge       none              133.0 / 93.4   43.6        -
t52    t51 over the whole macro: commit 8287512        none              93.6 / 48.9    62.5        1.88%
=====  ==============================================  ================  =============  ==========  ===========

What each step showed:

* t44 and t45 missed or met the stage margins on one path family: the
  cfg_clk to core_clk paths (Section 1.2). The margins of t44 failed at
  placement (loss 73.0 ps against 70) and at global route (loss 31.2 ps
  against 30).
* t49 met every margin, but its u_wqe_hi stood 11.954 um from the east
  edge after the macro's x was rounded up to the 0.054 um grid, under the
  12 um keep-off of the specification. t51 and t52 round it down.
* t51 lost 93.4 ps from placement to the clock tree, more than the 70 ps
  margin: its placement ended at +133.0 ps, well above the repair's aim,
  and the tree stage ended at +39.6 ps on u_sq_order's sq_cqe paths.
* The overflow of t50 lies in the middle of the core, in the column of
  the VDD strap at x 106.86 to 108.06 um, whose via stacks leave 3
  vertical tracks a gcell edge. Trial t38 of run18's record overflowed at
  the same column. Such single-track overflows at strap columns come and
  go with small changes; the flow stops on every one.

VDD drop is sign-off's ir check alone (``signoff run ... --only ir``).
t52 is run19: the working tree of commit 8287512 rebuilt it with the same
stage figures before the release run.

3. Requirement 3 on run19
=========================

The layer RC of run19 is the round-2 fit to trial t33, as on run18. The
two rounds that the requirement allows were run on run18's floorplan
(record of run18, Section 3.2), and no third round was run on run19's.
Both rules were judged on sign-off's OpenRCX SPEF of the fresh-clone run
(Section 4), by ``make signoff``'s own layer RC checks.

The table below gives both rules on run19 against run18 and run17. The
capacitance columns give the layer furthest from extraction and the
others; the slack columns give the paths of the 200 worst whose
global-route slack lies more than 30 ps from the extracted slack, and
the largest difference.

======  ============  ================  ==============  ============
layout  worst layer   other layers      paths outside   largest
                                        30 ps of 200    difference
======  ============  ================  ==============  ============
run19   M7 +5.42%     M5 +3.96%, the    72              -55.4 ps
                      rest within 2.6%
run18   M7 +5.81%     within 0.91%      50              -74.2 ps
run17   M7 +5.40%     within 1.0%       18              -48.7 ps
======  ============  ================  ==============  ============

Neither rule holds on run19 (excerpts ``run19/layer_rc.tsv`` and
``run19/rc_slack_final.tsv``). All 200 differences are negative: the
global-route estimate is slower than OpenRCX on every path. The 72 paths
outside end at u_sq_order's sq_cqe registers (11), u_wqe_hi's address
pins (8), the WQE pool's walk entry (7), u_rx_match's m_next (7) and
spool registers (5 and one s1_pool, the largest at -55.4 ps), the pool's
oldest-write value (6), the clock-gate enables (6), u_cq_ctx's and
u_wrid's address pins (3 and 4), and a few others. These are the path
families of the diagnosis (record of run18, Section 1), and one more,
u_rx_match's match pool, which the new placement of the read registers
moved.

The floorplan change removed the crossing of the read data (Section 1.3),
but not the cause of the slack rule's miss: the long paths run between
cells of the WQE pool's and the reorder slots' flop arrays, which spread
over the core, and OpenRCX prices their long upper-layer nets below the
layer values (record of run18, Sections 1.6 and 3.2). M7's figure moved
from +5.81% on run18 to +5.42%, against run17's +5.40%. A third fit is
not allowed by the requirement and was not run.

4. Fresh-clone run of commit a7afe8c
====================================

``make signoff``, then ``make handoff``, ran on a fresh clone of commit
a7afe8c with an empty build folder, alone on a machine of 15 cores
(sign-off with five jobs). ``make signoff`` took 5,778 s with the build
and ended in error on the two layer RC checks of requirement 3; ``make
handoff`` took 76 s and ended in error on the layer RC fit record. ``make
check-views``, ``make read-crossing`` and ``make hold-buffers`` ran after
them in the same clone. Sign-off's record check found all 37 figures
within 2% of the partial sign-off of commit 8287512's working tree
(``runs/signoff.csv``); setup, hold and power are the same to the last
digit.

4.1 Sign-off
------------

Sign-off 1.6d ended in SIGNOFF PASS: 28 checks passed, and lock, frozen,
antenna, rebuilt, levels and faults were not applicable (excerpt
``run19/signoff.txt``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4648 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS qpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Static IR drop is 1.88% (11.8 mV) on VDD, at clkbuf_leaf_2_pt_clk
(3.267, 29.43) um at the west edge, and 1.47% (9.24 mV) on VSS, at
u_ort's macro. run18 read 3.87% on VDD at the west edge by the north
pass-through box, where 419 repeaters stood in four rows (Section 1.1). The
table below gives the other figures against run18 and run17's
fresh-clone runs.

=====================================  ================  ================  ================
figure                                 run19             run18             run17
=====================================  ================  ================  ================
setup at SS, sign-off                  +71.8 ps          +63.4 ps          +59.8 ps
hold at FF, sign-off                   +10.0 ps          +10.8 ps          +11.1 ps
power at SS                            64.5 mW           64.9 mW           65.7 mW
static IR drop, VDD and VSS            1.88%, 1.47%      3.87%, 2.24%      2.22%, 1.47%
flow's setup at SS (its extraction)    +61.8 ps          +43.1 ps          +40.4 ps
flow's hold at FF                      +9.8 ps           +12.1 ps          +11.1 ps
core_clk skew at SS                    52.8 ps           67.6 ps           54.6 ps
cfg_clk mean insertion at SS           320.8 ps          122.4 ps          -
core_clk mean insertion at SS          314.1 ps          316.3 ps          -
utilization after routing              60.44%            60.54%            60.66%
placed instances (logic and taps)      114,357           114,357           113,761
=====================================  ================  ================  ================

Sign-off's worst hold is 9.96 ps at FF. The flow reads it 0.2 ps lower
(excerpt ``run19/flow_timing.tsv``). The cfg_clk to core_clk paths now
have 212.8 ps of setup and 130.1 ps of hold at SS, and 689.6 ps and
39.9 ps at FF (excerpts ``run19/cross_clock_SS.txt`` and
``run19/cross_clock_FF.txt``).

4.2 The project's scripts
-------------------------

The stage margins are met at every stage (excerpt
``run19/stage_margins.tsv``):

.. code-block:: text

   stage   slack_ps  margin_ps  loss_to_next_ps  result
   place   93.6      70.0       48.9             pass
   cts     44.8      30.0       -18.9            pass
   groute  63.7      30.0       1.2              pass
   route   62.5      0.0        -                pass
   final   61.8      0.0        -                pass
   groute_to_final  -  30.0     1.9              pass

The scan shift check passes through all 19 chains. The ECO changed 3,362
cells and rerouted 6,712 nets with no router marker. ``make
hold-buffers`` finds 3,555 hold buffers of the clock-tree stage and
3,077 of the ECO, which found 30 endpoints under its 10 ps margin, 26 of
them pass-through inputs, 7.2 ps at worst (excerpt
``run19/hold_buffers.tsv``). The tree stage put 37 hold buffers on
u_cfg_axil's core_clk endpoints, against 336 on run18. The largest SLVT
share of any stage is 4.70%, after the clock tree; the final block has
118,031 logic instances, 4.04% SLVT, and 149,666 fill cells (excerpt
``run19/vt_share.tsv``). ``make read-crossing`` gives the figures of t52
in Section 1.3 (excerpt ``run19/read_crossing.txt``).

4.3 Hand-off and views
----------------------

``make handoff`` wrote every file and ended in error on the layer RC fit
record (M7 +5.42%). It copied sign-off's SPEF of each corner after
``scripts/same_layout.py`` found the final DEF's hash in sign-off's
report. ``make check-views`` found the 2,398 LEF pins equal to the DEF's,
every arc within 3 ps at TT and FF, and 43 of 9,302 outside at SS, all
clock-to-output arcs of plc_cmd_data, where the view reads 3.01 to
4.12 ps below the block (excerpt ``run19/check_views.txt``). db_ready is
within 3 ps at every corner (-2.20 ps late at SS; run18 +8.90 ps). At SS
the early output arcs read 0.45 to 3.70 ps below the block and the late
ones from 0.26 ps above to 4.12 ps below; at TT no arc is more than
2.73 ps below and at FF none more than 1.89 ps: the offset is common to
the outputs and grows with the corner's delays. Its cause is not traced; the paths of
plc_cmd_data[37] and [24] carry 1.7 and 1.1 ps of wire delay.

5. Release decision
===================

run19 meets requirement 4 and gives SIGNOFF PASS from a fresh clone, but
requirement 3 is not met, so qpe is not signed off. run19 is not release
1.2, since it is not at least as good as run17 on every other target:

* hold at FF is +10.0 ps against +11.1 ps;
* the placed instances are 596 more (114,357 against 113,761);
* requirement 3 reads worse: M7 +5.42% against +5.40%, and 72 paths
  outside 30 ps against 18 (largest -55.4 against -48.7 ps);
* the view check has 43 arcs outside 3 ps, all at SS, against run17's
  three.

It is better on setup (+71.8 against +59.8 ps), power (64.5 against
65.7 mW), VDD drop (1.88% against 2.22%) and the flow's own setup
(+61.8 against +40.4 ps), and no AXI4 read wire from the pins crosses
the WQE pair. Release 1.1 (commit 1a551c9) stays the release.
signoff/pending keeps the best figures, run17's, for requirement 3.

6. Rebuild on a replaced machine
================================

The machine that made run19 was replaced, and the build folder was lost
with it. ``make signoff``, then ``make handoff``, ``make check-views`` and
``make read-crossing``, ran on a fresh clone of commit 1828b09 with an
empty build folder and an empty HOME, alone on the new machine of 15
cores (sign-off with five jobs). Commit 1828b09 changes only the
Makefile's stamps (Section 6.1) and the records since a7afe8c.

``make signoff`` took 6,188 s with the build and ended in error on the two
layer RC checks of requirement 3, as on run19; ``make handoff`` took 69 s
and ended in error on the layer RC fit record. Sign-off 1.6d ended in
SIGNOFF PASS with 28 checks passed and the record check at 37 of 37. Every
figure equals run19's: setup +71.8 ps (0.071803 ns), hold +10.0 ps
(0.009962 ns), 64.48 mW, VDD drop 1.88% (11.83 mV), M7 +5.42%, 72 of 200
paths outside 30 ps (largest -55.4 ps), the same stage margins, clocks
and read-crossing figures (excerpt ``run19/rebuild_signoff.txt``).

6.1 Stamps shared by two make runs
----------------------------------

Two make runs in one build folder wrote the technology set-up's stamp
through one temporary file, ``build/stamps/tech.new``, and one of them
could fail to move it. Pairs of ``make tech`` started together on an
empty folder reproduced it: three of five pairs failed. Each stamp is now
written under the shell's process number, and the set-up is written under
a lock, once. Eight pairs then all passed, and the set-up was written
once in each pair.

7. The views' clock-to-output arcs
==================================

On run19 the view check found 43 clock-to-output arcs of plc_cmd_data at
SS 3.01 to 4.12 ps below the block's own timing, and every output arc
below it by up to that much (Section 4.3). The cause is the load at which
the check looked the view up.

The layout tool's model writer indexes an output arc's tables by the
driver's whole load, and gives the output pin the port net's own wire as
its capacitance: plc_cmd_data[37] carries 1.3252 fF, the first load index
of its tables. The check looked the tables up at the SDC's 5 fF alone,
while the block's driver drives the port net's wire as well. The
difference follows that wire: over the 1,165 outputs at SS, the late
arc's difference and the port net's wire capacitance correlate at -0.97.

``scripts/view_output_load.tcl`` (``make view-load``) times the block
again with each port's load lowered by its net's wire capacitance, so
that the driver sees 5 fF in all. Against that, all 2,330 output arcs of
the view lie within 0.96 ps at SS, 0.77 ps at TT and 0.61 ps at FF.
plc_cmd_data[37], late at SS, is 495.90 ps in the view, 500.02 ps on the
block and 495.44 ps on the block with the held load.

The timer of a level above adds the view pin's capacitance to the load at
its port. ``scripts/view_top_load.tcl`` instantiates the view in a top of
its own, loads the port with 5 fF and reads the timer's load on the arc:
5.9576 fF for db_ready, whose pin carries 0.9576 fF, at each corner. The
check now looks each output arc up at 5 fF plus the pin's capacitance,
as that timer does, and runs ``view_top_load.tcl`` first at every corner.
On the hand-off of the rebuild (Section 6), ``make check-views`` of
commit 48bc1e3 passes at every corner: 0 of 9,302 arcs at SS and 0 of
4,506 at TT and FF outside 3 ps. The largest output difference is
-1.86 ps (s_axil_rdata[0], early, at SS); plc_cmd_data[37] late reads
500.54 ps against 500.02 ps, and db_ready late 713.54 ps against
712.95 ps. The moved pin and the setup arc 20 ps off of the bad views
still fail, and a missing view fails ``view_top_load.tcl`` (excerpt
``run19/rebuild_views.txt``).

The views were not written again: the change is in the check alone, and
the hand-off's Liberty files are those of the rebuild. run17's views were
not checked again with the new lookup, so the release decision of
Section 5 rests on hold, size and requirement 3, which it does not change.
