# Cranbrook-QPE

qpe is the iWARP queue-pair and completion engine of a 200 GbE RDMA NIC. It
caches the receive, send and completion queue state of 256 QPs and 256 CQs,
matches received Sends to posted receive WQEs, issues placement commands to
the DMA engine, puts completions back into MSN order, flushes the posted
work of a QP in error, and writes CQEs to host memory over an AXI4 master.
A 576-bit pass-through bus of the DMA block crosses it through two register
stages on its own clock. It is one flat level on the ASAP7 kit at 800 MHz,
with ten SRAM macros.

![qpe floorplan: macros, pass-through band and port groups](doc/floorplan.png)

The picture shows the floorplan of run24, drawn by
`flow/floorplan_picture.py` (`make floorplan-picture`);
`runs/run24/layout.png` shows its routing.

**qpe is not signed off.** The release is still release 1.1, commit 1a551c9
(Section 7). run24 is the layout of the RTL whose send lane takes the
completions after a TCP_ACK's first by a drain between ops, one CQE every 2
cycles without a lane slot, and applies each Read Response in its op's
cycle (design review, F-14). A whole `make signoff` from a fresh clone of
commit 47e1fcb gives **SIGNOFF FAIL** on one item, with the lock compared:
the die is 53,644 um2 against the limit of 51,350 um2, since the outline
holds 52% starting utilization and the netlist has 7,397 more cells after
synthesis than run23's. The item now stands in `signoff/pending`. The stage
margins of requirement 4 are met. Requirement 3 (layer RC) is not met:
every layer's wire capacitance lies within 1.9% of sign-off's extraction,
but 74 of the 200 worst paths differ by more than 30 ps between the
global-route estimate and sign-off's extraction. Under lane arbitration and
for Sends of more than 64 bytes the descriptor and CQE rates fall short of
500 per 1,000 cycles, and the block has about 2.5 times the planned
instances.

The table below gives each target of the specification against what run24
measured (RTL of commit 5233029, flow of commit eca5301, sign-off 1.6d, on
a fresh clone of commit 47e1fcb), with run23's figure where it differs.
The figures come from the sign-off of run24 (record of run24, Section 3)
and from the project's scripts on the same database. The rates come from
the bench runs in that sign-off; each holds only under the condition given
with it.

