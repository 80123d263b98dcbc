.. ===========================================================================
.. run16.rst : record of run16 and the release run of 1.0
.. ===========================================================================

=========================================================
Record: run16, the stage margins and the release sign-off
=========================================================

1. What was run
===============

run16 is the routed block of RTL 8f1c57e at the flow of commit c434123,
which sets the stage margins from the losses measured on runs 13 to 15
(Specification Section 9.8): 50 ps at placement, 30 ps after the clock
tree, 30 ps at global route. Placement repair aims at 30 ps and
global-route repair at 35 ps; hold repair keeps each stage's margin.

run16 was built three times from an empty build folder, each with the same
placed, clock-tree, routed and final databases:

* as the trial t4 of the earlier session, on the machine of that time;
* in the working tree at commit adbbbe6, with ``make
  build/qpe/final/qpe.gds`` and ``make -k back-end``, followed by the
  partial sign-off ``rec16`` (``--only
  design,size,placement,routing,parasitics,slack,power,bench --record``),
  whose figures are in ``runs/signoff.csv`` from commit e46e551 on;
* from a fresh clone of commit e46e551, with ``make signoff`` and then
  ``make handoff`` (section 3), the release run of 1.0.

The trials before it, on the machine of the earlier session, each changed
one input and kept the rest of run14's stages. The table below gives their
global-route overflow at the first route.

=======  ==============================================  ====================
trial    change                                          overflow (tracks)
=======  ==============================================  ====================
t1       layer RC refitted to run15's extraction         3 and 6 (two fits)
t2       placement repair aimed at 50 ps                 2
t3       clock-tree repair aimed at 35 ps                1
t4       global-route repair aimed at 35 ps              0 (run16)
=======  ==============================================  ====================

Every change that moved placement moved cells into one to six single-track
overflows over the WQE pair, where M6 is the only horizontal signal layer
above the macros. Only t4, which keeps run14's placement and clock tree,
routes with no overflow, so run16 keeps the layer RC of run10's fit.

2. run16 by stage
=================

The table below gives run16's stage figures from the project's scripts
(core_clk at SS for setup, every clock at FF for hold; placement and global
route on estimated wires, routing on the layout tool's extraction).

==================  ==========  ==========  ============  ===========
stage               setup (ps)  hold (ps)   instances     SLVT share
==================  ==========  ==========  ============  ===========
placement           +81.0       -6.2        113,761       4.2%
clock tree          +32.2       +10.0       119,116       4.1%
global route        +37.3       +10.1       -             -
route, extracted    +41.2       +8.3        123,181       5.05%
after the ECO       +11.5       +10.6       126,253       4.6%
==================  ==========  ==========  ============  ===========

The stage-margin check passes (``runs/run16/stage_margins.tsv``). The clock
tree loses 48.9 ps from placement against the 50 ps placement margin, and
global route and detailed routing gain 5.1 ps and 3.9 ps.

.. code-block:: text

   stage            slack_ps  margin_ps  loss_to_next_ps  result
   place            81.0      50.0       48.9             pass
   cts              32.2      30.0       -5.1             pass
   groute           37.3      30.0       -3.9             pass
   route            41.2      0.0        -                pass
   final            11.5      0.0        -                pass
   groute_to_final  -         30.0       25.8             pass

Global route ended with no overflow at the first route and after repair.
The ECO repaired hold from 8.3 ps to its 10 ps margin, inserting 3,072
hold buffers and resizing 11 cells, and rerouted 6,165 nets with no router
marker and no antenna violation (``runs/run16/eco.txt``). Synthesis gave
96,704 cells; the die is 248.238 x 206.820 um (51,341 um2), 60.66% used
after routing.

The ECO costs setup on the flow's timer: +41.2 ps at the route stage,
+11.5 ps after it. The hold buffer hold29165 (HB1xp67, 103 ps at SS) sits
on the net into u_wrid's addr_in[3], after the AO221 that merges the
address's sources, so the long path from sq_order's walk context gets it
too. The ECO may spend setup down to the sign-off target, so its loss is
held within the global-route margin, counted from global route to the
final database: 25.8 ps on the flow's extraction, within 30 ps. The
stage-margin check of the release commit ended at the route stage; the
row ``groute_to_final`` was added to it after the release run and run on
the release run's database (section 3).

Clocks at SS (``runs/run16/clocks_SS.tsv``): core_clk 29,355 sinks, mean
insertion 310.1 ps, skew 54.6 ps; cfg_clk 113.0 ps, 5.5 ps; pt_clk
178.0 ps, 13.8 ps. At FF core_clk's skew is 35.3 ps. The core_clk and
cfg_clk paths with the 30 ps pin offset: worst setup +40.4 ps (cfg_clk to
core_clk, SS), worst hold +35.2 ps (same direction, FF), on the layout
tool's extraction (``runs/run16/cross_clock_SS.txt``,
``cross_clock_FF.txt``).

