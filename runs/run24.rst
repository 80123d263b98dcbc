.. ===========================================================================
.. run24.rst : record of run24, the send lane's drain of completions
.. ===========================================================================

=================================================================
Record: run24, completions that leave without a send-lane slot
=================================================================

run24 is the layout of the RTL of commit 5233029 with the flow of commit
eca5301. The RTL changes sq_order so that no TCP_ACK, SQ doorbell, visit
or Read Response application holds the send lane's modify stage past its
own cycle, and so that the completions after a TCP_ACK's first leave at
one CQE every 2 cycles without a lane slot each (design review, finding
F-14). The flow holds the WQE channel's mouth thin 3 um further east.

1. RTL change
=============

On the RTL of commit 03a143a (run23) a lane op walked to apply a Read
Response and when its head completed with more entries behind it while a
follow visit was pending; each completion after a TCP_ACK's first waited
for a follow check and a send-lane visit, a slot of the lane arbitration.
Now:

* sq_order keeps the WR-ID chain head and its valid bit of every QP in
  flops (256 x 9), read for the op as it leaves the read stage. A
  configuration access of the SQ context reads and writes them.
* A drain job of the QP takes the entries after the one that the op took,
  one a step, in the cycles in which no op is in the modify stage and in
  every second cycle while an op waits there. A queue holds four jobs, at
  most one a QP; while its QP has a job, a lane op leaves the completions
  to the job and gives it the new chain, ack_index and ORT head.
* As a TCP_ACK, doorbell or visit leaves the read stage, u_ort reads its
  QP's ORT head, so that the op applies a Read Response in its own cycle
  and tells a Send or Write behind a Read from a held one. The held flag
  of the WR-ID entry and the walk's cases other than the flush step go.
* pop_fifo reads the next u_wrid word ahead of the CQE register's turn, so
  the register loads in the cycle in which the CQE writer takes the CQE
  before it.

The table below gives the bench figures of the new part
tests/cases/parts/send_lane_completions.case (+test=workload), on commit
8dd469a (RTL of commit 03a143a) and on commit 5233029, per 1,000 cycles.
Each stream is offered every cycle, with each placement done 1 cycle after
its command, AXI4 reads answered 10 cycles after the request, and write
responses 2 to 20 cycles after the write unless given.

=========  ==========================================  ==============  ==============  ======
prefix     stream                                      RTL 03a143a     RTL 5233029     target
=========  ==========================================  ==============  ==============  ======
rdu\_      unsignalled Reads and their Read Responses  200.7           500.0           500
           on one QP, one Read outstanding
rds\_      the same with signalled Reads               166.9           500.0           500
           (CQEs)                                      83.3            250.0           250
rdack\_    rdu\_ with the TCP_ACK of each Read         250.5           500.0           500
ackpr\_    two signalled Writes, TCP_ACK of both       225.1           500.0           500
           (CQEs)                                      150.5           333.7           333
ackpr4\_   the same on four QPs in turn                225.6           500.0           500
           (CQEs)                                      149.7           333.7           333
cqb20\_    CQEs of one TCP_ACK that completes 250      250.0           500.0           500
           Writes, write responses after 20 cycles
cqb29\_    the same, write responses after 29 cycles   250.0           500.0           500
cqbrnd\_   the same, after 2 to 20 cycles              250.0           500.0           500
cqbsl\_    cqb20\_'s burst beside SQ_REQUESTs of 16    472.7           500.0           470
           QPs offered every cycle (descriptors)
           (CQEs)                                      27.8            500.0           500
=========  ==========================================  ==============  ==============  ======

The rds\_ CQE window leaves out the window's first 9 CQEs, as the bursts
do. From the first CQE it read 249.0 on a build before commit 5233029: a
CQE trace showed one gap of 8 cycles between the QP's 9th and 10th CQE,
where the receive path passed three Read Responses back to back after a
gap of 3 cycles, and 4 cycles between all others. The earlier rate cases
of send_lane_rate keep their figures (500.0 descriptors each, 470.5 with
SQ doorbells waiting), and so do the workload (500.0 descriptors and
CQEs), lanes\_, ldone\_, dr10_arbitration (473.7 and 484.6) and the
1,024-byte Sends (260.8). The descriptor-to-command latency of the new
cases is 7 cycles or less.