| target | specification | run24 | run23 | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C | core_clk 1.25 ns, 3% uncertainty, 5% OCV | +81.1 ps, TNS 0 | +86.8 ps | sign-off, func, SS |
| hold at FF | 8 ps uncertainty | +7.2 ps | +9.9 ps | sign-off, func, FF |
| descriptors per 1,000 cycles | at least 500 | 500: single-segment descriptors, each done 1 cycle after its command, no doorbell, configuration access or flush step in the window | 500 | bench, +test=workload |
| | | 500 for a stream that alternates the lanes on one QP (RX_SEGMENT, SQ_REQUEST, RX_SEGMENT, TCP_ACK), offered every cycle, each done 1 cycle after its command (F-12) | 500 | bench, +test=workload, lanes_ figures |
| | | 500 on QPs with requests outstanding: a received segment's RX_SEGMENT and TCP_ACK beside an unanswered Read or a signalled Write (ackr_, ackw_), signalled Writes with the TCP_ACKs that complete them (sqack_, sqack4_, sqpipe_), the alternating stream with signalled Writes (altsig_) and behind an unanswered Read (held_) (F-13) | 500 | bench, +test=workload, send_lane_rate part |
| | | 500 for Reads and their Read Responses on one QP, unsignalled, signalled or with the TCP_ACK of each (rdu_, rds_, rdack_), and for signalled Writes acknowledged two at a time on one QP and on four (ackpr_, ackpr4_) (F-14) | 200.7, 166.9, 250.5; 225.1, 225.6 | bench, +test=workload, send_lane_completions part |
| | | 500 beside the 250 CQEs of one TCP_ACK, SQ_REQUESTs of 16 QPs offered every cycle (cqbsl_; Specification Section 6.2 gives at least 470 with visits) (F-14) | 472.7 | bench, +test=workload, cqbsl_ figures |
| | | 470.5 for SQ_REQUESTs with SQ doorbells of a QP with a Read outstanding waiting all through the window (Specification Section 6.2 gives at least 470) (F-13) | 470.5 | bench, +test=workload, dbread_ figures |
| | | 500 with each done 2 to 4 cycles after its command, in any order (F-9) | 500 | bench, +test=workload, ldone_ figures |
| | | **missed**: 473.7 with lane slots granted to a doorbell, a configuration access and a flush step in the window (Specification Section 6.2 gives at least 470) | 473.7 | bench, +test=dr10_arbitration, arb_ figures |
| | | **missed**: 260.8 for single-segment Sends of 1,024 bytes, each with a cached WQE (one every 4 cycles at most, Specification Section 6.4) | 260.8 | bench, +test=workload, lsend_ figures |
| CQEs per 1,000 cycles | at least 500 | 500 under the conditions of the workload run above | 500 | bench, +test=workload |
| | | 500 for the 250 CQEs of one TCP_ACK, write responses 20, 29 or 2 to 20 cycles after the write, alone and beside a send-lane stream (cqb20_, cqb29_, cqbrnd_, cqbsl_) (F-14); the streams above make their own share (rds_ 250.0, ackpr_ and ackpr4_ 333.7) | 250.0 alone, 27.8 beside the stream | bench, +test=workload, send_lane_completions part |
| | | **missed**: 484.6 with lane slots granted to a doorbell, a configuration access and a flush step | 484.6 | bench, +test=dr10_arbitration |
| | | **missed**: 260.8 for single-segment Sends of 1,024 bytes | 260.8 | bench, +test=workload, lsend_ figures |
| descriptor to placement command | at most 9 cycles | 7 (7 on QPs with requests outstanding, 9 under arbitration, 17 for 1,024-byte Sends) | 7 | bench, workload and dr10_arbitration |
| send flush | every posted request completes in error | each request once, in SQ order | the same | bench, +test=dr16_send_flush |
| SLVT share | at most 28% of logic instances | 6.17% at most, any stage (route); 6.02% final | 5.85%, 5.70% | threshold-voltage count |
| placed instances | about 50,000 | **missed**: 123,875 (116,225 logic, 7,650 taps) | 115,588 | placement (open, Section 4) |
| die area | at most 51,350 um2 | **missed**: 53,644 um2 (253.746 x 211.410 um) | 51,129 um2 | floorplan, sign-off goals (open, Section 4) |
| starting utilization | 52% | 52.00%, 61.15% after routing | 52.00%, 60.99% | floorplan and final |
| layer RC, wire capacitance | within 5% of OpenRCX on every layer | every layer within 1.9% (M7 +1.88%, M5 +1.80%) | within 1.6% | against sign-off's extraction (open) |
| layer RC, slack | within 30 ps on the 200 worst paths | **missed**: 74 of 200 outside, largest 55.9 ps | 167 outside, 50.5 ps | final database against OpenRCX (open) |
| stage margins | each met, no later stage losing more | place 109.3 ps (margin 70, loss 57.2), clock tree 52.1 (30, loss 17.8), global route 34.3 (30, gains 28.8 to the final block), final 63.1 | place 126.9, final 72.9 | stage-margin check |
| global-route overflow | none | 0; detailed routing 0 markers | 1 track on one M5 edge | route stage |
| clock slew at TT | at most 60 ps | 44.5 ps | 45.6 ps | sign-off, clocks |
| clock skew, core_clk | measured only | 56.5 ps at SS, 39.1 ps at FF; mean insertion 325.3 ps at SS (cfg_clk 337.0 ps); sign-off's port skew 32.2 ps | 54.6 ps at SS | clock report |
| static IR drop | 3% per rail | 2.59% (16.3 mV) on VDD, 1.44% (9.07 mV) on VSS; an estimate with the macros' stated power | 2.24% on VDD, 1.51% on VSS | sign-off |
| power at SS | measured only | 62.12 mW, an estimate with the macros' stated power | 61.13 mW | sign-off |

## 1. Contents