3. Sign-off
===========

The partial sign-off ``rec16`` of the working tree's build passed its eight
checks and wrote the record. Its lines:

.. code-block:: text

   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  bench        17 of 17 items passed, 82 s
   PASS  parasitics   3 of 3 items passed, 532 s
   PASS  slack        36 of 36 items passed, 535 s
   PASS  power        5 of 5 items passed, 860 s
   N/A   record       32 figures were written to runs/signoff.csv, not compared

Sign-off's worst setup at SS is +28.3 ps, from sq_order's walk context to
u_wrid's addr_in[4]; its worst hold at FF is +11.1 ps, at pass-through
input pt_in_data[211]. Power at SS on the workload is 65.7 mW, an estimate
since the macros' power is what their Liberty states.

The release run is ``make signoff`` on a fresh clone with an empty build
folder, alone on the machine, followed by ``make handoff``. It ran three
times. The table below gives each.

=======  ========  ====  =================  ===========================================
run      commit    jobs  make signoff       verdict
=======  ========  ====  =================  ===========================================
fresh17  e46e551   10    6,198 s            FAIL: 27 checks passed; record failed
fresh18  f898e2c   10    stopped at 30 min  rtl ERROR: out of memory after 307 s
fresh19  6fae3ef   5     7,503 s            PASS: 28 checks passed
=======  ========  ====  =================  ===========================================

fresh17 built the same databases as the working tree's build, line for
line, in 4 min 40 s to GDS; sign-off then took 95 min, the constraint
audit of both modes most of it (4,820 s). Its only failing check was the
record:

.. code-block:: text

   FAIL  record       33 of 34 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes
           them): excepted_endpoints, exceptions, timed_endpoints
   SIGNOFF FAIL qpe (not signed off): 27 passed; failed: record; not
   applicable: lock, frozen, antenna, rebuilt, levels, faults

The constraint audit's figures had never been recorded, since no whole run
had written them before. Commit 5fbe5e2 adds the three rows from fresh17's
report (138,248 timed endpoints, 5 exceptions, 8 excepted endpoints). Its
``make handoff`` stopped at the layer RC fit record (M7 +5.40%) with the
views unwritten, so commit f898e2c makes ``make handoff`` write every file
and fail at the end, and commit d65a8ef makes ``make signoff`` hold
global-route slack to sign-off's OpenRCX extraction of the final database.

fresh18 lost its rtl check to the out-of-memory killer five minutes into
sign-off (a yosys job of 9.3 GB, beside sign-off's own process of about
30 GB at ten cores):

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 307 s
           error run: read_slang: yosys exited with -9: no output

Its other checks had passed as in fresh17 when it was stopped. Commit
6fae3ef sets ``make signoff`` to five cores, and fresh19 ran at that
commit with ``make signoff`` alone.

fresh19 ended as below.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS qpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check reads N/A in a fresh clone outside the project's folder,
since no locked copy lies beside it; in the working tree ``signoff lock``
gives LOCK PASS. antenna is N/A, since the kit has no antenna rules.
The table below gives the checks with their main figures, the same in
fresh17 and fresh18.

============  ================  ====================================================
check         result            figure
============  ================  ====================================================
design        pass, 14 of 14    12 bench runs, the limit
bench         pass, 17 of 17    500 descriptors and 500 CQEs per 1,000 cycles
coverage      pass, 3 of 3      lines 99.2%, branches 99.0%
mutants       pass, 2 of 2      30 of 30 and 20 of 20 in control logic caught
gatesim       pass, 24 of 24    the 12 bench runs on the synthesized and final netlists
rtl           pass, 6 of 6      1,207 outputs and 30,659 registers equal to the RTL
equiv         pass, 6 of 6      the final netlist equal to the synthesized one
size          pass, 2 of 2      96,704 cells after synthesis
placement     pass, 4 of 4      taps within 12.4 um
structure     pass, 7 of 7      -
crossings     pass, 3 of 3      -
grid          pass, 7 of 7      -
macros        pass, 19 of 19    -
lvs           pass, 7 of 7      -
drc           pass, 3 of 3      258 rules on 105 of the 525 windows
routing       pass, 6 of 6      0 opens, 0 shorts, 0 router markers
parasitics    pass, 3 of 3      -
corners       pass, 11 of 11    -
slack         pass, 36 of 36    setup +28.3 ps at SS, hold +11.1 ps at FF
electrical    pass, 13 of 13    worst slew 0.271 ns against 0.32 at SS
sdc           pass, 22 of 22    -
exceptions    pass, 3 of 3      5 exceptions, each with its reason
constrained   pass, 19 of 19    -
clocks        pass, 22 of 22    port skew 18.7 ps at SS against 62.5
power         pass, 5 of 5      65.7 mW at SS, 42.5 mW of it macros (estimate)
ir            pass, 2 of 2      2.22% (14.0 mV) on VDD, 1.47% on VSS (estimate)
goals         pass, 4 of 4      die 51,341 um2
============  ================  ====================================================

