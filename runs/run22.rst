.. ===========================================================================
.. run22.rst : record of run22, the lane order at full rate laid out again
.. ===========================================================================

==============================================================
Record: run22, the order between the lanes at one descriptor every 2 cycles
==============================================================

run22 is the layout of the RTL of commit f39e3a5 with the flow of commit
761b63a. The RTL changes the order between the context lanes of finding F-7
so that a stream that alternates the lanes on one QP runs at one descriptor
every 2 cycles (design review, finding F-12). The flow changes the setup
that repair keeps after the clock tree and at global route, and anneals the
placement before global route. The layer RC is still the round-2 fit to
trial t33.

1. RTL change
=============

The order of F-7 held a descriptor out of its lane while the read or the
modify stage of the other lane held an earlier descriptor of its QP,
through the cycle of the decision. The stream RX_SEGMENT, SQ_REQUEST,
RX_SEGMENT, TCP_ACK on one QP then took a descriptor every 2.5 cycles.
Now a descriptor waits at dispatch only while the other lane's read stage
holds the earlier one. Dispatched while the other lane's modify stage holds
it, the descriptor carries a wait flag and waits in its own modify stage
until 2 cycles after the earlier one's decision (Specification, Section
5.2). rx_match also registers the send lane's error event.

The table below gives the bench figures of the new case
lane_alternation_rate (+test=workload) before and after the change.

==================================  ===================  ==================
figure                              RTL of 2b63c12       RTL of f39e3a5
==================================  ===================  ==================
descriptors per 1,000 cycles        400.1 (BENCH FAIL)   500.0
descriptor to placement command     9 cycles             7 cycles
==================================  ===================  ==================

The other rate figures of the bench are unchanged: workload 500.0
descriptors and CQEs, dr10_arbitration 473.7 and 484.6, 1,024-byte Sends
260.8, late dones 500.0. Each of two mutations of the change fails
+test=dr3_write_send: the modify stage without its wait, and m_in_error
without the send lane's error event. Synthesis gives 95,596 cells in
sign-off's count, 382 fewer than run21's RTL.

2. Trials
=========

Each trial ran from the stage named through the flow at the flow's pinned
thread counts. Slack is the flow's worst setup slack of core_clk at SS.

=====  ==============================================  ================================================
trial  change                                          result
=====  ==============================================  ================================================
t59    run21's flow (commit 2b63c12) on the new RTL    placement +145.1 ps, tree +56.1 ps: a loss of
                                                       89.0 ps over the placement margin of 70 ps;
                                                       final +69.3 ps, no overflow
t59a   t59, hold repair after the tree keeps the       tree +87.1 ps; global route 1 track over on
       placed slack less 70 ps plus 5 ps (80.1 ps)     two M3 edges at x = 107.2 um
t59b   t59a, 100 global-route rounds                   the same two edges over
t59c   t59a, improve_placement before global route     no overflow; global route +51.6 ps, a loss of
                                                       35.5 ps over the tree's margin of 30 ps
t59d   t59a, improve_placement after the tree's hold   tree +92.6 ps; the same M3 edge over, and
       repair, setup repair aimed at 80.1 ps           one horizontal edge below u_wqe_hi
t60    t59c, setup repair after the tree and at        run22
       global route aimed at the same rule
=====  ==============================================  ================================================

The placement of the new netlist reads +145.1 ps, 47.3 ps above run21's.
After the tree, setup repair reported +89.3 ps before hold repair. Hold
repair then spent setup down to the tree's own 30 ps margin: the worst
path after it ran through a hold buffer (HB1xp67, 51.9 ps) on the receive
lane's m_forward, ahead of the owner logic of rx_match. Requirement 4 asks
that no stage lose more than the earlier stage's margin, so repair after the
tree and at global route now keeps the earlier slack less the earlier
margin plus 5 ps, the rule that the ECO's hold repair already kept
(Specification, Section 9.8).

The two overfull M3 edges of t59a lie in a column of the grid's M2 to M9
via stacks, which leaves 3 tracks a gcell edge, under a mux of the error
map. The router's rounds ended with the two edges each 1 track over the
adjusted capacity, with free tracks on them; more rounds did not move them.
improve_placement anneals the legal placement for wire length, timing and
room for routes, and run before global route it cleared both edges. The
global route that followed read 35.5 ps less than the tree, since setup
repair there aimed only at 35 ps; t60 aims it at the same rule.

The table below gives run22's stage margins (flow's timing, `make
check-stage-margins`, ``runs/run22/stage_margins.tsv``).

=======  ========  ==========  =====================
stage    slack     margin      loss to the next stage
=======  ========  ==========  =====================
place    145.1 ps  70 ps       60.8 ps
cts      84.3 ps   30 ps       -1.1 ps
groute   85.3 ps   30 ps       -24.1 ps
route    109.4 ps  0           -
final    75.4 ps   0           -
=======  ========  ==========  =====================

Global route to the final block loses 9.9 ps against the 30 ps margin.
Global route has no overflow before and after repair, and detailed
routing ends with 0 router markers.

