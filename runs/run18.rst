.. ===========================================================================
.. run18.rst : record of run18, the floorplan that keeps the AXI4 read data
..             off the WQE pair, the fourth attempt at requirement 3, and
..             the release run of 1.2
.. ===========================================================================

===========================================================================
Record: run18, AXI4 read pins below the WQE pair, and requirement 3 again
===========================================================================

1. Diagnosis
============

This section takes apart the slack differences of requirement 3 on run17
before any change to the layout. Every figure comes from run17's final
database (``build/qpe/final/qpe.odb``, with its routed DEF ``qpe.def``)
and sign-off's OpenRCX SPEF of run17 at SS
(``build/signoff/rec17/parasitics/SS.spef``), unless a sentence names
another source. The global-route estimate uses the layer RC of the flow
(fitted to run10), as ``scripts/rc_slack.tcl`` does.

1.1 What was run
----------------

``scripts/rc_split.tcl`` loads the final stage on four threads, estimates
parasitics from the saved global routes, and takes the 200 worst setup
endpoints at SS, the set of ``scripts/rc_slack.tcl``. It times the worst
path of each endpoint on the estimate, reads the SPEF, and times the same
path again. The same path is forced: every data pin of the global-route
path, with its edge, is given to the timer as a through point, and the
endpoint with its edge as the end. The script compares the two lists of
pins and edges and stops with exit 1 on any difference. All 200 paths
match. The parts of each path are read from the timer's full report with
input pins, at 0.001 ps: the JSON report rounds to four digits (1 ps on
an arrival of 1,400 ps), and path objects give the data points only.

The slack difference (global route minus extraction) splits into six
parts that add up to it: data-path wire delay, data-path cell delay (the
clock-to-output arc included), launch-clock arrival at the startpoint,
capture-clock arrival at the endpoint, clock reconvergence pessimism
(CRPR), and a residue. The script checks that the residue equals the
change of the setup time within 0.02 ps on every path; it does. A
negative part is pessimism of the estimate. The run takes 1.5 minutes.
With ``RC_SPEF`` naming a missing file, it stops at once with exit 1 and
the message ``rc_split: FAIL, missing input``.

``scripts/route_detour.py``, run with the Python that has KLayout, reads
the routed DEF, the split table, the data nets of each path and the
global-route lengths from the route guides, both written by
``scripts/rc_split.tcl``, and the layer RC. It measures the drawn wires,
counts the nets over the WQE pair and draws the picture of Section 1.6,
in 17 s. Given a missing lengths file, it stops with exit 1.

