.. ===========================================================================
.. run17.rst : record of run17 and the release run of 1.1
.. ===========================================================================

====================================================================
Record: run17, the ECO's hold repair held to the global-route margin
====================================================================

1. What was run
===============

run17 is run16 with one change in the ECO (commit 5240293): hold repair
keeps 30 ps of setup slack, the global-route margin, where it kept 0 ps.
Synthesis, floorplan, placement, clock tree and routing are run16's: the
routed DEF of run17 equals run16's line for line. The ECO and the stages
after it differ.

On run16 the ECO found 8 endpoints with hold slack under its 10 ps margin
(8.3 ps at worst, a scan input of the WQE pool), inserted 3,072 hold
buffers, resized 11 cells and took setup from +41.2 ps to +11.5 ps on the
flow's extraction. Its hold buffer hold29165 (HB1xp67, 103 ps at SS)
drives input B1 of the AO221 that merges the sources of u_wrid's
addr_in[3], so the long path from sq_order's walk context passes it. The
record of run16 (Section 2) places it after that gate; the routed DEF has
it ahead of input B1.

The table below gives the trials that led to run17. Each ran in a separate
working tree from run16's build, and only the stages after the change ran.

=======  ==================================================  ===========================
trial    change                                              result
=======  ==================================================  ===========================
t18a     the ECO's hold repair keeps 30 ps of setup slack    no overflow (routing is
                                                             run16's); setup +40.4 ps,
                                                             hold +10.6 ps after the ECO
t18b     t18a, with the pt_out inverters joining the         global route 4 tracks over
         stage-2 box after global placement                  u_wqe_lo: not kept
=======  ==================================================  ===========================

t18a became run17. It was built again in the working tree at commit
5240293 with ``make back-end``, which gave the same final DEF as t18a, and
the partial sign-off ``rec17`` (Section 3) wrote the record at commit
1a551c9.

2. run17 by stage
=================

