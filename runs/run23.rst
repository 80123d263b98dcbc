.. ===========================================================================
.. run23.rst : record of run23, the send lane's completions at the lane op
.. ===========================================================================

===================================================================
Record: run23, a send lane that holds each TCP_ACK for one cycle
===================================================================

run23 is the layout of the RTL of commit 03a143a with the flow of commit
35d544d. The RTL changes sq_order so that a TCP_ACK, an SQ doorbell or a
send-lane visit of a QP with requests outstanding holds the send lane's
modify stage for one cycle instead of a walk of 5 cycles or more (design
review, finding F-13). The flow pads the cells at overfull global-route
edges and routes again, and lets detailed routing start on an edge 1 track
over that still has free tracks. The layer RC is still the round-2 fit to
trial t33.

1. RTL change
=============

Before the change, every lane op other than an SQ_REQUEST on a QP whose
WR-ID or ORT chain was not empty started a walk, and sq_mod_ready stayed
low through the walk's read, wait, decide and finish states: 5 cycles,
and 2 more for each CQE. The descriptors behind the op waited as well.

Now the op decides its QP's WR-ID head from the entry's fields, kept in
flops, against the ack_index that it leaves, and takes a complete head
from the chain in its own cycle. The completion waits in a two-entry
queue, pop_fifo, for its u_wrid word and the CQE register; its entry
frees once the CQE is built. A follow check in the next cycle asks for a
send-lane visit when the next entry completes as well. Two new bits of
each WR-ID entry, after_read and held, tell a Send or Write that a Read
holds back. The op still walks to apply a Read Response, for a flush step,
for a head taken behind a Read that no walk has yet found held, and for a
complete head with more behind it while a follow visit is pending
(Specification, Section 5.7).

The table below gives the bench figures of the new part
tests/cases/parts/send_lane_rate.case (+test=workload), in descriptors per
1,000 cycles, on the RTL of commit f39e3a5 and on that of commit 03a143a.
Each case offers its descriptors every cycle, with each placement done 1
cycle after its command.

=========  ===========================================  ==============  ==============  ======
prefix     stream                                       RTL f39e3a5     RTL 03a143a     target
=========  ===========================================  ==============  ==============  ======
ackr\_     tagged Write and TCP_ACK 0, one unsignalled  332.9           500.0           500
           Read unanswered
ackw\_     the same, one signalled Write outstanding    332.9           500.0           500
ackn\_     the same, nothing outstanding                500.0           500.0           500
sqack\_    signalled Write i, TCP_ACK i + 1             199.8           500.0           500
sqack4\_   the same on four QPs in turn                 199.8           500.0           500
sqpipe\_   two signalled Writes outstanding, each       199.8           500.0           500
           TCP_ACK covers the older
altsig\_   RX_SEGMENT, signalled SQ_REQUEST,            334.0           500.0           500
           RX_SEGMENT, TCP_ACK on one QP
alt2qp\_   the same on two QPs, descriptor by           363.2           666.2           500
           descriptor
held\_     altsig_'s stream behind an unanswered        not run         500.0           500
           unsignalled Read
dbread\_   unsignalled Writes over 16 QPs, SQ           420.9           470.5           470
           doorbells of a QP with a Read outstanding
dbnone\_   the same, nothing outstanding on the         470.5           470.5           470
           doorbell QP
=========  ===========================================  ==============  ==============  ======

The CQEs of sqack\_ and sqack4\_ leave at 250.0 per 1,000 cycles, one for
each pair, against 100.0 before. The descriptor-to-command latency of the
cases stays at 7 cycles or less (9 allowed); altsig\_ took 11 cycles
before. The other figures of the bench are unchanged: workload 500.0
descriptors and CQEs, lanes\_ 500.0, dr10_arbitration 473.7 and 484.6,
1,024-byte Sends 260.8.

The part also holds functional cases, each run on both RTLs:
ack_covers_three_writes, write_behind_unsignalled_read,
doorbell_walk_behind_read, acks_of_two_qps_back_to_back and
flush_reads_beside_completions. Every bench run passes on the RTL of
commit 03a143a, and so does a build of the bench with assertions on, which
holds the new assertions of sq_order (the follow check alone in its cycle,
no walk beside a taken completion, no free from pop_fifo in a request's
cycle).