| folder | what it holds |
|---|---|
| `rtl/` | the SystemVerilog RTL, one unit a file, with the macro and clock-gate simulation models in `rtl/models/` |
| `tb/` | the self-checking testbench; `tb/vectors/` holds vectors generated by the model |
| `model/` | the C++ reference model and its unit tests |
| `formal/` | Murphi models of the completion order and the unit proofs |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | technology set-up, floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing, views and hand-off stages |
| `tools/` | the tool commands, the synthesis script and the equivalence job; `tools/README.rst` names the tool of each step |
| `scripts/` | the project's own measurements and checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, hand-off document, design review table and the floorplan picture |
| `runs/` | the table of runs, a record of each run that decided something, and the routed picture and report excerpts of runs 13 to 21 |
| `tests/` | case files and the bad inputs that each own check must fail on |

## 2. Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with Verilator, Yosys with sby, OpenROAD, KLayout,
rumur and tcllib. The kit is read from `$FLOW_HOME/platforms/asap7` at
build time and never copied into the repository.

## 3. Build and test

`build/` is the work folder; it may be a link to a larger disk. `make
signoff`, then `make handoff`, rebuilds every result from the committed
files into `build/qpe` and judges it: technology set-up, synthesis, every
layout stage, GDS, views, the whole sign-off and the project's scripts.
`BUILD` and `SIGNOFF_OUT` name other folders for another run. The back-end
stages run ten threads and placement eight, pinned so that a run repeats:
three builds of run16, on two machines, gave the same databases line for
line, and the fresh-clone builds of run22 and run23 gave the same final DEF
as the working tree's. The route stage anneals the placement for room for
routes before global route, pads the cells at overfull edges and routes
again, and stops on global-route overflow, but for edges 1 track over that
keep free tracks; detailed routing must then end with no marker. run23
ended global route with one such edge; run24 ends with none.

The table below gives the make targets.

| command | what it does |
|---|---|
| `make test` | the test command of every landing (CI): lint, model tests, sign-off's lock, design, bench and coverage checks, the four-state reset check, and the flow through placement with its checks, the clock-gate checks, equivalence and early sign-off |
| `make rtl-checks` | at each RTL change, outside CI: the unit proofs (about 25 minutes) and sign-off's mutant check (about 50 minutes) |
| `make place` | synthesis, floorplan, grid, scan, placement |
| `make back-end` | clock tree, routing, ECO, fill, GDS, pictures, views, the layer RC slack and stage-margin checks, the clock report and the core_clk and cfg_clk paths |
| `make signoff` | the build through GDS and views, the whole sign-off into `SIGNOFF_OUT` (five cores, alone on the machine), then the layer capacitance and RC slack checks against its extraction, the stage margins, the clock report, the crossing paths, the flow's timing beside sign-off's and the scan shift check |
| `make handoff` | the production configuration and qpe's views under `BUILD/handoff` (Hand-off document) |
| `make check-views` | the load that a level above puts on a view's output, then the views against the routed block, and against its two bad inputs |
| `make view-load` | after `make check-views`: the views' output arcs against the block with each driver's load held at the port load |
| `make layer-rc-fit` | fits `flow/layer_rc.tcl` to the sign-off extraction in `SIGNOFF_OUT` |
| `make layer-rc-bound` | fits the layer RC anew into the build folder, scales every capacitance by `RC_SCALE` (0.951), and compares global-route with extracted slack at those values |
| `make layer-rc-macros` | capacitance per um on each layer, fitted apart for wire over the macros and elsewhere |
| `make clock-gates` | the clock gates and the registers behind each |
| `make check-clock-gates` | every clock gate of the netlist is a qpe_clock_gate instance of the RTL, with the wrapper's cell and its SE on scan_en; its small case gives its known faults |
| `make hold-buffers` | the hold buffers of the clock-tree stage and of the ECO, by capture clock and by unit or port group (review R-7) |
| `make read-crossing` | the drawn wire of the AXI4 read data over the WQE pair, by layer |
| `make model` (in `formal/`) | the Murphi models, outside CI |

CI aims at 20 minutes. `make test` took 658 s (11 min) on a fresh clone
of commit 47e1fcb with an empty build folder and an empty HOME, on 15
cores beside a whole sign-off on five jobs, and passed; on commit 64fb520
it took 526 s in the same conditions. Before the clock
gates of F-11 it took 383 s on one of commit 48bc1e3 with no other run.
The unit proofs and the
mutant check, which took CI to 51 minutes, run in `make rtl-checks` at
each RTL change instead.