Three faults of the first build were found by the bench and mended before
commit 5233029: a long-lived drain job rebuilt SQ indices 512 off, since
later TCP_ACKs moved ack_index past its base (a TCP_ACK that moves
ack_index now gives the job a new base); an op waiting in the modify stage
for a full job queue held the drain off, and dr1_credits, dr3_write_send
and dr8_resets stopped (the drain now takes every second cycle while an op
waits); and the CQEs of a drain left one every 4 cycles, since the u_wrid
word was read only once the CQE register was free (the word is now read
ahead). Commit 5233029 mends a fourth, found by reasoning: an op waiting
for the ORT head's word took u_ort in the drain's slot, which a job that
needed the word could then wait for without end.

Every bench run passes on commit 5233029, and so does a build of the bench
with assertions on (--assert; 13 runs, among them random with seeds 1 and
7), which holds the new assertions of sq_order: the drain only in a cycle
without a firing op, one writer of the chain heads and one user of u_ort
a cycle, no walk beside a drain job. A probe assertion that no drain step
ever comes fails that build at once, so its assertions run. The hand
mutant of run23 that survived, send_wqe_ready without its pop_fifo term,
now fails +test=workload (flush_reads_beside_completions, CQE 205 of QP
145 out of order); the other, a follow visit cleared by a flush visit's
grant, has no place in the new RTL.

2. Layout
=========

Each trial ran from synthesis through the flow at the flow's pinned thread
counts. Slack is the flow's worst setup slack of core_clk at SS.

=====  ==============================================  ================================================
trial  change                                          result
=====  ==============================================  ================================================
t65    RTL of commit 4639d6d, flow of commit 8dd469a   global route 1 track over on one M2 edge at
                                                       x = 225.7 um, y = 113.0 um, after two rounds of
                                                       padding; detailed routing not run
t66    t65, a third round of padding (2.5 um, 4        5 edges over: worse
       sites), not kept
t67    t65 routed on with the diagnostic switch        0 router markers
t68    RTL of commit 4639d6d, the mouth's held box     no overflow at the first global route; tree
       3 um past u_wqe_hi's west edge                  +71.3 ps, global route +54.5 ps, 0 markers
t69    RTL of commit 5233029, flow of commit eca5301   run24
=====  ==============================================  ================================================

The edge of t65 lies in the column of the grid's via stacks under the VDD
M9 strap at x = 225.66 to 226.86 um, 2 um below u_wqe_hi's lower edge and
1.3 um east of its west edge: capacity 30 tracks, usage 31. After the
first global route seven edges of that column, from y = 104.9 to 115.1 um,
were 1 or 2 tracks over; the first round of padding (57 cells) left one,
and the second round (5 cells) moved no cell. The cells there are
wqe_cache's link registers and clock gates, rx_match's command register and
axi_master's read data registers with their scan enables. The mouth of the
WQE channel was held thin in global placement up to u_wqe_hi's west edge;
it now reaches 3 um past it, over the via-stack column (flow/place.tcl,
place(wqe_mouth_east)).

The table below gives run24's stage margins (flow's timing, ``make
check-stage-margins``, ``runs/run24/stage_margins.tsv``).

=======  ========  ==========  =====================
stage    slack     margin      loss to the next stage
=======  ========  ==========  =====================
place    109.3 ps  70 ps       57.2 ps
cts      52.1 ps   30 ps       17.8 ps
groute   34.3 ps   30 ps       -30.6 ps
route    64.9 ps   0           -
final    63.1 ps   0           -
=======  ========  ==========  =====================

Global route to the final block gains 28.8 ps. Global route ends with no
overflow at its first pass, and detailed routing with 0 router markers.

3. Sign-off of run24
====================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
47e1fcb in the project's folder, with an empty build folder and an empty
HOME, sign-off 1.6d on five jobs, on 15 cores beside ``make test`` and the
unit proofs, and took 7,872 s with the build. It gave **SIGNOFF FAIL** on
one item: goals, die_area_um2 53,644 um2 against at most 51,350 um2. The
other 27 checks passed, the lock among them. The record check wrote 98
figures (``runs/signoff.csv``) and compared none (excerpt:
``runs/run24/signoff.txt``). The make run then ended in error on the slack
rule of requirement 3 (Section 4).

The die follows the netlist: the floorplan sizes the outline at 52%
starting utilization, 1.2 wide to 1 tall, as the requirement gives, and
the limit of 51,350 um2 is that outline for the netlist at RTL freeze
with 1.5% room. The RTL of commit 5233029 has 7,397 more cells after
synthesis than run23's; the WR-ID chain heads in flops are 3,583 of them
(a synthesis without them gave 102,217 cells and 931 um2 less area). The
item stands in signoff/pending (qpe:goals:die_area_um2); a sign-off run of
goals alone reads the row as open. A whole sign-off with the row was not
run.