The 200 endpoints are those of run17's table ``run17/rc_slack_final.tsv``.
Worst path against worst path, this run gives the same global-route slack
within 0.1 ps and the same extracted slack on all 200. That table shows
17 endpoints beyond 30 ps and two at -30.0 ps (the record of run17 counts
18). On one path timed twice, 21 endpoints lie beyond 30 ps, from
-56.9 ps (u_wqe_hi's addr_in[6]) to -30.1 ps: on 136 endpoints the path
that is worst on the estimate is not the worst on the SPEF, by 1.2 ps on
average and 15.6 ps at most (sq_cqe[5]).

1.2 The parts over the 200 paths
--------------------------------

The table below gives the mean of each part by kind of path, in ps, as
each part adds to the slack difference.

==============================  =====  ==========  =====  =====  ======  =======  ====  =======
paths                           count  difference  data   data   launch  capture  CRPR  residue
                                                   wire   cell   clock   clock
==============================  =====  ==========  =====  =====  ======  =======  ====  =======
all                             200    -21.7       -5.1   -20.8  -24.0   +26.7    +1.0  +0.4
outside 30 ps                   21     -40.6       -6.7   -34.2  -29.4   +28.6    +1.4  -0.3
core_clk to registers           132    -25.1       -5.4   -20.3  -29.9   +29.0    +1.2  +0.4
core_clk to macro pins          16     -38.0       -6.0   -34.8  -30.1   +31.4    +1.5  +0.0
core_clk to clock-gate enables  4      -35.4       -1.7   -30.5  -23.7   +19.9    +2.6  -2.1
cfg_clk to core_clk             48     -6.0        -4.1   -16.5  -5.5    +19.5    0.0   +0.6
==============================  =====  ==========  =====  =====  ======  =======  ====  =======

Findings:

* The estimate's extra wire capacitance shows in the cell delays, not in
  the wire delays. Cell delay carries -20.8 ps of the mean -21.7 ps,
  wire delay -5.1 ps. Summed path by path, the data nets read 12,463 fF in
  the estimate and 10,824 fF in OpenRCX (+15.1%); the excess of a path
  goes with its slack difference (correlation -0.86).
* The estimate puts every clock sink of these paths later than OpenRCX
  does: core_clk sinks by 20 to 36 ps, cfg_clk sinks by 4 to 6 ps. On a
  path launched and captured by core_clk the two arrivals nearly cancel
  (clock parts +0.2 ps on average on the registers). They do not cancel
  where the launch and capture points sit at different depths of the
  tree or on different clocks (Sections 1.3 to 1.5).
* The 21 paths outside are the 10 paths to the address pins of u_wqe_hi
  and u_wrid, the 4 clock-gate enables, u_wqe_cache's walk and retire
  registers (4) and sq_order's sq_cqe[4], [5] and [12]. All are
  pessimistic. Their data parts carry -40.9 ps on average, their clock
  parts +0.7 ps.

Excerpts: ``run18/diag_split.tsv`` (a row a path),
``run18/diag_split_summary.tsv``.

1.3 The clock-gate enables
--------------------------

The four enables clockgate$_280 to $_283 (-33.8 to -37.0 ps) share one
startpoint, u_rq_lane's register m_op[100]. The table below gives the
clock arrivals of clockgate$_283, in ps after the clock edge.

================================  ============  =======  ==========
point                             global route  OpenRCX  difference
================================  ============  =======  ==========
launch: m_op[100] CLK             340.5         316.8    +23.7
capture: clockgate$_283 CLK       260.3         240.4    +19.9
CRPR                              32.4          29.8     +2.6
================================  ============  =======  ==========

The capture point sits early in the tree: clockgate$_283's CLK hangs on
leaf buffer clkbuf_leaf_427, six buffers from the core_clk pin. The
register m_op[100] is clocked one stage deeper, through clock gate
clockgate$_2584 (ICGx8DC) on leaf buffer clkbuf_leaf_430, 80 ps later.
Both branches leave the common tree at clkbuf_leaf_1. The later launch
gains 23.7 ps on the estimate, the earlier capture 19.9 ps, and CRPR
gives back 2.6 ps. The clock accounts for -1.2 ps of the -37.0 ps; the
other three enables read the same (-1.1 to -1.3 ps).

The rest is the data path (-33.3 ps: cell -31.2 ps, wire -2.1 ps) and
the setup time (-2.5 ps). Two nets carry most of it:

* Net _020059_ (m_op[100]/QN, 7 pins): 15.64 fF of wire in the estimate,
  12.27 fF in OpenRCX (+27%). Its global route is 75.2 um long, the drawn
  wire 71.9 um (59.3 um on M6, 16.8 um over the WQE pair). The layer
  values price the route at 12.0 fF and the drawn wire at 11.0 fF: the
  estimate adds 3.7 fF beyond the layer values of its own route on this
  7-pin net. The clock-to-output arc gains 8.1 ps, and the INVx1 behind
  it, with an input slew of 120.6 ps against 104.0 ps, 7.7 ps. The first
  three cells of the path read 19.3 ps pessimistic.
* Net _096008_ (the enable itself, driven by NOR2x1 _156093_): 5.69 fF
  against 4.00 fF; global route 27.9 um, drawn 28.1 um. The NOR2 gains
  5.6 ps, and the slew at ENA (58.2 ps against 45.7 ps) raises the setup
  time from 43.6 ps to 46.1 ps.

On the 35 data nets of these paths, OpenRCX reads what the layer values
give for the drawn wire (46.6 fF against 45.4 fF); the estimate reads
54.2 fF, 7.5 fF above the layer values of its own routes (46.7 fF).

1.4 u_cfg_axil's bit-8 registers
--------------------------------

The six bit-8 registers of u_cfg_axil (cq_base_hi[8], cq_base_lo[8],
rq_base_hi[8], rq_base_lo[8], sq_base_hi[8], ring_log2[8]) read +24.3 to
+25.7 ps, the estimate better than OpenRCX. Their paths start at
request_addr[4], clocked by cfg_clk, and end on core_clk. The split of
cq_base_hi[8] (+25.5 ps): clock +13.4 ps, data cell +13.1 ps, data wire
-1.4 ps, setup +0.5 ps.

The clock part is the cfg_clk to core_clk crossing. The estimate puts
request_addr[4]'s CLK 6.0 ps late (121.4 ps against 115.4 ps) and
cq_base_hi[8]'s CLK 19.3 ps late (284.2 ps against 265.0 ps). The two
clocks share no tree, so no CRPR takes the difference back. All 48
cfg_clk to core_clk paths of the 200 get +12.7 to +19.0 ps from their
clocks; on the bit-18 registers (ctx_data[18], -22.9 ps, and the base
registers at -29 ps) this covers 42 to 43 ps of pessimism in the data
path.

The data part comes from one net. Up to the INVx1 _125626_ the estimate
is 11.1 ps pessimistic. That inverter, at (111, 74) um, drives net
_065474_ (3 pins) and reads the table below.

==================================  ============  =======
figure                              global route  OpenRCX
==================================  ============  =======
wire capacitance (fF)               7.46          10.12
length (um), global route / drawn   41.6          43.0
capacitance per um (fF/um)          0.179         0.235
wire resistance (ohm)               773           967
INVx1 delay (ps)                    51.5          63.6
INVx1 output slew (ps)              94.5          124.3
next cell, AO32x1 (ps)              46.9          52.1
==================================  ============  =======

The route is as long as the drawn wire (the route from the guides of
run17's final database, 35.3 um of it on M6). The layer values price the
drawn wire (26.7 um on M6, 11.5 um on M4) at 6.9 fF; OpenRCX reads
10.12 fF, 47% more. The weak inverter turns the 2.7 fF into 12.1 ps, and
its slower slew adds 5.2 ps at the next cell: 17.8 ps toward the
estimate. Net net4521, behind another INVx1, adds 5.1 ps the same way
(4.01 fF against 4.80 fF). The data nets of the path sum to 45.8 fF in
the estimate and 46.6 fF in OpenRCX: the sum hides that the excess sits
mostly on strong drivers early in the path and the shortfall on two weak
inverters late in it. The cause is capacitance per um on single nets,
carried on by slew. Resistance is not: the wire delay of _065474_ is
1.0 ps in the estimate against 1.4 ps in OpenRCX. The tightest
global-route area of run17, 109% of what detailed routing can fill at
(88.9, 74.1) to (91.2, 76.4) um in the route stage's log, lies 20 um west
of the inverter.

1.5 Clock nets
--------------

The 200 paths pass 98 clock nets. The table below compares, by routing
rule, their wire capacitance in the estimate, in OpenRCX and at the layer
values times the drawn length, their resistance, and their lengths
(global route from the route guides, drawn from the DEF).

==========  ====  ========  =======  ============  ==========  ==========  ============
rule        nets  estimate  OpenRCX  layer values  resistance  resistance  length
                  (fF)      (fF)     on drawn      estimate    OpenRCX     global route
                                     wire (fF)     (kohm)      (kohm)      / drawn (um)
==========  ====  ========  =======  ============  ==========  ==========  ============
CTS_NDR_0   15    219.6     182.9    244.2         31.6        25.4        1,433 / 1,440
default     83    595.3     489.3    592.6         136.8       131.9       3,535 / 3,627
==========  ====  ========  =======  ============  ==========  ==========  ============

Findings:

* The non-default rule CTS_NDR_0 keeps the default width and doubles the
  spacing. It is on 24 nets of the DEF, the root and trunk nets of
  core_clk, cfg_clk and pt_clk and one leaf net, and on 15 of the 98 nets
  here. The other leaf nets are on the default rule.
* The estimate reads 20% more capacitance than OpenRCX on the rule's
  nets and 22% more on the leaf nets. The global routes are as long as
  the drawn wires on both.
* OpenRCX reads less per um of drawn clock wire than the layer values
  give: 25% less on the rule's nets (0.127 against 0.170 fF/um), 17% less
  on the leaf nets (0.135 against 0.163 fF/um). The double spacing can
  account for the 8 points between the two; the rest holds for clock
  wire on the default rule too. One value a layer, fitted to all nets,
  prices clock wire 17% to 25% high.
* The estimate reads 25% more resistance on the rule's nets: their global
  routes lay 1,119 um on M4 and M5, where the drawn trunks lie 1,219 um on
  M6 and M7, whose resistance per um is about two thirds of M4's and M5's.
* The clock parts explain 28% of the spread of the slack differences over
  the 200 paths (covariance with the difference over its variance:
  launch 0.48, capture -0.17, CRPR -0.03); the data parts explain 71%
  (cell 0.59, wire 0.13). The spread of the clock parts is the crossing
  of Section 1.4: +14.0 ps on average on the cfg_clk to core_clk paths,
  +0.2 ps on the core_clk registers. With the clock parts taken out, the
  differences would span -64.1 to +12.2 ps (76.3 ps) instead of -56.9 to
  +25.7 ps (82.6 ps), and 42 paths would lie outside 30 ps instead of 21:
  the clock excess hides pessimism in the data paths of the cfg_clk
  paths. Pricing the clock nets right narrows the spread by 6 ps and does
  not meet the rule alone.

Excerpts: ``run18/diag_clock_nets.tsv`` (a row a clock net),
``run18/diag_clock_rules.tsv`` (by rule, with lengths by layer).

1.6 Where the long paths run
----------------------------

The table below gives, for the 21 paths outside 30 ps, the mean length of
their data nets (the half perimeter of each drawn wire's bounding box,
the drawn wire, the global route from the guides) and their wire
capacitance three ways.

============================  =====  ====  ======  ======  ======  ========  =======  ============  ============
paths                         count  nets  box     drawn   global  estimate  OpenRCX  layer values  over the WQE
                                           (um)    (um)    route   (fF)      (fF)     on drawn      pair (um)
                                                           (um)                       wire (fF)
============================  =====  ====  ======  ======  ======  ========  =======  ============  ============
u_wqe_hi address              8      29    609     633     629     107.7     89.6     103.1         0 to 16.9
walk and retire registers     4      30    573     623     614     101.2     88.2     104.2         0
u_wrid address                2      37    362     406     406     63.8      54.0     65.4          0
sq_order's sq_cqe             3      40    356     408     403     67.4      58.9     65.4          16.8
clock-gate enables            4      35    286     293     296     54.2      46.8     45.3          33.7
all 255 nets, each once       -      255   5,513   5,759   5,711   962.7     814.7    942.3         118.1
============================  =====  ====  ======  ======  ======  ========  =======  ============  ============

Findings:

* The global routes are not longer than the drawn wires: on the 255 nets
  they total 5,711 um against 5,759 um, and each path lies within -2% to
  +1%. ``report_wire_length`` gives 6,407 um for the same global routes,
  since it adds one gcell (0.57 um) to each wire; a comparison of lengths
  made that way reads the global routes 11% long.
* The global routes lay more wire low: 1,878 um on M2 to M4 against
  1,241 um drawn, and 2,918 um on M6 and M7 against 3,667 um drawn. At
  the layer values this moves little (927.6 fF on the routes, 942.3 fF on
  the drawn wires).
* The estimate's excess on these nets (+148 fF, +18%) adds up from three
  terms. OpenRCX reads 128 fF (13.5%) less than the layer values on the
  drawn wires: the price per um, on the long WQE pool and sq_order paths
  (u_wqe_hi addr_in[5]: 86.1 fF against 99.0 fF). The estimate reads
  35 fF more than the layer values of its own routes, most on nets with
  many pins (3.7 fF on the 7-pin net _020059_); this term carries the
  clock-gate paths, where OpenRCX agrees with the layer values. The
  routes' lower layers give back 15 fF.
* The drawn wires follow their bounding boxes: 2% to 15% longer, 4.5% on
  the 255 nets. The paths are long because their cells lie far apart, up
  to 630 um of box, not because the wires detour. The largest detours of
  drawn wire lie in the west quarter of the block, x 7 to 71 um and y 42
  to 146 um: net21658 of the sq_cqe paths (72.1 um drawn in a 38.5 um
  box), net13433 of the walk and retire paths (47.6 um in 25.7 um), and
  net21876, net21812 and net21883 of the u_wqe_hi address paths. From
  there the paths run north-east to the WQE pair.
* Wire over the WQE pair is a small share of these paths: 7 of the 255
  nets, 118 um in all. The u_wqe_hi address paths reach the macro's
  address pins round the north of u_wqe_lo and down the 18 um channel
  between the two macros.

The picture ``run18/diag_crossings.png`` shows the ten macros, the nets of
the 21 paths (orange) and the nets with drawn wire over the WQE pair
(blue). Excerpts: ``run18/diag_detour_paths.tsv`` (a row a path, and one
for the 255 nets), ``run18/diag_detour_nets.tsv`` (the 40 nets whose
drawn wire detours most, with layers and bounding boxes).

1.7 Nets over the WQE pair
--------------------------

805 nets have more than 2 um of drawn wire over u_wqe_lo or u_wqe_hi
(x 180.8 to 232.3 um, y 110.8 to 194.8 um), 16.7 mm in all. The table
below counts them by layer; a net on two layers counts on each.

=====  ====  ==============
layer  nets  wire over the
             pair (um)
=====  ====  ==============
M2     0     0
M3     0     0
M4     0     1
M5     170   2,460
M6     754   13,014
M7     67    1,251
=====  ====  ==============

The table below gives the units that the largest groups join. Units are
read from the hierarchical names of the cells on each net, looked for
through buffers and inverters; a macro pin is named with its bus.

=================================================================  ====
units joined                                                       nets
=================================================================  ====
only cells with synthesized names (no unit in the names)           251
u_axi_master and u_wqe_hi's wd_in                                  117
u_sq_order and u_wrid's rd_out                                     51
within u_rx_match                                                  48
within u_axi_master                                                43
u_wqe_cache and u_wqe_lo's rd_out                                  39
u_axi_master and u_rx_match                                        35
within u_wqe_cache                                                 23
u_wqe_lo's wd_in                                                   21
within u_ctx_pipe                                                  20
u_ctx_pipe and u_rx_match                                          20
=================================================================  ====

Findings:

* M6 carries 78% of the wire over the pair. The AXI4 read ports
  m_axi_rdata stand on the east edge beside u_wqe_hi (x 248.2 um, y 123.9
  to 199.3 um); their own nets end at buffers there and cross neither
  macro. The fill data that u_axi_master makes from them crosses
  u_wqe_hi to its wd_in pins: 117 nets, 2.0 mm of wire over the pair.
* Read data of u_wrid (51 nets) and of u_wqe_lo (39 nets), u_rx_match's
  own logic (48 nets) and u_axi_master's (43 nets) cross the pair too.
  The WQE pair is a through route for the north-east of the block, not
  only for the AXI4 read channel.

Excerpt: ``run18/diag_wqe_crossings.tsv``.

1.8 Summary
-----------

* The slack differences come from the data paths: 71% of their spread,
  through cell delays that follow the estimate's extra wire capacitance
  (+15% on the data nets of the 200 paths, +18% on those of the 21 paths
  outside).
* On the long paths the global routes are as long as the drawn wires.
  The excess is the price per um: OpenRCX reads 13.5% less than the layer
  values on the drawn wires of these paths, and the estimate adds a
  little more on nets with many pins.
* The clock-gate enables are data-path pessimism (-33.3 ps of -37.0 ps);
  their early capture point costs only -1.2 ps.
* u_cfg_axil's bit-8 optimism is half clock, half one net: the cfg_clk
  to core_clk crossing gives +13.4 ps, and net _065474_, where OpenRCX
  reads 47% more than the layer values, gives +17.8 ps through a weak
  driver and its slew.
* The estimate reads 20% to 22% more capacitance than OpenRCX on the
  clock nets of the paths, on both routing rules. This shifts the
  cfg_clk to core_clk paths by +14 ps and accounts for 28% of the spread.
* 805 nets cross the WQE pair, 754 of them on M6. The largest group with
  a named unit is u_axi_master's fill data to u_wqe_hi's wd_in
  (117 nets).

2. Floorplan from the data flow
===============================

2.1 The change
--------------

The WQE pair keeps its place at the north-east, its orientations
(u_wqe_lo MY, u_wqe_hi R0) and its 18 um channel. Its pins face the
channel, so a wire from the east edge reaches them only across u_wqe_hi,
on M6, or through one of the channel's two ends. The north end lies 12 um
below the north edge. The south end opens onto the free middle of the
east side. So the east pin groups move below the pair, and no pin stands
beside it (Specification, Sections 9.3 and 9.4):

* AXI4 write channels beside the CQ pair, y 2.0 to 58.8 um, as before;
* placement done, placement commands, doorbells and AXI4 read channels
  between the CQ pair and the WQE pair, y 58.8 to 108.8 um, each on a
  share by its pin count. The AXI4 read channels, 348 pins, take the top
  of that stretch, just below u_wqe_hi.

The read data was meant to run west under u_wqe_hi and enter the channel
from its south end; Section 2.3 gives what placement made of it. Outline
(1.2:1), 52% starting utilization, die area and every pin side are
unchanged.

Three more changes go with it:

* db_ready is a gate of three context-pipeline registers with no register
  of its own (u_rq_lane and u_sq_lane sweep_done, u_ctx_pipe
  doorbell_valid). In run17 its gate stood at x 111 um and 134 um of wire
  ran to the pin. The seven cells of its cone now go into a 10 um box by
  the pin, before global placement.
* The pt_out inverters (QN of the second stage to the port) join the
  second stage's box before global placement, with the registers. Joined
  after global placement (t17d, t18b), they overflowed global route.
* The via stacks from the M9 straps to the macros' M4 supply pins stand
  on every second pin row, and on every fourth over the WQE pair (they
  stood on every row). Each stack's pads take M6 tracks in its strap
  column, and M6 is the only horizontal layer over a macro. The logic in
  the WQE channel talks to the logic west of u_wqe_lo across it, and
  global route overflowed at u_wqe_lo's strap columns near its south end
  in most trials with denser stacks (table below).

2.2 Trials
----------

Each trial ran from run17's synthesized netlist in a working tree of its
own, through the flow to the final database; trials that overflowed
global route stopped there, as the flow does. The table below gives them
in order. Slack is the flow's worst setup slack of core_clk at SS; place
gives the slack after placement and the loss to the clock tree.

=====  ===========================================  ==============  ============  ==========
trial  change against the trial before              global route    place (ps)    final (ps)
                                                    overflow
=====  ===========================================  ==============  ============  ==========
t19a   all east pins below the WQE pair, read pins  2 tracks at     -             -
       at the top; db_ready box                     u_cqe_stage
t19    only the AXI4 write pins beside the CQ       18 tracks over  -             -
       pair                                         u_wqe_lo
t19b   t19 with the pair 10 um lower                11 tracks       -             -
t19c   t19 with the read pins at the bottom of      3 tracks over   -             -
       their stretch                                u_wqe_lo
t19d   t19c, stacks on every second row             1 track, band   -             -
t19e   t19, stacks on every second row              2 tracks, band  -             -
t19f   t19d, pt_out inverters in the box            none            106.8 / 74.0  6.0
t19g   t19e, pt_out inverters in the box            none            77.9 / 42.8   6.1
=====  ===========================================  ==============  ============  ==========

"band" is the pass-through band at its south end, on pt_out wires. t19g is
the floorplan that the flow keeps. Its stage margins pass, but its final
slack on the flow's extraction is 6.1 ps against run17's 40.4 ps, and
global route to routing loses 22.4 ps.

The trials of Section 3 went on from t19g with the layer RC fitted to it.
Four of their changes stay in the flow. The table below gives the trials
that led to them; "fit" names the layout whose extraction the layer RC was
fitted to, and "ranges" marks a trial whose long nets on the 400 worst
paths were held to M4 to M7.

=====  ==============================================  ===========  ============  =====
trial  flow                                            global       place (ps)    final
                                                       route                      (ps)
=====  ==============================================  ===========  ============  =====
t20    t19g, fit t19g                                  2 tracks     -             -
                                                       over
                                                       u_wqe_lo
t21    t19g, ranges                                    none         77.9 / 42.8   13.6
t22    t20, ranges                                     none         69.5 / 38.5   12.0
t23    t22, stacks on every third row                  none         46.8 / 15.1   2.7
t24    t22, fit t22 less 4.9%                          1 track,     -             -
                                                       band
t25    t19g, fit t19g less 4.9%                        none         40.0 / 2.5    1.8
t26    t20, stacks on every third row                  none         46.8 / 15.1   20.1
t27    t26, placement repair to 55 ps                  none         94.3 / 63.5   23.0
t28    t20, placement repair to 55 ps                  none         83.8 / 52.5   31.8
t29    t28, placement repair to 50 ps                  none         90.9 / 57.0   31.8
t30    t27, placement repair to 50 ps                  1 track,     -             -
                                                       band
t31    t28, fit t28                                    2 tracks     -             -
                                                       over
                                                       u_wqe_lo
t32    t31, stacks on every fourth row over the WQE    none         50.8 / 18.2   0.9
       pair
t33    t28, stacks on every fourth row over the WQE    none         78.6 / 47.7   8.9
       pair
t34    t33, fit t33                                    none         53.5 / 2.9    26.4
t35    t34, repair to 70 ps, again after legalizing    2 tracks,    -             -
                                                       band (north)
t36    t35, other logic at most 30% of the band        none         105.0 / 69.1  43.1
=====  ==============================================  ===========  ============  =====

What each step showed:

* Stacks. Global route overflowed at u_wqe_lo's strap columns, 4 um to
  10 um above its south end, in t19, t19c, t20 and t31: the logic in the
  WQE channel joins the logic west of u_wqe_lo across it. Stacks on every
  fourth pin row over the WQE pair, every second elsewhere, removed it
  (t33 to t36).
* Layer ranges (t21 to t23) made requirement 3 worse: 71 paths outside
  30 ps on t21 against 41 on t19g with the same layer RC. On M4 to M7 the
  long nets are priced at values that OpenRCX does not reach on them
  (Section 1.6). They were dropped.
* Placement repair. At an aim of 30 ps the placed block kept 40.0 to
  46.8 ps (t23, t25, t26), under the 50 ps margin. The tree's hold repair
  spends setup down to its own 30 ps margin, so the loss to the tree is
  what placement leaves above about 31 ps: 47.7 to 69.1 ps at aims of 50
  to 70 ps. Legalizing took t34's worst path from +80.4 to +53.5 ps. The
  flow now repairs to the margin twice, on the global placement and on
  the legal places, and the margin is 70 ps, above the largest loss
  measured (Specification, Section 9.8).
* Band. In t35 other logic filled 53% of the pass-through band between
  the boxes (2,900 um2), and global route overflowed on vertical tracks
  below the north box; t19d and t19e overflowed at its south end. Global
  placement now fills at most 30% of it (Specification, Section 9.2).

t36 is run18: the working tree of the release commit rebuilt it with the
same figures (Section 5).


2.3 The read data, and the paths outside 30 ps, before and after
----------------------------------------------------------------

The read data still crosses u_wqe_hi. Placement put 135 of the 194 read
registers r_main_data (and 140 of the 194 r_skid_data) in the 16 um strip
between u_wqe_hi and the east edge, 32 in the channel and 27 south of the
pair. The fill data then runs from that strip across u_wqe_hi to its
write pins. The nets that lie both ahead of the m_axi_rdata ports and
behind the pair's write pins (through up to seven cells) were measured for
drawn wire more than 1 um inside either macro, with a script that is not
in the repository. The table below gives the result.

=====  =============  ==========================  ======================
run    nets           nets with over 2 um of      wire over the pair,
                      wire over the pair          M5 / M6 / M7 (um)
=====  =============  ==========================  ======================
run17  1,380          166                         92 / 2,447 / 84
run18  1,292          147                         209 / 2,141 / 9
=====  =============  ==========================  ======================

Moving the pins removed 13% of the M6 wire over the pair on these nets.
The registers follow their loads, the pair's write pins, and the strip
beside u_wqe_hi is the nearest free room. Keeping the strip free of them
is the next change. Trial t38, made after the fresh-clone run from commit
94d3bf7, blocked the strip (from u_wqe_hi's east edge to the core's, and
from its south end to the core's top) during global placement only. Its
placement put 190 of the 194 r_main_data registers in the channel and
none beside u_wqe_hi, but global route overflowed by 1 track at (107.2,
110.0) um, in the middle of the core, and the flow stopped there. It is
not in the flow.


``scripts/path_wire.tcl`` sums the drawn wire of the worst setup path at SS
to each endpoint that lay outside 30 ps on run17, on run17's final
database with sign-off's SPEF of it and on run18's with its own. The
table below gives the wire in um (excerpts ``run18/path_wire_run17.tsv``
and ``run18/path_wire_run18.tsv``).

============================================  ======  ======  ======
endpoint                                      run17   run18   change
============================================  ======  ======  ======
clockgate$_280 to $_283, ENA                  292.1   148.2   -49%
                                              to      to      to
                                              294.1   148.9   -50%
u_wrid addr_in[2]                             407.3   413.5   +2%
u_wqe_cache retire_held_entry[0]              551.4   452.0   -18%
u_wqe_cache retire_held_entry[1]              551.2   535.3   -3%
u_wqe_cache retire_held_entry[2]              545.6   536.0   -2%
u_wqe_cache walk_entry[0]                     552.8   478.2   -13%
u_wqe_hi addr_in[0]                           616.9   584.1   -5%
u_wqe_hi addr_in[1]                           629.1   604.0   -4%
u_wqe_hi addr_in[2]                           629.3   590.9   -6%
u_wqe_hi addr_in[3]                           681.7   598.0   -12%
u_wqe_hi addr_in[4]                           658.3   621.3   -6%
u_wqe_hi addr_in[5]                           645.9   629.8   -2%
u_wqe_hi addr_in[6]                           675.4   589.4   -13%
u_wqe_hi addr_in[7]                           656.4   609.4   -7%
============================================  ======  ======  ======

Only the clock-gate enables lose most of their wire. The other paths run
through the WQE pool's flop arrays: on run18 they start at its
entry_written registers (on run17 at u_rx_match's m_pool and
u_cpl_order's queue_head) and end at the pair or at registers 17 to
121 um from their start, yet carry 410 to 630 um of wire, because their
cells lie far apart. The WQE pool has about 9,700 registers, spread over
the core by placement; no change of the pair's place or of the pins
brings them near its pins.

db_ready's path now has 3.7 ps of wire delay (run16: 37 ps) and its
output net is short. The view check still reads its late arc 4.10 to
8.90 ps above the block's own timing (Section 5), so the wire was not the
cause of that difference.

3. Layer RC on the new layout
=============================

3.1 The estimate's own choices
------------------------------

The layout tool offers three choices that bear on global-route estimates,
and two per-net controls (its commands are in *Tools of the qpe flow*,
Section 3.6). They were read against the paths of Section 1 on run17's
final database, with the layer RC of the flow and sign-off's OpenRCX SPEF,
before the first round. The table below gives the result.

=====================================================  ==============  ============
estimate                                               paths outside   largest
                                                       30 ps of 200    difference
=====================================================  ==============  ============
taut routes, priced by the layer RC (the flow's)       18              -48.7 ps
gcell centres, clock trunks priced as by OpenROAD      168             -94.8 ps
OpenROAD's model, without the extraction rules         168             -94.8 ps
=====================================================  ==============  ============

The flow keeps its estimate. The extraction rules' forecast follows the
layout tool's own extractor, which reads 8.6% more than OpenRCX (record
*Requirement 3 on run16*, Section 2), so it was not tried again.

Of the per-net controls, a length bound serves nets that must stay short
whatever they cost; the paths of Section 1 are long because their cells
lie far apart, and a bound would only move the cost. A layer range was
tried on the long nets of the 400 worst paths (M4 to M7, trials t21 to
t23): it made the rule worse, since OpenRCX prices these nets below the
layer values on every upper layer (Section 1.6). It is not in the flow.

3.2 Rounds
----------

Each round fits the layer RC (``scripts/layer_rc.py fit``) to an OpenRCX
SPEF of a final layout made by ``scripts/openrcx.tcl`` with sign-off's
LEFs, rules and cut resistances, builds the block again with that fit, and
judges both rules on the new build with an OpenRCX SPEF of it. The table
below gives the layouts in order. The capacitance column gives the layer
furthest from extraction; the slack columns give the paths of the 200
worst whose global-route slack lies more than 30 ps from the extracted
slack, and the largest difference.

======  =============================  ============  ==============  ============  =========
layout  layer RC                       worst layer   paths outside   largest       stage
                                                     30 ps           difference    margins
======  =============================  ============  ==============  ============  =========
run17   fitted to run10                M7 +5.40%     18              -48.7 ps      met
t19g    fitted to run10                M7 +11.73%    41              -46.6 ps      met
t33     round 1: fitted to t19g        M7 -5.01%     40              -47.0 ps      met
t34     round 2: fitted to t33         M7 +3.84%     131             -59.3 ps      placement
                                       (all within                                 53.5 ps
                                       5%)                                         under 65
run18   round 2, flow of Section 2     M7 +5.81%     50              -74.2 ps      met
======  =============================  ============  ==============  ============  =========

run17's figures are sign-off's SPEF; the others are ``scripts/openrcx.tcl``.
run18's figures on sign-off's own SPEF are in Section 5.

Neither rule holds on the build that a fit makes, and the fit therefore
does not hold:

* M7's capacitance per um in OpenRCX moves between layouts of the same
  floorplan by more than the rule's width: 0.1584 fF/um on run18, 0.1597
  on t19g, 0.1614 on t34, 0.1683 on t33, 0.1696 on t28, 0.1706 on t22 and
  0.1739 on t25 (9.8% from the lowest to the highest). M7 carries 8% of
  the wire, on long nets whose neighbours change with the placement. One
  value that is within 5% of each is not guaranteed, and the round-2 fit
  met it on t34 and missed it on run18.
* The slack rule moves the other way from the capacitance rule. The paths
  outside carry 300 to 680 um of wire on nets that OpenRCX prices 13.5%
  below the layer values (Section 1.6); a fit of all nets raises their
  price (t19g: 41 paths outside with the run10 values, 52 with the values
  fitted to t19g itself). Four layouts of this floorplan gave 40 to 131
  paths outside with their fits. With every value 4.9% below extraction,
  the lowest that the capacitance rule allows, t25 had 7 paths outside
  (-42.8 ps) and M7 -12.44% on its own layout.

Two rounds were run, as the limit allows. Requirement 3 stays open in
signoff/pending with run17's figures as the best.

4. Review findings on release 1.1
=================================

4.1 R-6: the tools' names
-------------------------

Outside tools/, the README, the specification, the hand-off document, the
run records, the layout scripts' comments and the RC slack table's header
speak of synthesis, the layout tool, its extraction and timer, the
simulator and equivalence, and point to *Tools of the qpe flow*. The
Makefile target is named equivalence; its recipe is tools/'s, and the
target fails when tools/ gives none. Excerpt lines that carried a tool's
command line lose it; no measured figure changed. A search of the tree
outside tools/ for the four names finds nothing, and ``make test`` passed
on a clone with the change (403 s, with other runs on the machine).

4.2 R-7: hold buffers of the tree and of the ECO
------------------------------------------------

``make hold-buffers`` (``scripts/hold_buffers.tcl``) takes the hold
buffers of a stage as the instances named holdN, the name that hold repair
gives, that the database before it lacks, and classes each by the worst
hold path through it at FF: its capture clock, and its endpoint's unit or,
for a path from an input, its port group. The table below gives run17's
totals (excerpt ``run17/hold_buffers.tsv``).

==========  ==========  =====
clock       clock tree  ECO
==========  ==========  =====
core_clk    3,463       3,011
pt_clk      37          43
cfg_clk     1           18
total       3,501       3,072
==========  ==========  =====

By unit, the ECO's buffers serve u_rx_path (1,476), u_cpl_path (1,336),
u_axi_master (128), pt_in ports (40), u_desc_ingress and u_cfg_axil (34
each) and others; the tree's serve u_rx_path (1,431), u_cpl_path (1,090),
the m_axi ports (385), u_cfg_axil (296) and the db ports (92). Each ECO
buffer drives one endpoint. On the route extraction at FF, 8 of those
endpoints were under the 10 ps margin, 1,899 at 10 to 15 ps and 1,165 at
15 to 20 ps: 99.7% of the buffers pad endpoints that met the margin. The
route stage adds 3,727 more, which the table does not class.

The margin is not derived from the measured gap. Its stated basis is one
endpoint of run11, where the flow read hold at FF 4.4 ps above sign-off
(+9.6 against +5.2 ps), so that 10 ps would leave 5 ps at sign-off. Since
the flow's extraction returned to the layout tool, the gap (flow minus
sign-off) was +0.7 ps on run15, -0.1 ps on run16 and -0.1 ps on run17;
by the comment's own rule that gives 4.9 to 5.7 ps. This is a report; the
margin is unchanged, and the recovery is later work. run18's figures are
in Section 5.

4.3 R-8: the hand-off parasitics
--------------------------------

``make handoff`` now copies sign-off's OpenRCX SPEF of each corner, writes
that corner's Liberty view with it, and ``make check-views`` times the
block on the same SPEF. It stops with a message when no sign-off run left
the SPEFs. On run17's build only the three Liberty views and the three
SPEFs changed; db_ready's check-views figures moved by 0.2 ps or less
(SS +10.29, TT +7.52, FF +6.17 ps). The layout tool's extraction reads
8.6% more net capacitance than OpenRCX on run17 (203.1 against
187.1 pF); the integration notes, Section 10, give it by corner. The
hand-off copies whatever SPEF the sign-off folder holds, and does not
prove that it is an extraction of the same layout: a stale sign-off
folder would be handed off. The release procedure runs ``make signoff``
first, on the same build.

4.4 Instance counts
-------------------

``runs/run17/vt_share.tsv`` listed the eco stage twice (a rerun appended a
row) and counted fill cells in the eco and final rows. The table now has
one row a stage, which a rerun replaces, and counts logic instances apart
from fill, taps and macros; the SLVT share and the SLVT guard of the
repairs take the logic instances alone. run17's table is regenerated:
118,748 logic instances after the ECO, 5.23% SLVT, with 151,529 fill cells
and 7,505 taps apart. Three other tables count taps among their cells:
the placement summary, the utilization table (run17's 126,253 is 118,748
logic instances and 7,505 taps) and the floorplan check, which counts
taps apart but not fill. They are listed here and unchanged.

5. Fresh-clone run of commit 5f87040
====================================

``make signoff``, then ``make handoff``, ran on a fresh clone of commit
5f87040 with an empty build folder, alone on a machine of 15 cores
(sign-off with five jobs). ``make signoff`` took 6,265 s with the build
and ``make handoff`` 67 s; ``make check-views`` ran after them. The
flow's stages gave the databases of the working tree's run18, line for
line (the final DEFs are equal), and sign-off's record check found all
37 figures within 2% of the partial sign-off of the working tree.

5.1 Sign-off
------------

Sign-off 1.6d ended in SIGNOFF FAIL: 27 checks passed, ir failed, and
lock, frozen, antenna, rebuilt, levels and faults were not applicable
(excerpt ``run18/signoff.txt``):

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 5557 s
           fail drop/VDD: 3.8721 % (at most 3), 24.4 mV at rebuffer6897 (2.43, 178.47)
   SIGNOFF FAIL qpe (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

VDD drops 24.4 mV at the west edge of the core, by the north pass-through
box; VSS drops 14.1 mV (2.24%). run17 read 14.0 mV (2.22%) on VDD, at the
same edge by the south box, and 13.0 mV at the north box. The grid there is run17's, via for via. The
first VDD strap on M9 lies at x 10.26 um and the first VSS strap at
4.86 um, so cells west of x 10.26 um draw VDD through the rails alone.
run18's pt_clk tree put six leaf buffers in one row at y 177.1 um, x 3.0
to 9.9 um, along the box's lower edge. They draw 6.9 to 8.0 uW each
(run17's leaf buffers there, 5.0 to 5.3 uW). The largest branch current
of the VDD grid is 0.308 mA, in the stack at x 10.26 um that feeds that
corner (run17: 0.198 mA, elsewhere).

The clock buffers are not the main load there. The table below gives the
logic of x 0 to 20 um, y 170 to 180 um by kind, with its power from
sign-off's table of instances.

=====================================  ==================  ==================
cells                                  run18               run17
=====================================  ==================  ==================
repeaters (rebuffer), mostly on the    237, 0.516 mW       114, 0.206 mW
pass-through wires
pt_clk leaf buffers                    12, 0.088 mW        23, 0.114 mW
pass-through registers                 40, 0.072 mW        42, 0.070 mW
all                                    0.793 mW            0.480 mW
=====================================  ==================  ==================

Trial t37 moved the pt_clk tree's buffers into the boxes (55 buffers
whose loads all lie in one box join it after the tree is built). Its
stage margins pass (final +45.6 ps on the flow's extraction), and
sign-off's ir check alone read VDD 3.77% (23.7 mV at rebuffer6892,
2.43, 177.93 um). The repeaters of the pass-through wires, which
placement's repair and legalization packed against the north box's lower
edge, west of the first VDD strap, are the cause to remove next. t37 is
not in the flow.

The table below gives the other figures against run17's fresh-clone run.

=====================================  ================  ================
figure                                 run18             run17
=====================================  ================  ================
setup at SS, sign-off                  +63.4 ps          +59.8 ps
hold at FF, sign-off                   +10.8 ps          +11.1 ps
power at SS                            64.9 mW           65.7 mW
mutants caught, control logic          30/30, 20/20      30/30, 20/20
coverage, lines and branches           99.2%, 99.0%      99.2%, 99.0%
scan shift                             19 of 19 chains   19 of 19 chains
flow's setup at SS (its extraction)    +43.1 ps          +40.4 ps
flow's hold at FF                      +12.1 ps          +11.1 ps
core_clk skew at SS                    67.6 ps           54.6 ps
utilization after routing              60.54%            60.66%
=====================================  ================  ================

Sign-off's worst setup path runs from u_rq_lane's m_op[102] to u_rx_match's
visit_count[1]; its worst hold is the pass-through input pt_in_data[129]
at FF. The flow reads hold at FF 1.3 ps above sign-off on run18, on other
endpoints (excerpt ``run18/flow_timing.tsv``).

5.2 The project's scripts
-------------------------

The stage margins are met at every stage (excerpt
``run18/stage_margins.tsv``):

.. code-block:: text

   stage   slack_ps  margin_ps  loss_to_next_ps  result
   place   105.0     70.0       69.1             pass
   cts     35.9      30.0       -4.0             pass
   groute  39.9      30.0       -4.1             pass
   route   44.0      0.0        -                pass
   final   43.1      0.0        -                pass
   groute_to_final  -  30.0     -3.2             pass

Requirement 3 on sign-off's SPEF (excerpts ``run18/layer_rc.tsv`` and
``run18/rc_slack_final.tsv``): every layer within 0.91% but M7 (+5.81%),
and 50 of the 200 worst paths outside 30 ps, the largest -74.2 ps. The
scan shift check passes through all 19 chains. The ECO changed 3,158
cells and rerouted 6,311 nets with no router marker. ``make hold-buffers``
finds 4,019 hold buffers of the clock-tree stage and 3,060 of the ECO,
which found 5 endpoints under its 10 ps margin (excerpt
``run18/hold_buffers.tsv``).

5.3 Hand-off
------------

``make handoff`` wrote every file and ended in error on the layer RC fit
record (M7 +5.81%). ``make check-views`` found every one of the 2,398 LEF
pins equal, and four arcs outside 3 ps: db_ready's late clock-to-output
at every corner (+8.90, +5.83 and +4.10 ps at SS, TT and FF) and
plc_cmd_data[59]'s early one at SS (-3.24 ps); run17 had db_ready's
three (excerpt ``run18/check_views.txt``).

5.4 Release decision
--------------------

run18 is not release 1.2. Its sign-off fails on static IR drop, the AXI4
read data still crosses u_wqe_hi (Section 2.3), and it is not at least as
good as run17 on every other target: hold at FF is
0.3 ps lower, the view check has one more arc outside 3 ps, the placed
instances are 596 more, and requirement 3 reads worse (M7 +5.81% against
+5.40%, 50 paths outside against 18). Release 1.1 (commit 1a551c9) stays
the release.