Each stage is remade when the content of its inputs or the tool versions
change, not their dates: a stamp under the build folder holds their
hashes. A second `make back-end` on a finished build runs no stage. Two
make runs may share one build folder: each writes its stamps under its own
process number, and the technology set-up is written by one at a time
(eight pairs of `make tech` started together on an empty folder all
passed; before the change, three of five pairs failed).

## 4. State

The RTL's last functional change is commit 5233029, the send lane's drain
of completions and the Read Responses applied in one cycle (design review,
F-14), in commits 60b5b62 to 5233029. It follows the send lane's
completions at the lane op of commit 03a143a (F-13), the order between the
context lanes of commit f39e3a5 (F-12),
the repairs F-1 to F-11 of commit 3b622b5 and merge ced91a1, which declares
14 arrays as packed arrays for sign-off's RTL reader. The bench and run24
are of RTL 5233029. A later RTL change needs a reason from a report, a
review or a failing test, recorded in the review table.

Closed:

* F-14 (design review, Section 6): no TCP_ACK, SQ doorbell, visit or Read
  Response application holds the send lane's modify stage past its own
  cycle but a send-queue flush step, and the completions after a
  TCP_ACK's first leave at one CQE every 2 cycles without a lane slot.
  The cases of `tests/cases/parts/send_lane_completions.case` (Reads with
  their Read Responses, Writes acknowledged two at a time, the 250 CQEs of
  one TCP_ACK alone and beside a send-lane stream) run at 500 descriptors
  and 500 CQEs per 1,000 cycles, against 27.8 to 250.5 on commit 8dd469a
  (RTL 03a143a; table above). Every earlier case passes, the rate cases of
  F-13 keep 500 (470.5 with SQ doorbells waiting), and the
  descriptor-to-command latency stays at 7 cycles. The bench with
  assertions on passes 13 runs (record of run24, Section 1).
* The hand mutants of F-13 that survived: send_wqe_ready without its
  pop_fifo term now fails +test=workload; the follow visit has no place in
  the new RTL.
* F-13 (design review, Section 6): a TCP_ACK, SQ doorbell or send-lane
  visit holds the send lane for one cycle whatever its QP has outstanding.
  The rate cases of `tests/cases/parts/send_lane_rate.case` run at 500
  descriptors per 1,000 cycles (470.5 with SQ doorbells waiting), against
  200 to 421 on RTL f39e3a5 (table above). The CQEs of signalled requests
  keep SQ order, a request behind an unanswered Read waits for it, and the
  send-queue flush rules hold: the functional cases of the part and every
  earlier case pass. F-7 and F-12 stay repaired, and the descriptor to
  placement command latency stays at 7 cycles.
* The lane arbitration's waits at the ports (design review, DR-10):
  +test=dr10_arbitration checks, under a full descriptor stream, the
  longest wait of a doorbell at db_valid behind one that waits for its lane
  slot (at most 96 cycles, Interface Section 4.2) and the longest
  REG_CTX_STATUS poll of a context access (at most 127 cycles), on the
  receive and the send lane. On the RTL of commit 03a143a the waits are 59
  to 67 cycles and the polls 58 to 90 cycles. A fair count that stops
  counting while a source waits starves the three sources until the
  stream ends and fails these checks (1,801-cycle waits, 1,986-cycle poll).
  On commit 126687a, `make test` on a fresh clone with an empty build
  folder and an empty HOME passes in 534 s, and sign-off's gatesim check
  passes the twelve runs on that clone's synthesized and final netlists
  (24 of 24 items, 668 s).
* F-12 and the repairs F-1 to F-11 (design review, Section 6): each has a
  bench case in `tests/cases/parts/` or the clock-gate check of `make test`
  that failed before its repair and passes now.
* run24 (record of run24): from a fresh clone of commit 47e1fcb, with the
  lock compared, 27 checks pass and goals fails on the die area alone
  (open below); setup +81.1 ps at SS and hold +7.2 ps at FF, the stage
  margins of Specification Section 9.8 met (requirement 4), no global-route
  overflow and no router marker. run23 (record of run23) had SIGNOFF PASS
  from a fresh clone of commit 64fb520.
