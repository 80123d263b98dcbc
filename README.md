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

The picture shows the floorplan of run23, drawn by
`flow/floorplan_picture.py` (`make floorplan-picture`);
`runs/run23/layout.png` shows its routing.

**qpe is not signed off.** The release is still release 1.1, commit 1a551c9
(Section 7). run23 is the layout of the RTL whose send lane holds a
TCP_ACK, SQ doorbell or visit for one cycle whatever its QP has outstanding
(design review, F-13). A whole `make signoff` from a fresh clone of commit
64fb520 gives **SIGNOFF PASS**, with the lock compared. The stage margins
of requirement 4 are met. Requirement 3 (layer RC) is not met: every
layer's wire capacitance now lies within 1.6% of sign-off's extraction, but
167 of the 200 worst paths differ by more than 30 ps between the
global-route estimate and sign-off's extraction. Under lane arbitration and
for Sends of more than 64 bytes the descriptor and CQE rates fall short of
500 per 1,000 cycles, and the block has about twice the planned instances.

The table below gives each target of the specification against what run23
measured (RTL of commit 03a143a, flow of commit 35d544d, sign-off 1.6d, on
a fresh clone of commit 64fb520), with run22's figure where it differs.
The figures come from the sign-off of run23 (record of run23, Section 3)
and from the project's scripts on the same database. The rates come from
the bench runs in that sign-off; each holds only under the condition given
with it.

