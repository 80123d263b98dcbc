.. ===========================================================================
.. run20.rst : record of run20, the layout of the repairs of the faults found
..             at the ports (design review, Section 6)
.. ===========================================================================

===========================================================================
Record: run20, the repaired RTL with its clock gates through the wrapper
===========================================================================

run20 is the layout of RTL commit 3b622b5, which repairs the eleven faults
found at the ports of commit 2668b33 (design review, Section 6, F-1 to
F-11). It is a new run from synthesis, not an ECO on run19's database,
since the repair of F-11 gives every gated register a new clock net. The
flow is run19's with two changes (Section 2). The layer RC is still the
round-2 fit to trial t33.

1. The RTL
==========

The repairs change ten units. The table below gives what each repair
changes and the cells that synthesis gives, against RTL 8f1c57e.

======  =============================  ==================================================
fault   unit                           change
======  =============================  ==================================================
F-1     rx_match, wqe_cache            the chain forward takes only a take that links
F-2     sq_order                       a candidate before ack_index never moves the producer
F-3     sq_order                       a QP whose flush walk has begun completes nothing else
F-4     cqe_writer                     the CQ lane's ready counts only for its own access
F-5     axi_master                     a stray write response reaches AXI_ERROR alone
F-6     sq_order                       a refused request returns the credits it can
F-7     ctx_pipe, rx_match             a descriptor waits at dispatch behind the other
                                       lane's earlier descriptor of its QP
F-8     rx_match                       a take held off asks for another visit; a per-QP
                                       visit-wanted flag (256 flops) replaces the queue
F-9     cpl_order                      a second write port of the per-QP word
F-10    sq_order                       the WR-ID rebuild keeps the walk's starting index
F-11    every unit with registers      2,347 qpe_clock_gate instances; synthesis infers
                                       no gate
======  =============================  ==================================================

Synthesis gives 95,988 cells and 25,006.7 um2, against 96,714 cells and
25,486.0 um2 on RTL 8f1c57e.

The clock gates (F-11): the RTL instantiates qpe_clock_gate 2,347 times,
in front of the per-entry arrays, the per-QP state and the pipeline and
port registers; 23,952 of 30,659 registers sit behind a gate (78.1%),
against 25,016 (81.6%) behind the 5,880 gates that synthesis inferred
before. Synthesis infers none now. The wrapper names ICGx1_ASAP7_75t_R,
the cell of the synthesized netlist; layout resizes the gates as any cell,
and the final database holds 2,347 gates of ICGx1 to ICGx8DC, 1,851 of them ICGx2. The bench runs about twice as
slowly under the gated clocks: the runs took 58 s together in
sign-off, against 27 s at RTL 8f1c57e, over the 40 s that sign-off notes.

2. Trials
=========

Each trial ran from the synthesized netlist of RTL 3b622b5 through the flow
to the final database, at the flow's pinned thread counts. Slack is the
flow's worst setup slack of core_clk at SS. The table below gives them in
order.

=====  =============================================  ===================  ==============================================
trial  change                                         global route         result
=====  =============================================  ===================  ==============================================
t53    run19's flow                                   1 track on M2 at     stopped before detailed routing
                                                      u_wqe_hi's south-
                                                      west corner
t54    t53, that corner held to 30% in global         1 track on M4 at     stopped before detailed routing
       placement (6 um box)                           u_wqe_lo's south-
                                                      east corner
t55    the whole mouth of the WQE channel held to     none                 clock tree 86.2 ps, global route 55.0 ps: a
       30%, 6 um above and below the pair's lower                          loss of 31.1 ps against the tree's 30 ps
       edge                                                                margin (requirement 4 failed)
t56    t55, hold repair at global route and in the    none                 every stage margin met; final +79.9 ps
       ECO keeps the earlier stage's slack less its
       margin, plus 5 ps
=====  =============================================  ===================  ==============================================

t53 and t54 overflowed at the mouth of the WQE channel, where the lowest
pins of both macros start: u_wqe_lo's east edge and u_wqe_hi's west edge
carry their pins from the macro's lower edge up. The repair at global route
of t55 began at +78.2 ps; its hold repair fixed 379 endpoints with 2,867
buffers and kept setup only down to the stage's own 30 ps margin, which
left +55.0 ps. Hold repair at global route now keeps 61.2 ps (the tree's
86.2 ps less its 30 ps margin, plus 5 ps), and in the ECO 41.7 ps.
t56 is run20; `make signoff` in the working tree of commit 3bc3134 rebuilt
it with the same stage figures.