* The bench: twelve runs pass on the RTL; in sign-off, gatesim passes them
  on the synthesized and final netlists from four start states each; coverage
  98.94% of lines and 98.46% of branches. The mutant check of run24
  catches 30 of 30 mutants and 20 of 20 in control logic.
* `make test` on a fresh clone of commit 47e1fcb with an empty build folder
  and an empty HOME: pass, 658 s, beside the whole sign-off of run24.
* The hand-off: `make handoff` in the fresh clone of run24 writes the
  production configuration and run24's views in 91 s and passes, its
  layer RC fit record with every layer within 1.9%. The Hand-off document
  and the Integration Notes give run24's figures.
* Unit proofs: on the RTL of commit 5233029, the two units that F-14
  touches (ctx_lane_forward and lane_arbitration) end every task as
  expected, the lane arbitration's wait bound by bounded model check to
  depth 110 in about 50 minutes; the proofs of cpl_order and the WQE pool,
  whose units did not change, last ran in full with `make prove` on RTL
  03a143a.

Open (rows in `signoff/pending`, each with its best figure and what limits
it, and weaknesses found on the way):

* The die area (sign-off goals): 53,644 um2 on run24 against 51,350 um2.
  The limit is the outline of the netlist at RTL freeze at the required 52%
  starting utilization, with 1.5% room; run24's netlist has 7,397 more
  cells after synthesis than run23's, 3,583 of them the WR-ID chain heads
  that F-14 keeps in flops. It is a row of `signoff/pending` since run24;
  a whole sign-off with that row, which would read SIGNOFF OPEN, was not
  run.