After sign-off ``make signoff`` runs the project's scripts on the same
build, and ends in error since the two layer RC checks fail. ``make
handoff`` then took 89 s, wrote every file and ended in error on the
layer RC fit record. Scan shift passes through all 19 chains (16 of 1,834 or 1,835
flops, 1 of 160, 2 of 577), and the copy with one chain broken fails. The
layer capacitance and RC slack checks fail as section 4 gives, and the
stage margins pass as section 2 gives.

4. Requirement 3, layer RC
==========================

Wire capacitance with the layer RC fitted on run10, against sign-off's
OpenRCX extraction of the final database (``runs/run16/layer_rc.tsv``,
``make check-layer-capacitance``), is given in the table below.

=====  ======  ==============  ==============  ======
layer  nets    extracted (fF)  estimated (fF)  error
=====  ======  ==============  ==============  ======
M2     72,233  22,380.8        22,278.2        -0.46%
M3     73,354  40,252.6        40,253.4        +0.00%
M4     50,406  40,821.9        40,744.8        -0.19%
M5     21,192  33,928.9        34,234.8        +0.90%
M6     11,474  24,404.7        24,162.7        -0.99%
M7     7,183   18,642.8        19,650.3        +5.40%
=====  ======  ==============  ==============  ======

M7 fails the 5% limit (run15: +5.88%). The trial t1 refitted the layer RC
to run15's extraction (M6 +6%, M7 -11%); placement then moved and global
route overflowed by 3 or 6 tracks, so the fit was not kept.

Global-route slack against extracted slack on the 200 worst setup paths
(``scripts/rc_slack.tcl``), on two databases:

* the final database against sign-off's OpenRCX SPEF of it
  (``runs/run16/rc_slack_final.tsv``): 19 outside 30 ps, the largest
  -48.7 ps at u_wqe_hi's addr_in[5]. The extracted slack of its worst
  path is +27.9 ps, within 0.4 ps of sign-off's own;
* the route stage against the layout tool's SPEF of it
  (``runs/run16/rc_slack_route.tsv``): 19 outside, the largest +44.1 ps.

The paths outside are the address pins of u_wqe_hi (8) and u_wrid (3), the
WQE cache's walk and retire registers (4) and four clock-gate enables
(clockgate$_280 to 283). Global route is the more pessimistic on each
of them. Requirement 3 is not met (``signoff/pending``).

5. Flow against sign-off
========================

On the final database, the layout tool's extraction and timer (the tool
is named in *Tools of the qpe flow*, Section 1) against sign-off's figures
of ``rec16`` (``runs/run16/flow_timing.tsv``, ``make
flow-timing``) are given in the table below.

======  =====  ==========  =============  ==========
corner  check  flow (ps)   sign-off (ps)  difference
======  =====  ==========  =============  ==========
SS      setup  +11.5       +28.3          -16.7
SS      hold   +25.4       +26.3          -0.9
FF      setup  +325.8      +332.8         -7.0
FF      hold   +11.1       +11.1          -0.1
======  =====  ==========  =============  ==========

The layout tool's extraction reads more wire capacitance than OpenRCX
(7.5% on run11), so the flow's setup is 16.7 ps pessimistic at SS (run15: 20.3 ps).
Hold at FF agrees within 0.1 ps, and sign-off's +11.1 ps keeps the ECO's
5 ps at sign-off with 6 ps to spare for flat timing at the chip.

6. Views
========

``make check-views`` compares 9,302 items at SS and 4,506 at TT and FF;
the LEF's 2,398 pins equal the routed DEF's. One item fails at each
corner: the Liberty's late clock-to-output of db_ready is 10.5 ps above
the block's own timing at SS (7.6 ps at TT, 6.2 ps at FF), against a 3 ps
tolerance. The views are written one corner a session, from an SDC without
driving cells. The difference lies on db_ready's path, which has 37 ps of
wire delay (24.9 ps on the net to the output's port buffer); the other
outputs agree within 1.4 ps. The check fails on its two bad inputs, as it
must.