The table below gives the main figures of run24 against run23.

=======================================  ==================  ==================
figure                                   run24               run23
=======================================  ==================  ==================
setup at SS                              +81.1 ps            +86.8 ps
hold at FF                               +7.2 ps             +9.9 ps
power at SS (estimate)                   62.12 mW            61.13 mW
static IR drop, VDD (estimate)           2.59% (16.3 mV)     2.24% (14.1 mV)
static IR drop, VSS (estimate)           1.44% (9.07 mV)     1.51% (9.52 mV)
clock slew at TT, worst clock pin        44.5 ps (limit 60)  45.6 ps
port skew, core_clk                      32.2 ps             33.2 ps
placed instances (placement stage)       123,875             115,588
logic cells on the final block           130,817             121,245
die                                      53,644 um2          51,129 um2
cells after synthesis                    105,790             98,393
=======================================  ==================  ==================

rtl, equiv and gatesim pass: gatesim passes the 12 bench runs on the
synthesized and on the final netlist from four start states each. Coverage
is 98.94% of lines and 98.46% of branches. The bench runs took 133 s in
all, over the 40 s that sign-off notes; the new part adds about 11 s to the
workload run. The mutant check catches 30 of 30 mutants (one more proved
equivalent, one set aside) and 20 of 20 in control logic. In
dr10_arbitration's receive_cqes_during_ack_burst, a receive CQE now sees
at most 10 more send-queue than receive CQEs start after its Send
completes (6 on run23, at most 16 allowed), since the send stream's CQEs
of one TCP_ACK now leave at the writer's full rate.

The flow's own timing of the final block reads setup +63.1 ps at SS, 17.9
ps below sign-off's (``runs/run24/flow_timing_SS.tsv``). The clock report
gives core_clk 32,637 sinks, mean insertion 325.3 ps and skew 56.5 ps at
SS (39.1 ps at FF); cfg_clk's mean insertion is 337.0 ps
(``runs/run24/clocks_SS.tsv``). The SLVT share is 6.17% at most (route
stage) and 6.02% on the final block (``runs/run24/vt_share.tsv``).
Utilization is 52.00% at the floorplan and 61.15% on the final block.

``make test`` on a fresh clone of commit 47e1fcb with an empty build folder
and an empty HOME passed in 658 s, beside this sign-off. The unit proofs of
the two units that the change touches ran on the RTL of commit 5233029:
ctx_lane_forward (prove passes, its broken variant fails as it must) and
lane_arbitration (prove and reach pass, no_restart fails as it must, the
wait bound holds by bounded model check to depth 110 in about 50 minutes).
The proofs of cpl_order and the WQE pool, whose units did not change, were
not run again.

4. Requirement 3 and the views on run24
=======================================

The layer RC is still the round-2 fit to trial t33. On run24 the
capacitance rule is met: every layer lies within 1.9% of sign-off's
extraction, M7 at +1.88% and M5 at +1.80% (``runs/run24/layer_rc.tsv``).
The slack rule is not: 74 of the 200 worst setup paths differ by more than
30 ps between the global-route estimate and sign-off's extraction, the
largest by -55.9 ps at rx_match's m_next (``runs/run24/rc_slack_head.tsv``);
run23 had 167 (-50.5 ps). As before the estimate reads less slack than the
extraction on all 200. Requirement 3 stays open.

``make handoff`` in the fresh clone, with run24's build and sign-off,
wrote every file in 91 s and passed, its layer RC fit record with every
layer within 5% of extraction. ``make check-views`` on the views it wrote
fails on the output arcs of two ports against the 3 ps tolerance:
s_axil_rdata[0], late -10.36 ps and early -8.57 ps at SS, -6.64 and -5.93
ps at TT, -4.18 and -4.86 ps at FF; and plc_cmd_data[0], late -3.47 ps
and early -3.52 ps at SS. Every other arc of 9,302 at SS and 4,506 at TT
and FF lies within 2.66 ps. The check's two bad inputs fail as they must.
The script of ``make view-load`` (scripts/view_output_load.tcl) on run24's
views, with each driver's load held at the port load, gives s_axil_rdata[0]
within 0.25 ps late and 0.04 ps early of the view at SS and plc_cmd_data[0]
within 0.59 and 0.14 ps, so their differences follow the load that the
block's timing sees on those drivers.