* Requirement 3, layer RC. run24 meets the capacitance rule (every layer
  within 1.9% of sign-off's extraction) and misses the slack rule: 74 of
  200 paths lie outside 30 ps, the largest 55.9 ps, all pessimistic at
  global route. run23 had 167 outside. The best slack figure is still
  run17's (18 outside, 48.7 ps). The two rounds of fitting that the
  requirement allows were spent on run18's floorplan.
* The rates under arbitration (473.7 descriptors and 484.6 CQEs per 1,000
  cycles) and for Sends of more than 64 bytes (260.8) miss the target of
  500 (table above; Specification Sections 6.2 and 6.4).
* Size: 123,875 placed instances against about 50,000 planned
  (`runs/size.rst`); F-13 added 2,797 cells after synthesis and F-14 7,397.
* The views of run24: `make check-views` fails on the output arcs of
  s_axil_rdata[0] (late -10.36 ps and early -8.57 ps at SS, -4.18 and
  -4.86 ps at FF) and of plc_cmd_data[0] (late -3.47 ps and early -3.52 ps
  at SS) against its 3 ps tolerance; every other arc lies within 2.66 ps.
  With each driver's load held at the port load (the script of `make
  view-load`) s_axil_rdata[0] agrees within 0.25 ps and plc_cmd_data[0]
  within 0.59 ps at SS; the cause is not traced further.
* `make handoff` and `make check-views` find the final DEF by the path that
  the sign-off report names: with another `BUILD` folder than the one that
  sign-off read they end in error, even on the same DEF.
* The wait of an RQ flush step under a full descriptor stream has no port
  check; only the unit proof of the lane arbitration bounds it. The
  doorbell and context-access checks of +test=dr10_arbitration see the
  fair count that the flush step shares.
* Control mutant 106 of run23's sign-off survived: u_rx_match.slow_read
  stuck at 0 where it loads m_next_of. By reasoning it costs an RQ flush
  step one more lookup cycle after a Send's slow read and changes no CQE;
  no bench case times that step. run24's draw caught 20 of 20.
* A configuration write to the SQ context of a QP while a drain job of the
  QP lasts does not hold (Specification Section 5.7); software writes it
  only for a QP whose flush is done. No bench case writes it so.
* The bench runs took 133 s in sign-off's bench check of run24 (151 s in
  the fresh clone's `make test`), over the 40 s that sign-off notes, since
  the gated clocks of F-11 slow the simulation and the parts of F-13 and
  F-14 add about 5 s and 11 s.
* The GDS, picture and view rules of the Makefile go by file dates, not
  content: `make handoff` in a fresh clone over a copy of run22's build
  streamed the GDS again, which then differed only in its timestamps.
* DR-10: the lane arbitration's wait bound is proved by bounded model
  check only, not by induction; the completion order's wait bound was not
  run again on the repaired RTL.

## 5. run24

Commit 47e1fcb holds the RTL of commit 5233029 and the flow of commit
eca5301 that make run24. It is not a release: requirement 3 and the die
area are not met. The table below gives its sign-off run, `make signoff`
with an empty build folder and an empty HOME, on 15 cores (sign-off on
five jobs).

| run | time | result |
|---|---|---|
| fresh clone of commit 47e1fcb, in the project's folder, with `--record` | 7,872 s with the build, beside `make test` and the unit proofs | SIGNOFF FAIL: goals, die_area_um2 53,644 (at most 51,350); 27 checks passed, the lock among them; record wrote 98 figures (`runs/signoff.csv`) and compared none; mutants 30 of 30 and 20 of 20 in control logic; the project's scripts then pass but for the slack rule of requirement 3, so make ends in error |

The whole layout to GDS and views takes about 5 minutes, and sign-off the
rest. In run24 global route ends with no overflow at its first pass, so
the route stage's padding rounds did not run. No script or patch of an ECO
or metal change is left over from earlier layouts: the ECO stage
`flow/eco.tcl` is part of the flow.

run23 (record of run23) is the layout of the RTL of commit 03a143a: SIGNOFF
PASS from a fresh clone of commit 64fb520, setup +86.8 ps, hold +9.9 ps,
every layer within 1.6% and 167 of 200 paths outside 30 ps. run22 (record
of run22) is the layout of the RTL of commit f39e3a5: SIGNOFF PASS from
fresh clones of commits 761b63a and 1af4985, setup +84.2 ps, hold
+10.2 ps, M7 at -5.01% and 27 of 200 paths outside 30 ps.

## 6. run21, run20 and run19

run21 (record of run21) is the layout of the RTL of merge ced91a1: SIGNOFF
PASS from fresh clones of commits 27fab6d and 7f6e6b4, setup +49.4 ps,
hold +9.8 ps, M7 at -4.15% and 49 of 200 paths outside 30 ps. run20
(record of run20) is the first layout of the repaired RTL, from commit
3bc3134; its sign-off failed gatesim, rtl, clocks and record. run19
(record of run19) is the fifth attempt at requirement 3 on RTL 8f1c57e:
SIGNOFF PASS from a fresh clone of commit a7afe8c, with M7 at +5.42% and
72 of 200 paths outside 30 ps.

## 7. Release 1.1

Release 1.1 is commit 1a551c9. It holds the RTL of commit 8f1c57e, the
flow that made run17, the production configuration (`make handoff`) and
the sign-off configuration. It differs from release 1.0 (commit 6fae3ef,
run16) only in the ECO's hold repair, which keeps 30 ps of setup slack,
and in the records. Later commits add the records of its run and the
hand-off manifest's row for that margin; the value itself is in the
handed-off `config/margins.tcl` of 1.1. **qpe is not signed off**:
requirement 3 and the items of `signoff/pending` are open, each with its
best figure and what limits it.

The table below gives the release run, on a fresh clone of commit 1a551c9
with an empty build folder, alone on the machine.

| step | time | result |
|---|---|---|
| `make signoff` | 1 h 23 min (5,001 s, with the build) | SIGNOFF PASS, 28 checks; the project's scripts then pass but for the two layer RC checks of requirement 3, so make ends in error |
| `make handoff` | 63 s | every file written; ends in error on the layer RC fit record (M7 +5.40%) |

The release run of 1.0 took 7,503 s for `make signoff`; its clocks
check, the last of the constraint audit, ended at 6,312 s, against
3,821 s here, with the same constraints and checks. The routed database
of run16's stages was the same, line for line, in the release runs of 1.0
and 1.1 and in the working tree; the final database of run17 was the same
in the working tree and in the release run.