The table below gives run17's stage figures from the project's scripts
(core_clk at SS for setup, every clock at FF for hold; placement and global
route on estimated wires, routing on the layout tool's extraction).

==================  ==========  ==========  ============  ===========
stage               setup (ps)  hold (ps)   instances     SLVT share
==================  ==========  ==========  ============  ===========
placement           +81.0       -6.2        113,761       4.2%
clock tree          +32.2       +10.0       119,116       4.1%
global route        +37.3       +10.1       -             -
route, extracted    +41.2       +8.3        123,181       5.05%
after the ECO       +40.4       +10.6       126,253       4.55%
==================  ==========  ==========  ============  ===========

The ECO inserted 3,072 hold buffers and resized 11 cells as on run16,
raised hold from 8.3 ps to 10.6 ps (pt_clk at FF; core_clk 11.8 ps), and
rerouted 6,165 nets with no router marker. Setup now stays within 1 ps of
the route stage. The stage-margin check passes:

.. code-block:: text

   stage            slack_ps  margin_ps  loss_to_next_ps  result
   place            81.0      50.0       48.9             pass
   cts              32.2      30.0       -5.1             pass
   groute           37.3      30.0       -3.9             pass
   route            41.2      0.0        -                pass
   final            40.4      0.0        -                pass
   groute_to_final  -         30.0       -3.1             pass

From global route to the final block run17 gains 3.1 ps, where run16 lost
25.8 ps.

3. Sign-off
===========

The partial sign-off ``rec17`` of the working tree's build passed its eight
checks and wrote the record. Its lines:

.. code-block:: text

   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  bench        17 of 17 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 1014 s
   PASS  slack        36 of 36 items passed, 1017 s
   PASS  routing      6 of 6 items passed, 1246 s
   PASS  power        5 of 5 items passed, 1309 s
   N/A   record       32 figures were written to runs/signoff.csv, not compared

Sign-off's worst setup at SS is +59.8 ps (run16: +28.3 ps); its worst hold
at FF is +11.1 ps, as on run16. Power at SS is 65.7 mW.

The release run of 1.1 is ``make signoff`` on a fresh clone of commit
1a551c9 with an empty build folder, alone on the machine, followed by
``make handoff``. ``make signoff`` took 5,001 s with the build, and
``make handoff`` 63 s. The build gave the same final DEF as the working
tree's. Sign-off ended as below (``run17/signoff.txt``):

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS qpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

lock reads N/A in a fresh clone outside the project's folder, since no
locked copy lies beside it; in the working tree ``signoff lock`` gives
LOCK PASS. antenna is N/A, since the kit has no antenna rules. The table
below gives the checks whose figures changed from run16, or that a reader
looks for first.

============  ================  ====================================================
check         result            figure
============  ================  ====================================================
slack         pass, 36 of 36    setup +59.8 ps at SS (u_cfg_axil's request_addr[4]
                                to ctx_data[18]); hold +11.1 ps at FF
                                (pt_in_data[211])
mutants       pass, 2 of 2      30 of 30 and 20 of 20 in control logic caught
coverage      pass, 3 of 3      lines 99.2%, branches 99.0%
electrical    pass, 13 of 13    worst slew 0.271 ns against 0.32 at SS
clocks        pass, 22 of 22    port skew 18.7 ps at SS against 62.5
power         pass, 5 of 5      65.7 mW at SS, 42.5 mW of it macros (estimate)
ir            pass, 2 of 2      2.22% (14.0 mV) on VDD, 1.47% on VSS (estimate)
sdc           pass, 22 of 22    the constraint audit of both modes, done at 3,822 s;
                                exceptions 3 of 3 and constrained 19 of 19 pass
goals         pass, 4 of 4      die 51,341 um2
============  ================  ====================================================

After sign-off, ``make signoff`` ran the project's scripts on the same
build and ended in error, since the two layer RC checks fail (Section 4).
Scan shift passes through all 19 chains (``run17/scan_shift.txt``), and
the copy with one chain broken fails. The stage margins pass as Section 2
gives. Clocks at SS (``run17/clocks_SS.tsv``) are run16's: core_clk 29,355
sinks, mean insertion 310.1 ps, skew 54.6 ps; at FF core_clk's skew is
35.3 ps. The paths between cfg_clk and core_clk with the 30 ps offset:
worst setup +40.4 ps, worst hold +35.2 ps, both cfg_clk to core_clk
(``run17/cross_clock_SS.txt``, ``cross_clock_FF.txt``).

4. Requirement 3, layer RC
==========================

The ECO leaves the layer use of run16 almost whole, and the layer
capacitance check reads as on run16 (``run17/layer_rc.tsv``): M2 to M6
within 1.0%, M7 +5.40%, which fails the 5% limit. Global-route slack
against sign-off's OpenRCX extraction of the final database
(``run17/rc_slack_final.tsv``): 18 of the 200 worst paths outside 30 ps,
the largest -48.7 ps at u_wqe_hi's addr_in[5] (run16: 19). The bound of
the record *requirement 3 on run16* reads the same on run17: 53 paths
outside with the exact refit, 3 (-40.4 ps) with every layer 4.9% below
OpenRCX. Requirement 3 is not met (``signoff/pending``).

5. Flow against sign-off
========================

On the final database, the layout tool's extraction and timer (the tool
is named in *Tools of the qpe flow*, Section 1) against sign-off's figures
(``run17/flow_timing.tsv``, ``make flow-timing``) are given in the table
below.

======  =====  ==========  =============  ==========
corner  check  flow (ps)   sign-off (ps)  difference
======  =====  ==========  =============  ==========
SS      setup  +40.4       +59.8          -19.4
SS      hold   +25.4       +26.3          -0.9
FF      setup  +325.8      +332.5         -6.7
FF      hold   +11.1       +11.1          -0.1
======  =====  ==========  =============  ==========

The flow's worst setup path at SS is now u_cfg_axil's ctx_data[18], the
same endpoint as sign-off's. The layout tool's extraction reads more wire
capacitance than OpenRCX (8.6% in total on run16), so the flow's setup is
19.4 ps pessimistic at SS. Hold at FF agrees within 0.1 ps, and sign-off's
+11.1 ps keeps the ECO's 5 ps at sign-off with 6 ps to spare for flat
timing at the chip.

6. Views
========

``make check-views`` on the release run's build gives run16's result
(``run17/check_views.txt``): 9,302 items at SS and 4,506 at TT and FF, one
failing at each corner, db_ready's late clock-to-output 10.46 ps above the
block's own timing at SS (7.60 ps at TT, 6.23 ps at FF) against the 3 ps
tolerance. The check fails on its two bad inputs, as it must.

The routed picture of run17 is ``run17/layout.png``. Wire covers the WQE
pair on the upper layers, where the AXI4 read wires and the WQE pool's
logic cross it (record *requirement 3 on run16*, Section 4).