| target | specification | run23 | run22 | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C | core_clk 1.25 ns, 3% uncertainty, 5% OCV | +86.8 ps, TNS 0 | +84.2 ps | sign-off, func, SS |
| hold at FF | 8 ps uncertainty | +9.9 ps | +10.2 ps | sign-off, func, FF |
| descriptors per 1,000 cycles | at least 500 | 500: single-segment descriptors, each done 1 cycle after its command, no doorbell, configuration access or flush step in the window | 500 | bench, +test=workload |
| | | 500 for a stream that alternates the lanes on one QP (RX_SEGMENT, SQ_REQUEST, RX_SEGMENT, TCP_ACK), offered every cycle, each done 1 cycle after its command (F-12) | 500 | bench, +test=workload, lanes_ figures |
| | | 500 on QPs with requests outstanding: a received segment's RX_SEGMENT and TCP_ACK beside an unanswered Read or a signalled Write (ackr_, ackw_), signalled Writes with the TCP_ACKs that complete them (sqack_, sqack4_, sqpipe_), the alternating stream with signalled Writes (altsig_) and behind an unanswered Read (held_) (F-13) | 333 (ackr_, ackw_, altsig_), 200 (sqack_, sqack4_, sqpipe_) | bench, +test=workload, send_lane_rate part |
| | | 470.5 for SQ_REQUESTs with SQ doorbells of a QP with a Read outstanding waiting all through the window (Specification Section 6.2 gives at least 470) (F-13) | 420.9 | bench, +test=workload, dbread_ figures |
| | | 500 with each done 2 to 4 cycles after its command, in any order (F-9) | 500 | bench, +test=workload, ldone_ figures |
| | | **missed**: 473.7 with lane slots granted to a doorbell, a configuration access and a flush step in the window (Specification Section 6.2 gives at least 470) | 473.7 | bench, +test=dr10_arbitration, arb_ figures |
| | | **missed**: 260.8 for single-segment Sends of 1,024 bytes, each with a cached WQE (one every 4 cycles at most, Specification Section 6.4) | 260.8 | bench, +test=workload, lsend_ figures |
| CQEs per 1,000 cycles | at least 500 | 500 under the conditions of the workload run above | 500 | bench, +test=workload |
| | | **missed**: 484.6 with lane slots granted to a doorbell, a configuration access and a flush step | 484.6 | bench, +test=dr10_arbitration |
| | | **missed**: 260.8 for single-segment Sends of 1,024 bytes | 260.8 | bench, +test=workload, lsend_ figures |
| descriptor to placement command | at most 9 cycles | 7 (7 on QPs with requests outstanding, 9 under arbitration, 17 for 1,024-byte Sends) | 7 (11 for altsig_'s stream) | bench, workload and dr10_arbitration |
| send flush | every posted request completes in error | each request once, in SQ order | the same | bench, +test=dr16_send_flush |
| SLVT share | at most 28% of logic instances | 5.85% at most, any stage (route); 5.70% final | 5.62%, 5.47% | threshold-voltage count |
| placed instances | about 50,000 | **missed**: 115,588 (108,096 logic, 7,492 taps) | 111,830 | placement (open, Section 4) |
| die area | at most 51,350 um2 | 51,129 um2 (247.536 x 206.550 um) | 50,396 um2 | floorplan |
| starting utilization | 52% | 52.00%, 60.99% after routing | 52.00%, 61.05% | floorplan and final |
| layer RC, wire capacitance | within 5% of OpenRCX on every layer | every layer within 1.6% (M4 +1.54%, M7 +1.09%) | M7 -5.01% | against sign-off's extraction (open) |
| layer RC, slack | within 30 ps on the 200 worst paths | **missed**: 167 of 200 outside, largest 50.5 ps | 27 outside, 58.0 ps | final database against OpenRCX (open) |
| stage margins | each met, no later stage losing more | place 126.9 ps (margin 70, loss 43.3), clock tree 83.6 (30, loss 18.2), global route 65.4 (30, gains 7.5 to the final block), final 72.9 | place 145.1, final 75.4 | stage-margin check |
| global-route overflow | none | **1 track** on one M5 edge in a via-stack column, with free tracks (usage 6 of 8); detailed routing 0 markers | 0 | route stage (open, Section 4) |
| clock slew at TT | at most 60 ps | 45.6 ps | 44.3 ps | sign-off, clocks |
| clock skew, core_clk | measured only | 54.6 ps at SS, 39.3 ps at FF; mean insertion 383.0 ps at SS (cfg_clk 394.5 ps); sign-off's port skew 33.2 ps | 72.4 ps at SS | clock report |
| static IR drop | 3% per rail | 2.24% (14.1 mV) on VDD, 1.51% (9.52 mV) on VSS; an estimate with the macros' stated power | 2.93% on VDD, 1.58% on VSS | sign-off |
| power at SS | measured only | 61.13 mW, an estimate with the macros' stated power | 61.41 mW | sign-off |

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
ends global route with one such edge.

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

CI aims at 20 minutes. `make test` took 526 s (9 min) on a fresh clone
of commit 64fb520 with an empty build folder and an empty HOME, on 15
cores beside a whole sign-off on five jobs, and passed; on commit 1af4985
it took 548 s in the same conditions. Before the clock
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

The RTL's last functional change is commit 03a143a, the send lane's
completions at the lane op (design review, F-13), on top of commit 7009ad5.
It follows the order between the context lanes of commit f39e3a5 (F-12),
the repairs F-1 to F-11 of commit 3b622b5 and merge ced91a1, which declares
14 arrays as packed arrays for sign-off's RTL reader. The bench and run23
are of RTL 03a143a. A later RTL change needs a reason from a report, a
review or a failing test, recorded in the review table.

Closed:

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
* run23 (record of run23): SIGNOFF PASS from a fresh clone of commit
  64fb520 with the lock compared, 28 checks, setup +86.8 ps at SS and hold
  +9.9 ps at FF, with the stage margins of Specification Section 9.8 met
  (requirement 4) and no router marker.
* The bench: twelve runs pass on the RTL; in sign-off, gatesim passes them
  on the synthesized and final netlists from four start states each; coverage
  98.94% of lines and 98.59% of branches. The mutant check catches 30 of
  30 mutants and 19 of 20 in control logic (survivor below).
* `make test` on a fresh clone of commit 64fb520 with an empty build folder
  and an empty HOME: pass, 526 s, beside the whole sign-off of run23.
* The hand-off: `make handoff` in the fresh clone of run23 writes the
  production configuration and run23's views in 91 s and passes, its
  layer RC fit record with every layer within 1.6%. The Hand-off document
  and the Integration Notes give run23's figures.
* Unit proofs: `make prove` on the RTL of commit 03a143a (units unchanged
  since f39e3a5): every task as expected, the lane arbitration's wait bound by
  bounded model check to depth 110, in 57 minutes.

Open (rows in `signoff/pending`, each with its best figure and what limits
it, and weaknesses found on the way):

* Requirement 3, layer RC. run23 meets the capacitance rule (every layer
  within 1.6% of sign-off's extraction) and misses the slack rule: 167 of
  200 paths lie outside 30 ps, the largest 50.5 ps, all pessimistic at
  global route; the worst run through the new u_wrid word to sq_cqe.
  run22 had 27 outside with M7 at -5.01%. The best slack figure is still
  run17's (18 outside, 48.7 ps). The two rounds of fitting that the
  requirement allows were spent on run18's floorplan.
* The rates under arbitration (473.7 descriptors and 484.6 CQEs per 1,000
  cycles) and for Sends of more than 64 bytes (260.8) miss the target of
  500 (table above; Specification Sections 6.2 and 6.4).
* Size: 115,588 placed instances against about 50,000 planned
  (`runs/size.rst`); F-13 added 2,797 cells after synthesis.
* Global route of run23 ends 1 track over on one M5 edge in a column of the
  grid's via stacks, with free tracks on it (usage 6 of 8); padding and
  moving the cells there did not clear it, and detailed routing ends with
  0 markers (record of run23, Section 2). The route stage lets such edges
  pass since commit 35d544d.
* Two hand mutants of the new sq_order logic survive the bench: the
  send-WQE beat's ready without its pop_fifo term, and a follow visit
  cleared by a flush visit's grant (record of run23, Section 1).
* The views of run23: `make check-views` fails on the two output arcs of
  s_axil_rdata[0] (late -9.49 ps and early -7.95 ps at SS, -4.17 and
  -4.09 ps at FF) against its 3 ps tolerance; every other arc lies within
  2.87 ps, and db_ready and m_axi_arid[0], which failed on run22, pass.
  With the driver's load held at 5 fF (`make view-load`) the arc agrees
  within 0.44 ps; the cause is not traced further.
* `make handoff` and `make check-views` find the final DEF by the path that
  the sign-off report names: with another `BUILD` folder than the one that
  sign-off read they end in error, even on the same DEF.
* The wait of an RQ flush step under a full descriptor stream has no port
  check; only the unit proof of the lane arbitration bounds it. The
  doorbell and context-access checks of +test=dr10_arbitration see the
  fair count that the flush step shares.
* Control mutant 106 of run23's sign-off survives:
  u_rx_match.slow_read stuck at 0 where it loads m_next_of. By reasoning
  it costs an RQ flush step one more lookup cycle after a Send's slow
  read and changes no CQE; no bench case times that step.
* The bench runs took 104 s in sign-off's bench check on commit 126687a
  with no other run (123 s in the fresh clone's `make test`, beside its
  flow stages), over the 40 s that sign-off notes, since the gated clocks
  of F-11 slow the simulation, the part of F-13 adds about 5 s and the
  port-wait cases of DR-10 about 1 s.
* The GDS, picture and view rules of the Makefile go by file dates, not
  content: `make handoff` in a fresh clone over a copy of run22's build
  streamed the GDS again, which then differed only in its timestamps.
* DR-10: the lane arbitration's wait bound is proved by bounded model
  check only, not by induction; the completion order's wait bound was not
  run again on the repaired RTL.

## 5. run23

Commit 64fb520 holds the RTL of commit 03a143a and the flow of commit
35d544d that make run23. It is not a release: requirement 3 is not met.
The table below gives its sign-off run, `make signoff` with an empty build
folder and an empty HOME, on 15 cores (sign-off on five jobs).

| run | time | result |
|---|---|---|
| fresh clone of commit 64fb520, in the project's folder, with `--record` | 6,464 s with the build, beside `make test` and `make prove` | SIGNOFF PASS, 28 checks passed, the lock among them; record wrote 69 figures (`runs/signoff.csv`) and compared none; mutants 30 of 30 and 19 of 20 in control logic; the project's scripts then pass but for the slack rule of requirement 3, so make ends in error |

The whole layout to GDS and views takes about 5 minutes, and sign-off the
rest. In run23 the route stage's padding of cells at overfull edges ran two
rounds (18 and 17 cells) and left its one edge as it was. No script
or patch of an ECO or metal change is left over from earlier layouts: the
ECO stage `flow/eco.tcl` is part of the flow.

run22 (record of run22) is the layout of the RTL of commit f39e3a5: SIGNOFF
PASS from fresh clones of commits 761b63a and 1af4985, setup +84.2 ps,
hold +10.2 ps, M7 at -5.01% and 27 of 200 paths outside 30 ps.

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
