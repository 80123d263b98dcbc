.. ===========================================================================
.. run21.rst : record of run21, the layout of the repaired RTL with the clock
..             slew, RTL reader and bench failures of run20 mended
.. ===========================================================================

=====================================================================
Record: run21, the repaired RTL laid out again with bounded clock gates
=====================================================================

run21 is the layout of the RTL of merge ced91a1 with the flow of commit
27fab6d. The RTL behaves as RTL 3b622b5, which repairs the faults F-1 to
F-11 (design review, Section 6); it differs only in the declaration of 14
arrays. The flow is run20's with two changes (Section 2). The layer RC is
still the round-2 fit to trial t33. run21 mends the four checks that run20
failed (record of run20, Section 3).

1. Changes from run20
=====================

The table below gives each failure of run20's sign-off and what mends it.

========  ==========================================  ==========================================
check     cause on run20                              change for run21
========  ==========================================  ==========================================
gatesim   the bench case scan_en_opens_the_gates      commit 6c88220 removes the case, which
          raised scan_en, which on a netlist with     cannot hold on a netlist with scan flops
          scan flops shifts every chain
rtl       14 arrays written an entry per gated        merge ced91a1 declares the 14 arrays as
          clock: the reader collects each into a      packed arrays; synthesis gives the same
          memory whose write ports have different     95,988 cells and 25,006.7 um2 with their
          clocks, which Yosys cannot map              registers renamed, proved equal by eqcheck
clocks    one ICGx8DC drove 32 registers with no      the clock-tree stage shares the registers
          buffer below it: 65.4 ps of clock slew at   of any gate over 16 out over BUFx4 LVT
          TT, over the 60 ps limit                    leaf buffers of at most 16 (commit d0b978a)
record    run20's figures were not recorded           commit 7f6e6b4 records run21's figures
========  ==========================================  ==========================================

2. Trials
=========

Each trial ran from synthesis through the flow at the flow's pinned thread
counts. Slack is the flow's worst setup slack of core_clk at SS.

=====  ==============================================  ================================================
trial  change                                          result
=====  ==============================================  ================================================
t57    run20's flow and RTL 3b622b5, with the clock    28 gates over 16 registers (26 of 32, 2 of 18),
       gates bounded at 16 registers                   56 leaf buffers; clock tree +74.3 ps; global
                                                       route 1 track over on one M5 edge, 7 nets for
                                                       6 tracks, before and after repair
t57a   t57, 50 rounds of congestion repair             the same edge over, after the same 14 rounds
t57b   t57, the 67 cells around the edge padded        they moved 3 um in all; the same edge over
       one site a side
t57c   t57, global route without timing weights        no overflow; global route +57.2 ps setup and
                                                       +10.0 ps hold, against +52.1 and -12.2 with
                                                       the weighted route
t58    t57c with the packed arrays (merge ced91a1)     run21
=====  ==============================================  ================================================

The weighted router keeps critical nets straight. The nets on the overfull
edge have their pins in one column of cells at x = 150.5 um; one net has 18
pins within 1.2 um of it over 36 um. Routed again in the same session
without weights, the edge stayed over; routed without weights from the
start, it did not. The route stage now routes without timing weights
(commit 27fab6d), and repair at global route answers for timing.

The renamed registers of the packed arrays give a different placement:
t57 placed the same 105,210 logic instances as run20, whose placement
read +131.1 ps, and t58 places 105,073 at +97.8 ps. The
table below gives run21's stage margins (flow's timing, `make
check-stage-margins`, ``runs/run21/stage_margins.tsv``).

=======  ========  ==========  =====================
stage    slack     margin      loss to the next stage
=======  ========  ==========  =====================
place    97.8 ps   70 ps       45.2 ps
cts      52.6 ps   30 ps       14.8 ps
groute   37.8 ps   30 ps       4.0 ps
route    33.8 ps   0           -
final    33.5 ps   0           -
=======  ========  ==========  =====================

Global route to the final block loses 4.4 ps against the 30 ps margin. On
run21 the tree builder left 8 gates over 16 registers, and the stage put
16 leaf buffers below them. Hold repair inserts 4,808 buffers after the
tree, 3,292 at global route and 3,135 in the ECO.

3. Sign-off of run21
====================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
27fab6d with an empty build folder, with sign-off 1.6d on five jobs, alone
on 15 cores, and took 5,286 s with the build. It gave **SIGNOFF PASS**: 27
checks passed. The record check wrote 40 figures and compared none, and the
lock check compared nothing, since the clone lay outside the project's
folder (excerpt: ``runs/run21/signoff.txt``). The make run then ended in
error on the layer RC slack rule of requirement 3 (Section 4).
A second ``make signoff``, on a fresh clone of commit 7f6e6b4 (which
records the first run's figures) in the project's folder, built the same
final DEF byte for byte and gave **SIGNOFF PASS**: 29 checks passed, the
lock and the record (42 of 42 items) among them, in 5,411 s with the build
(excerpt: ``runs/run21/signoff_second.txt``). Its make run ended in error
on the same layer RC slack rule.

The table below gives the main figures of run21 against run20 and run17.

=======================================  ==================  ==================  ==================
figure                                   run21               run20               run17 (release 1.1)
=======================================  ==================  ==================  ==================
setup at SS                              +49.4 ps            +97.8 ps            +59.8 ps
hold at FF                               +9.8 ps             +9.7 ps             +11.1 ps
power at SS (estimate)                   64.45 mW            62.18 mW            65.7 mW
static IR drop, worst rail (estimate)    2.48% (15.6 mV)     2.40% (15.1 mV)     2.22%
clock slew at TT, worst clock pin        37.1 ps (limit 60)  65.4 ps             passed
placed instances                         112,450             112,587             113,761
die                                      50,396 um2          50,396 um2          51,341 um2
cells after synthesis                    95,978              95,978              -
=======================================  ==================  ==================  ==================

rtl proves all 30,948 registers' next states, clocks and resets, 1,207
outputs and 1,067 macro inputs equal to the RTL, with scan_en at 0. gatesim
passes the 12 bench runs on the synthesized and on the final netlist from
four start states each. The mutant check sets aside mutants 10 and 105 by
its rule (a RAM's idle pins, unused reads, word order or scan mode) and
catches the other 30 of 30; on run20, 94 and 109 survived. The bench runs took 78 s in all, over the 40 s that
sign-off notes.

The flow's own timing of the final block reads setup +33.5 ps at SS, 15.9
ps below sign-off's (``runs/run21/flow_timing_SS.tsv``). The clock report
gives core_clk 29,644 sinks, mean insertion 342.5 ps and skew 66.3 ps at SS
(40.8 ps at FF); cfg_clk's mean insertion is 377.0 ps
(``runs/run21/clocks_SS.tsv``). Sign-off's port skew of core_clk is 24.2
ps at SS (limit 62.5 ps). The SLVT share is 4.99% at most (placement) and
3.65% on the final block (``runs/run21/vt_share.tsv``). Utilization is
52.01% at the floorplan and 62.13% on the final block.

4. Requirement 3 on run21
=========================

The layer RC is still the round-2 fit to trial t33. On run21 the
capacitance rule is met: every layer lies within 5% of sign-off's
extraction, M7 at -4.15% and M5 at -2.40% (``runs/run21/layer_rc.tsv``).
The slack rule is not: 49 of the 200 worst setup paths differ by more than
30 ps between the global-route estimate and sign-off's extraction, the
largest by -66.4 ps (``runs/run21/rc_slack_head.tsv``). As on run20 the
estimate reads less slack than the extraction. Requirement 3 asks for both
rules on one run, so it stays open.