Two faults of the first build were found by the bench and mended before
commit 7009ad5: a follow visit marked the flush visit as asked, so a send
flush stopped (dr3_write_send); and a completion without entries behind it
overwrote a pending follow visit's QP (ack_covers_three_writes). Commit
03a143a mends a third, found by reasoning: pop_fifo read no word while a
send-WQE read of a flush was in flight, so a flush stopped the other QPs'
completions and, with pop_fifo full, the send lane; now the beat waits for
an empty pop_fifo instead.

Eighteen hand mutants of the new logic were each applied to a copy of
sq_order and run through nine bench runs (workload, random, dr1, dr2, dr3,
dr6, dr8, dr10 and dr16), seventeen on the RTL of commit 7009ad5 and one
on that of commit 03a143a, where the survivors ran again. Fourteen fail a
run; one of them, pop_walk without its follow-pending term, only after
acks_of_two_qps_back_to_back was made to hold the first follow visit. One,
pop_read without its term for a flush's send-WQE read, survived on commit
7009ad5, and commit 03a143a drops that term. One, held written as 1 where
the walk finds no Read before the head, survived; by reasoning it changes
no output, since after_read is then written as 0. Two survive on commit
03a143a, after the flush case was given write backpressure and a held
descriptor stream:

* send_wqe_ready without its pop_fifo term. By reasoning, the beat and a
  u_wrid word then load the CQE register in one cycle or in two cycles in
  a row, and a CQE is lost only when the CQE writer refuses the first in
  the second cycle. flush_reads_beside_completions, with random AXI4 write
  backpressure, shows no lost CQE.
* A follow visit cleared by the grant of a flush visit.
  flush_reads_beside_completions shows no lost CQE with it.

Both stay listed as weaknesses of the bench.

2. Layout
=========

Each trial ran from synthesis through the flow at the flow's pinned thread
counts. Slack is the flow's worst setup slack of core_clk at SS.

=====  ==============================================  ================================================
trial  change                                          result
=====  ==============================================  ================================================
t61    run22's flow on a first build of the RTL        placement +122.3 ps, tree +69.5 ps; global route
       (before its follow-QP fix)                      1 track over on two edges at x = 107.2 um, under
                                                       cpl_order's queue muxes
t62    RTL of commit 7009ad5, flow of commit c22c63d   no overflow; final +94.3 ps; sign-off's slack
                                                       and electrical checks: setup +104.4 ps, hold
                                                       +9.7 ps
t63    RTL of commit 03a143a, flow of commit c22c63d   global route 1 track over on one M5 edge at
                                                       x = 53.0 um, after two rounds of padding
t64    t63, flow of commit 35d544d                     run23
=====  ==============================================  ================================================

The edge of t63 lies in the column of the grid's via stacks under the M9
strap at x = 53.46 um (capacity 8 tracks, usage 6). Two rounds of padding
of the cells within 1 um of it, padding of 4 and 8 sites, a hard placement
blockage over it, moving all 21 cells out of the column and 100 router
rounds each left the same edge 1 track over. The router reports free
tracks on it. Routed on with the diagnostic switch, the design ended
detailed routing with 0 router markers. The route stage now lets detailed
routing start on edges at most 1 track over whose usage stays below their
track count, and then fails on any router marker.

The table below gives run23's stage margins (flow's timing, ``make
check-stage-margins``, ``runs/run23/stage_margins.tsv``).

=======  ========  ==========  =====================
stage    slack     margin      loss to the next stage
=======  ========  ==========  =====================
place    126.9 ps  70 ps       43.3 ps
cts      83.6 ps   30 ps       18.2 ps
groute   65.4 ps   30 ps       -8.0 ps
route    73.4 ps   0           -
final    72.9 ps   0           -
=======  ========  ==========  =====================

Global route to the final block gains 7.5 ps. Global route ends 1 track
over on the edge of t63, before and after repair; detailed routing ends
with 0 router markers.

3. Sign-off of run23
====================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
64fb520 in the project's folder, with an empty build folder and an empty
HOME, sign-off 1.6d on five jobs, on 15 cores beside ``make test``, ``make
prove`` and short measurements, and took 6,464 s with the build. It gave
**SIGNOFF PASS**: 28 checks passed, the lock among them. The record check
wrote 69 figures (``runs/signoff.csv``) and compared none (excerpt:
``runs/run23/signoff.txt``). The make run then ended in error on the slack
rule of requirement 3 (Section 4). The build gave the same final DEF, byte
for byte, as the working tree's build of the same RTL and flow.