3. Sign-off of run22
====================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
761b63a in the project's folder, with an empty build folder and an empty
HOME, sign-off 1.6d on five jobs, on 15 cores beside a view check and
short measurements, and took 5,453 s with the build. It gave
**SIGNOFF PASS**: 28 checks passed, the lock among them. The record check
wrote 42 figures (commit 6b63865) and compared none (excerpt:
``runs/run22/signoff.txt``). The make run then ended in error on both rules
of requirement 3 (Section 4). The build gave the same final DEF, byte for
byte, as the working tree's build of the same flow.

The table below gives the main figures of run22 against run21 and run17.

=======================================  ==================  ==================  ==================
figure                                   run22               run21               run17 (release 1.1)
=======================================  ==================  ==================  ==================
setup at SS                              +84.2 ps            +49.4 ps            +59.8 ps
hold at FF                               +10.2 ps            +9.8 ps             +11.1 ps
power at SS (estimate)                   61.41 mW            64.45 mW            65.7 mW
static IR drop, worst rail (estimate)    2.93% (18.5 mV)     2.48% (15.6 mV)     2.22%
clock slew at TT, worst clock pin        44.3 ps (limit 60)  37.1 ps             passed
placed instances                         111,830             112,450             113,761
die                                      50,396 um2          50,396 um2          51,341 um2
cells after synthesis                    95,596              95,978              -
=======================================  ==================  ==================  ==================

The worst setup path runs from the receive lane's m_forward to
u_wqe_cache's candidate_valid; the worst hold path at FF is the
pass-through input pt_in_data[182]. The worst IR drop lies at the leaf
buffer clkbuf_leaf_17_pt_clk, at (2.5, 175.2) um, in the pass-through band
on the west edge, 0.07 points under the 3% limit.

rtl proves all 30,972 registers' next states, clocks and resets, 1,207
outputs and 1,067 macro inputs equal to the RTL, with scan_en at 0. gatesim
passes the 12 bench runs on the synthesized and on the final netlist from
four start states each. Coverage is 99.08% of lines and 98.73% of
branches. The mutant check catches 30 of 30 mutants (one more proved
equivalent) and 19 of 20 in control logic, and sets aside 10 and 105 by its
rule. Control mutant 109 survived: desc_grant[0] stuck at 0 in the receive
lane's req_after_other, so that an RX_SEGMENT never waits for an
SQ_REQUEST of its QP in the send lane's modify stage. No bench case held
such a request there. Commit 1af4985 adds the case
held_write_then_sq_error_then_write, which fails with the mutant applied by
hand and passes on the RTL. The bench runs took 76 s in all, over the 40 s
that sign-off notes.

The flow's own timing of the final block reads setup +75.4 ps at SS, 8.8
ps below sign-off's (``runs/run22/flow_timing_SS.tsv``). The clock report
gives core_clk 29,668 sinks, mean insertion 336.7 ps and skew 72.4 ps at SS
(44.4 ps at FF); cfg_clk's mean insertion is 357.8 ps
(``runs/run22/clocks_SS.tsv``). Sign-off's port skew of core_clk is 27.1
ps at SS (limit 62.5 ps). The SLVT share is 5.62% at most (route stage)
and 5.47% on the final block (``runs/run22/vt_share.tsv``). Utilization is
52.00% at the floorplan and 61.05% on the final block. Repair keeps 80.1 ps
of setup after the tree, 59.3 ps at global route and 60.3 ps in the ECO.

A second ``make signoff``, on a fresh clone of commit 1af4985 (which
records the first run's figures and adds the case
held_write_then_sq_error_then_write) in the project's folder, built the
same final DEF byte for byte and gave **SIGNOFF PASS**: 29 checks passed,
the lock and the record (44 of 44 items) among them, in 6,437 s with the
build, beside ``make test`` and short measurements (excerpt:
``runs/run22/signoff_second.txt``). Its mutant check caught 30 of 30
mutants and 20 of 20 in control logic, mutant 109 by
+test=dr3_write_send. Its make run ended in error on the same two rules of
requirement 3.


4. Requirement 3 and the views on run22
=======================================

The layer RC is still the round-2 fit to trial t33. On run22 neither rule
of requirement 3 is met. M7's wire capacitance lies 5.01% below sign-off's
extraction, over the 5% limit; every other layer lies within 2.6%
(``runs/run22/layer_rc.tsv``). 27 of the 200 worst setup paths differ by
more than 30 ps between the global-route estimate and sign-off's
extraction, the largest by -58.0 ps (``runs/run22/rc_slack_head.tsv``);
run21 had 49 (-66.4 ps) and run17 18 (48.7 ps). As before the estimate
reads less slack than the extraction. Requirement 3 stays open.

``make check-views`` on run22's views (the same DEF, against the
extraction of a sign-off run of slack and electrical checks on it) fails
on three ports' output arcs, against the 3 ps tolerance: db_ready late
+3.61 ps at SS, +4.43 ps at TT and +4.23 ps at FF; s_axil_rdata[0] late
-7.29 and early -6.36 ps at SS, -4.66 and -4.32 ps at TT, -3.02 and -3.22
ps at FF; m_axi_arid[0] late -4.85 and early -4.36 ps at SS. Every other
arc of 9,302 at SS and 4,506 at TT and FF lies within 3 ps. Each view is
written in a session of its own corner. The cause is not traced.