The table below gives the stage margins of run20 (flow's timing, `make
check-stage-margins`).

=======  ========  ==========  =====================
stage    slack     margin      loss to the next stage
=======  ========  ==========  =====================
place    131.1 ps  70 ps       45.0 ps
cts      86.2 ps   30 ps       19.4 ps
groute   66.7 ps   30 ps       gains 30.1 ps
route    96.8 ps   0           -
final    79.9 ps   0           -
=======  ========  ==========  =====================

Global route to the final block gains 13.2 ps against the 30 ps margin.


3. Sign-off of run20
====================

``make signoff`` ran in the working tree of commit 3bc3134 with sign-off
1.6d on five jobs, alone on 15 cores, and took 5,745 s with the build. It
gave **SIGNOFF FAIL**: 25 checks passed, and gatesim, rtl, clocks and record
failed (excerpt: ``runs/run20/signoff.txt``). The four failures and their
causes are given below.

* gatesim: dr8_resets failed on the final netlist from every start state,
  at the case scan_en_opens_the_gates, which raised scan_en for a cycle to
  open every clock gate. On a netlist with scan flops, scan_en also makes
  every flop load its chain input, so the case cannot hold on the block as
  laid out; it passes on the RTL and on the synthesized netlist, which have
  no scan flops. Commit 6c88220 removes the case. gatesim did not run again on
  run20 with that bench; the sign-off of run21 runs it on the next layout.
* rtl: the check's reader found $mem_v2 cells: 14 arrays whose entries are
  written from several gated clocks, which Yosys collects into memories
  that it cannot map to registers. Its second reader then stopped on the
  packages. The merge ced91a1 (commits b2d3b0e to f28148c) writes the 14
  arrays as packed arrays. The reader then finds no memory, and synthesis
  gives the same 95,988 cells and 25,006.7 um2, with the arrays' registers
  renamed; eqcheck proves that netlist equal to the one before. run21's
  sign-off runs the rtl check on it.
* clocks: 8 of 30,948 clock pins exceed the 60 ps clock slew at TT, the
  worst 65.4 ps: registers of wqe_fetch's read slots behind one gate,
  g_slot_read[7], an ICGx8DC that drives 32 registers within 4 by 9 um with
  no buffer below it (``runs/run20/clock_slew_TT.txt``, on the layout tool's
  extraction, 69.1 ps). The flow times SS and FF only, so no stage saw it.
  The next layout needs a bound of 16 registers behind a gate or a buffer
  below such a gate; run20 is not repaired.
* record: the figures of the new layout differ from those recorded for
  run19. Commit 296ba5d records run20's figures from this run's
  report.

The table below gives the main figures of run20 against run19 and run17.

=======================================  ==================  ==================  ==================
figure                                   run20               run19               run17 (release 1.1)
=======================================  ==================  ==================  ==================
setup at SS                              +97.8 ps            +71.8 ps            +59.8 ps
hold at FF                               +9.7 ps             +10.0 ps            +11.1 ps
power at SS (estimate)                   62.18 mW            64.48 mW            65.7 mW
static IR drop, worst rail (estimate)    2.40% (15.1 mV)     1.88% (11.8 mV)     2.22%
clock slew at TT, worst clock pin        65.4 ps (limit 60)  passed              passed
placed instances                         112,587             114,357             113,761
die                                      50,396 um2          51,341 um2          51,341 um2
cells after synthesis                    95,978              96,704              -
=======================================  ==================  ==================  ==================

The flow's own timing of the final block reads setup +79.9 ps at SS, 17.9
ps below sign-off's (``runs/run20/flow_timing_SS.tsv``). The clock report
gives core_clk 29,644 sinks, mean insertion 317.9 ps and skew 61.5 ps at SS
(32.7 ps at FF); cfg_clk's mean insertion is 317.7 ps
(``runs/run20/clocks_SS.tsv``). The ECO inserts 3,023 hold buffers, and
hold repair at global route 2,867.

4. Requirement 3 on run20
=========================

The layer RC is still the round-2 fit to trial t33. On run20 the
capacitance rule is met: every layer lies within 5% of sign-off's
extraction, M7 at -2.90% and M5 at -2.51% (``runs/run20/layer_rc.tsv``).
The slack rule is not: 189 of the 200 worst setup paths differ by more than
30 ps between the global-route estimate and sign-off's extraction, the
largest by -78.7 ps at u_ort's ce_in (``runs/run20/rc_slack_head.tsv``).
The differences are pessimistic at global route: the estimate reads less
slack than the extraction. Requirement 3 asks for both rules on one run, so
it stays open. The two rounds of fitting that the requirement allows were
spent on run18's floorplan.

5. Views, crossing and scan
===========================

``make handoff`` took 57 s and ended without error: with the capacitance
rule met, the layer RC fit record passes. ``make check-views`` passes at
every corner: 0 of 9,302 arcs at SS and 0 of 4,506 at TT and FF outside 3
ps; the view pin of db_ready carries 1.2247 fF. ``make read-crossing``: 752
read-data nets from the m_axi_rdata pins, 1 with more than 2 um over the
WQE pair, 82 um of M5 in all (run19: none). The scan shift check passes
all 19 chains of 30,948 flops, and its broken copy fails.