The table below gives the main figures of run23 against run22.

=======================================  ==================  ==================
figure                                   run23               run22
=======================================  ==================  ==================
setup at SS                              +86.8 ps            +84.2 ps
hold at FF                               +9.9 ps             +10.2 ps
power at SS (estimate)                   61.13 mW            61.41 mW
static IR drop, VDD (estimate)           2.24% (14.1 mV)     2.93% (18.5 mV)
static IR drop, VSS (estimate)           1.51% (9.52 mV)     1.58% (9.93 mV)
clock slew at TT, worst clock pin        45.6 ps (limit 60)  44.3 ps
port skew, core_clk                      33.2 ps             27.1 ps
placed instances                         115,588             111,830
die                                      51,129 um2          50,396 um2
cells after synthesis                    98,393              95,596
=======================================  ==================  ==================

rtl, equiv and gatesim pass: gatesim passes the 12 bench runs on the
synthesized and on the final netlist from four start states each. Coverage
is 98.94% of lines and 98.59% of branches. The bench runs took 100 s in
all, over the 40 s that sign-off notes. The mutant check catches 30 of 30
mutants (one more proved equivalent, one set aside) and 19 of 20 in
control logic. Control mutant 106 survived: u_rx_match.slow_read stuck at
0 in 'slow_read || next_lookup', where it loads m_next_of. By reasoning,
m_next_of then keeps the entry of an earlier lookup after a Send's slow
read of the pool head; a later RQ flush step of the QP looks the head's
next entry up once more, one cycle, and finds the same entry. No CQE
changes, and no bench case times that step. It stays listed as a weakness
of the bench.

The flow's own timing of the final block reads setup +72.9 ps at SS, 13.9
ps below sign-off's (``runs/run23/flow_timing_SS.tsv``). The clock report
gives core_clk 30,294 sinks, mean insertion 383.0 ps and skew 54.6 ps at SS
(39.3 ps at FF); cfg_clk's mean insertion is 394.5 ps
(``runs/run23/clocks_SS.tsv``). The SLVT share is 5.85% at most (route
stage) and 5.70% on the final block (``runs/run23/vt_share.tsv``).
Utilization is 52.00% at the floorplan and 60.99% on the final block.

``make test`` on a fresh clone of commit 64fb520 with an empty build folder
and an empty HOME passed in 526 s, beside this sign-off. ``make prove`` on
the same RTL ran every task as expected in 57 minutes; the lane
arbitration's wait bound holds by bounded model check to depth 110.

4. Requirement 3 and the views on run23
=======================================

The layer RC is still the round-2 fit to trial t33. On run23 the
capacitance rule is met: every layer lies within 1.6% of sign-off's
extraction, M4 at +1.54% and M7 at +1.09% (``runs/run23/layer_rc.tsv``).
The slack rule is not: 167 of the 200 worst setup paths differ by more than
30 ps between the global-route estimate and sign-off's extraction, the
largest by -50.5 ps (``runs/run23/rc_slack_head.tsv``); run22 had 27
(-58.0 ps). As before the estimate reads less slack than the extraction.
The worst paths of the estimate now end at sq_cqe, the CQE register that
the new u_wrid word loads. Requirement 3 stays open.

``make handoff`` in the fresh clone, with run23's build and sign-off,
wrote every file in 91 s and passed, its layer RC fit record with every
layer within 1.6% of extraction. ``make check-views`` on the views it wrote
fails on the two output arcs of s_axil_rdata[0] against the 3 ps
tolerance: late -9.49 ps and early -7.95 ps at SS, -6.17 and -5.79 ps at
TT, -4.17 and -4.09 ps at FF. Every other arc of 9,302 at SS and 4,506 at
TT and FF lies within 2.87 ps; db_ready and m_axi_arid[0], which failed on
run22, pass. ``make view-load``, with each driver's load held at 5 fF,
gives s_axil_rdata[0] within 0.44 ps of the view at SS, so its difference
follows the load that the block's timing sees on that driver. The cause is
not traced further.
