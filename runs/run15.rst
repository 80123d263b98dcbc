.. ===========================================================================
.. run15.rst : record of runs 12 to 15 and run15's sign-off
.. ===========================================================================

==============================================================
Record: the send-queue flush, runs 12 to 15, and the sign-off
==============================================================

1. What was run
===============

run13, run14 and run15 are routed blocks of RTL 8f1c57e, the first RTL
after 4a4f9b2: the send-queue flush (review DR-16) and the ranking fix of
the lane arbitration (DR-10). run13 and run14 ran from an empty build
folder with ``make -k back-end BUILD=build/RUN ROUTE_ALLOW_OVERFLOW=1``,
run13 at the flow of commit 7576ec8 and run14 at commit d20d910, which
differ only in ``pdn(macro_stack_every)``. Both extracted with OpenROAD's
OpenRCX, against the project's rule that every stage runs in the layout
tool (*Tools of the qpe flow*, Section 2). run15 is the release's
database: it takes run14's stages up to routing, whose scripts are the
same at commit 7878900, and runs the rest of ``make -k back-end`` at that
commit, with extraction in the layout tool and 10 ps of hold in the ECO
(``-o`` on the earlier stages' databases). Short excerpts of the reports
stand in ``runs/run13/``, ``runs/run14/`` and ``runs/run15/``.

The table below gives the runs and trials that led to them, each started
from the first stage whose scripts or netlist had changed.

=======  ==========================================  ==============================================
run      change                                      result
=======  ==========================================  ==============================================
exp12a   the placer given global routing's 10%       overflow 10 tracks (run11: 7)
         capacity cut
exp12b   the placer's routability aim at 0.9         overflow 10 tracks
exp12c   a routing corridor under the WQE pair       stopped: the blockage covered taps
exp12e   the corridor as a soft blockage             overflow 14 tracks
exp12d   clock gates of 5 to 16 registers            overflow 7 tracks; die 48,891 um2
exp12f   as exp12d, one macro via stack in four      overflow 2 tracks; route stage +3.9 ps on
         pin rows                                    the router's own extraction
run12    RTL with the send flush, one stack in four  overflow 1 track; die 51,106 um2
exp12g   as run12, one stack in eight                overflow 0 at the first route and after
                                                     repair; 0 router markers
run13    RTL 8f1c57e, one stack in eight, OpenRCX    overflow 1 track; 0 router markers; sign-off
         extraction, ECO hold margin 9 ps            ir check 5.26% at u_ort (section 3)
exp13c   run13's placement with cfg_clk's tree       setup -41.8 ps after the tree: not kept
         balanced to core_clk's
run14    RTL 8f1c57e, a stack on every macro pin     overflow 0 at the first route and after
         row again                                   repair; 0 router markers; die 51,341 um2
run15    run14's routed database, then extraction    the release's database (section 2)
         in the layout tool and 10 ps of hold in
         the ECO
=======  ==========================================  ==============================================

The macro via stacks: pdngen puts a stack from M9 to every M4 supply pin
row of a macro, 0.768 um apart. Their pads on M5 to M7 take about half the
M6 tracks in each M9 strap column over a macro, where M6 is the only
horizontal signal layer. Keeping one stack in four or eight pin rows took
run11's netlist from 7 tracks of overflow to 2 (exp12f), and the send-flush
netlist to 0 or 1 (exp12g, run12, run13). run13's sign-off then read a
static drop of 5.26% at u_ort, against 3%, so run14 has every stack again;
its global route has no overflow.

The extraction: the layout tool's own extractor read 7.5% more wire
capacitance than OpenRCX on run11's final block, and setup 15.5 ps lower
at SS. That, and not the ECO, made the gap between run11's route stage
(+54.8 ps) and its sign-off (+69.4 ps) (review R-3). From commit 12153f8
to d20d910 the flow extracted with OpenRCX in OpenROAD, with the kit's cut
resistances, as sign-off does; run13 and run14 were made so. That broke
the project's rule that every stage runs in the layout tool and OpenROAD
only draws pictures, and commit 7878900 moved extraction back to the
layout tool, with 10 ps of hold in the ECO. On run11's final block the
OpenRCX flow read +68.3 ps at SS (sign-off +69.4) and hold +8.8 ps at FF
(sign-off +5.2); the layout tool's read +53.8 ps and +9.6 ps.

A fresh clone of commit 0887a35 rebuilt run13 with ``make -k back-end
ROUTE_ALLOW_OVERFLOW=1`` in 17 min 43 s: its placed, clock-tree, routed and
final DEF files equal run13's, line for line but for the date. In the same
clone ``make handoff`` took 2 min 29 s.

2. run15 by stage
=================

The table below gives run15's stage figures from the project's scripts
(core_clk at SS for setup, every clock at FF for hold; placement and global
route on estimated wires, routing on the layout tool's extraction). Up to
global route they are run14's.

==================  ==========  ==========  ============  ===========
stage               setup (ps)  hold (ps)   instances     SLVT share
==================  ==========  ==========  ============  ===========
placement           +81.0       -6.2        113,761       4.2%
clock tree          +32.2       +10.0       119,116       4.1%
global route        +29.9       +10.1       -             -
route, extracted    +36.5       +7.6        123,132       5.0%
after the ECO       +51.7       +11.3       126,209       4.5%
==================  ==========  ==========  ============  ===========

The last row's slacks are sign-off's (section 3). The ECO repaired hold
from 7.6 ps to its 10 ps margin, changing 3,096 cells and rerouting 6,189
nets with no router marker (``runs/run15/eco.txt``). run14's ECO, on
OpenRCX's extraction, had read +52.6 ps and +7.2 ps and added 3,067 hold
buffers for its 9 ps margin. Synthesis gave 96,714 cells (25,486 um2); the
die is 248.238 x 206.820 um (51,341 um2; the goal's bound is 51,350 um2),
60.65% used after routing.

Global route ended with no overflow at the first route and after repair,
and the route stage ran without needing ``ROUTE_ALLOW_OVERFLOW``.

The stage-margin check fails (``runs/run15/stage_margins.tsv``): the clock
tree loses 48.9 ps from placement, over the 30 ps placement margin, and
global route reads +29.9 ps, 0.1 ps under its margin. The loss at the
tree is on the crossing from cfg_clk to core_clk: cfg_clk's tree ends about
200 ps before core_clk's (112.4 against 315.3 ps mean insertion at SS), and
hold repair after the tree puts that time on paths that the long
context-access paths share. exp13c brought cfg_clk's tree up to core_clk's
with nine root buffers; the crossing then lost its later capture edge and
missed setup by 41.8 ps, so it was not kept (Specification Section 9.8).

Layer RC (requirement 3): with the layer RC fitted on run10, wire
capacitance is within 1.1% of sign-off's extraction on M2 to M6 and 5.88%
high on M7, over the 5% limit (``runs/run15/layer_rc.tsv``; run13: M7
+4.03%). Global-route slack on the final database differs from slack on
sign-off's OpenRCX extraction of it by more than 30 ps on 25 of the 200
worst setup paths, by 40.2 ps at most (``runs/run15/rc_slack.tsv``; run14
at the route stage against OpenRCX: 24, 40.0 ps). Against the layout
tool's own extraction of the route stage, 1 of 200 is outside, by
63.1 ps.

Clocks at SS: core_clk 29,355 sinks, mean insertion 310.6 ps, skew 53.1 ps;
cfg_clk 113.0 ps, 5.8 ps; pt_clk 177.8 ps, 13.6 ps. At FF core_clk's skew
is 36.0 ps. The core_clk and cfg_clk paths with the 30 ps pin offset:
worst setup +35.9 ps (cfg_clk to core_clk, SS), worst hold +41.4 ps (same
direction, FF), on the layout tool's extraction.

Clock gates (review R-4): 5,880 gates in the synthesized netlist, 399 with
3 registers, 5,480 with 4 to 7; 5,643 of 30,659 registers behind no gate
(``runs/run13/clock_gates.tsv``, the same netlist). A gate pays for itself
from 4 registers in area and from 5 in clock-tree load (ICGx1 0.262 um2 and
2.06 fF, an enable's AO32 against an inverter 0.073 um2 a register, a
register clock pin 0.447 fF). Gates of 3 registers are 6.8% of the gates,
so the synthesis setting is unchanged. A trial with the gates held to 5 to
16 registers (exp12d, exp12f) saved 3.5% of cell area and halved the gate
count; it was not carried on, since its trial layout was not signed off.

Scan: all 19 chains of the final netlist shift (16 core chains of 1,834 or
1,835 flops, 1 of 160, 2 of 577), and the copy with one chain broken fails
(``runs/run15/scan_shift.txt``).

Views: ``make check-views`` compares 9,302 items at SS and 4,506 at TT and
FF. The LEF's 2,398 pins equal the routed DEF's. One item fails at each
corner: the Liberty's late clock-to-output of db_ready is 10.6 ps above the
block's own timing at SS (7.7 at TT, 6.3 at FF), against a 3 ps tolerance
(``runs/run15/check_views.txt``). The check fails on its two bad inputs, as
it must.

3. Sign-off
===========

The sign-off of runs 13 to 15 ran in parts, each with ``--only`` and an
output folder of its own, since the whole run does not fit the machine's
47 GB beside other work: the rtl check alone grew to 20 GB before the
out-of-memory killer ended it on run13, and the constraint audit takes
about 3.5 hours. The function checks (lock, design, bench, coverage,
mutants) read only the sources, which the three runs share.
``runs/run13/signoff.txt``, ``runs/run14/signoff.txt`` and
``runs/run15/signoff.txt`` hold the lines of each part. The rtl part ran
with ``--record``, and its record check ended in ERROR, since the rtl check
gives no figure to record.

run13 failed ir (5.26% at u_ort, section 1). run14 passed 19 checks in its
main part, and power and ir in a second part after the disk filled; its
gatesim and rtl runs were stopped when run15 was started. The table below
gives each check of run15 and where it was judged.

============  ==================  ====================================================
check         result              where
============  ==================  ====================================================
lock          pass, 2 of 2        run15
design        pass, 14 of 14      run15
bench         pass, 17 of 17      run15
coverage      pass, 3 of 3        run15: lines 99.2%, branches 99.0%
mutants       pass, 2 of 2        run13-function: 29 of 30 and 20 of 20 in control logic
                                  caught; mutant 29 survives
gatesim       pass, 24 of 24      run15
size          pass, 2 of 2        run15: 96,704 cells after synthesis
placement     pass, 4 of 4        run15
structure     pass, 7 of 7        run15
crossings     pass, 3 of 3        run15
equiv         pass, 6 of 6        run15
lvs           pass, 7 of 7        run15
drc           pass, 3 of 3        run15
routing       pass, 6 of 6        run15: 0 router markers
grid          pass, 7 of 7        run15
macros        pass, 19 of 19      run15
parasitics    pass, 3 of 3        run15
corners       pass, 11 of 11      run15
slack         pass, 36 of 36      run15: setup +51.7 ps at SS, hold +11.3 ps at FF
electrical    pass, 13 of 13      run15
goals         pass, 4 of 4        run15: die 51,341 um2, 500 descriptors and 500 CQEs
                                  per 1,000 cycles, 7 cycles to a placement command
power         pass, 5 of 5        run15: 65.7 mW at SS, 42.5 mW of it macros
ir            pass, 2 of 2        run15: 2.20% (13.9 mV) on VDD, 1.45% on VSS
rtl           pass, 6 of 6        run15-rtl, alone on the machine (2,238 s, about 23 GB);
                                  compared with scan_en = 0
sdc,          not judged on       run11, same constraints: every item passes (sdc 22,
exceptions,   run15               exceptions 3, constrained 19, clocks 22) in 3 h 21 min
constrained,
clocks
============  ==================  ====================================================

Sign-off's worst setup at SS is +51.7 ps, from sq_order's walk context to
u_wrid's address, and its worst hold at FF +11.3 ps, inside the WQE cache.
On the same database the layout tool's extraction and timer read setup
+31.4 ps at SS and hold +12.0 ps at FF (``runs/run15/flow_timing.tsv``,
``make flow-timing``): 20.3 ps pessimistic for setup, 0.7 ps optimistic for
hold. On run14, with the flow's extraction in OpenRCX, the same comparison
read 7.0 ps and 0.0 ps (``runs/run14/flow_timing.tsv``).
