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

The picture shows the floorplan of run22, drawn by
`flow/floorplan_picture.py` (`make floorplan-picture`);
`runs/run22/layout.png` shows its routing.

**qpe is not signed off.** The release is still release 1.1, commit
1a551c9 (Section 7). run22 is the layout of the RTL whose context lanes
take a stream that alternates the lanes on one QP at one descriptor every
2 cycles (design review, F-12). A whole `make signoff` from a fresh clone
of commit 761b63a gives **SIGNOFF PASS**, with the lock compared, and so
does one of commit 1af4985, with the lock and the record compared. The
stage margins of requirement 4 are met. Requirement 3 (layer RC) is not
met: M7's wire capacitance lies 5.01% below sign-off's extraction, and 27
of the 200 worst paths differ by more than 30 ps between the global-route
estimate and sign-off's extraction. Under lane arbitration and for Sends
of more than 64 bytes the descriptor and CQE rates fall short of 500 per
1,000 cycles, the views of run22 fail the project's view check on three
ports' output arcs, and the block has about twice the planned instances.

The table below gives each target of the specification against what run22
measured (RTL of commit f39e3a5, flow of commit 761b63a, sign-off 1.6d),
with run17's figure where it differs. The figures come from the sign-off
of run22 (record of run22, Section 3) and from the project's scripts on the
same database. The rates come from the bench runs in that sign-off; each
holds only under the condition given with it.

| target | specification | run22 | run17 (release 1.1) | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C | core_clk 1.25 ns, 3% uncertainty, 5% OCV | +84.2 ps, TNS 0 | +59.8 ps | sign-off, func, SS |
| hold at FF | 8 ps uncertainty | +10.2 ps | +11.1 ps | sign-off, func, FF |
| descriptors per 1,000 cycles | at least 500 | 500: single-segment descriptors, each done 1 cycle after its command, no doorbell, configuration access or flush step in the window | 500 | bench, +test=workload |
| | | 500 for a stream that alternates the lanes on one QP (RX_SEGMENT, SQ_REQUEST, RX_SEGMENT, TCP_ACK), offered every cycle, each done 1 cycle after its command (F-12 repaired) | not measured | bench, +test=workload, lanes_ figures |
| | | 500 with each done 2 to 4 cycles after its command, in any order (F-9 repaired) | 398 (RTL 8f1c57e) | bench, +test=workload, ldone_ figures |
| | | **missed**: 473.7 with lane slots granted to a doorbell, a configuration access and a flush step in the window (Specification Section 6.2 gives at least 470) | 475.3 (RTL 8f1c57e) | bench, +test=dr10_arbitration, arb_ figures |
| | | **missed**: 260.8 for single-segment Sends of 1,024 bytes, each with a cached WQE (one every 4 cycles at most, Specification Section 6.4) | not measured | bench, +test=workload, lsend_ figures |
| CQEs per 1,000 cycles | at least 500 | 500 under the conditions of the workload run above | 500 | bench, +test=workload |
| | | **missed**: 484.6 with lane slots granted to a doorbell, a configuration access and a flush step | 485.4 (RTL 8f1c57e) | bench, +test=dr10_arbitration |
| | | **missed**: 260.8 for single-segment Sends of 1,024 bytes | not measured | bench, +test=workload, lsend_ figures |
| descriptor to placement command | at most 9 cycles | 7 (7 for the alternating stream, 9 under arbitration, 17 for 1,024-byte Sends) | 7 (9) | bench, workload and dr10_arbitration |
| send flush | every posted request completes in error | each request once, in SQ order | the same | bench, +test=dr16_send_flush |
| SLVT share | at most 28% of logic instances | 5.62% at most, any stage (route); 5.47% final | 5.37% (route) | threshold-voltage count |
| placed instances | about 50,000 | **missed**: 111,830 (104,453 logic, 7,377 taps) | 113,761 | placement (open, Section 4) |
| die area | at most 51,350 um2 | 50,396 um2 (245.916 x 204.930 um) | 51,341 um2 | floorplan |
| starting utilization | 52% | 52.00%, 61.05% after routing | 52.00%, 60.66% | floorplan and final |
| layer RC, wire capacitance | within 5% of OpenRCX on every layer | **missed**: M7 -5.01%; the rest within 2.6% | M7 +5.40% | against sign-off's extraction (open) |
| layer RC, slack | within 30 ps on the 200 worst paths | **missed**: 27 of 200 outside, largest 58.0 ps | 18, 48.7 ps | final database against OpenRCX (open) |
| stage margins | each met, no later stage losing more | place 145.1 ps (margin 70, loss 60.8), clock tree 84.3 (30, loss -1.1), global route 85.3 (30, loss 9.9 to the final block), final 75.4 | met, final 40.4 | stage-margin check |
| global-route overflow | none | 0 tracks | 0 | route stage |
| clock slew at TT | at most 60 ps | 44.3 ps | passed | sign-off, clocks |
| clock skew, core_clk | measured only | 72.4 ps at SS, 44.4 ps at FF; mean insertion 336.7 ps at SS (cfg_clk 357.8 ps) | 54.6 ps at SS | clock report |
| static IR drop | 3% per rail | 2.93% (18.5 mV) on VDD, 1.58% (9.93 mV) on VSS; an estimate with the macros' stated power | 2.22% on VDD, 1.47% on VSS | sign-off |
| power at SS | measured only | 61.41 mW, an estimate with the macros' stated power | 65.7 mW | sign-off |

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
line, and the fresh-clone build of run22 gave the same final DEF as the
working tree's. The route stage anneals the placement for room for routes
before global route and stops on global-route overflow; run22 has none.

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

CI aims at 20 minutes. `make test` took 548 s (9 min) on a fresh clone
of commit 1af4985 with an empty build folder and an empty HOME, on 15
cores beside a whole sign-off on five jobs, and passed; on commit 21b21a0
it took 423 s in the same conditions. Before the clock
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

The RTL's last functional change is commit f39e3a5, the order between the
context lanes at one descriptor every 2 cycles (design review, F-12). It
follows the repairs F-1 to F-11 of commit 3b622b5 and merge ced91a1, which
declares 14 arrays as packed arrays for sign-off's RTL reader. The bench,
the unit proofs and run22 are of RTL f39e3a5. A later RTL change needs a
reason from a report, a review or a failing test, recorded in the review
table.

Closed:

* F-12 (design review, Section 6): a stream that alternates the lanes on
  one QP runs at 500 descriptors per 1,000 cycles (case
  lane_alternation_rate, 400.1 on the first repair of F-7). F-7 stays
  repaired: its cases pass, and held_write_then_sq_error_then_write
  covers a descriptor held in its modify stage for the other lane.
* The repairs F-1 to F-11 (design review, Section 6): each has a bench
  case in `tests/cases/parts/` or the clock-gate check of `make test` that
  failed on RTL 8f1c57e and passes now. The descriptor rate with dones
  returned 2 to 4 cycles late is 500 (F-9), and the block holds its clock
  gates through qpe_clock_gate (F-11).
* Fourteen corrections of the Interface and the Specification: statements
  that differed from the block, and gaps; the reset edges of Interface
  Section 8 are as simulated.
* run22 (record of run22): SIGNOFF PASS from a fresh clone of commit
  761b63a with the lock compared, with the stage margins of Specification
  Section 9.8 met (requirement 4), no global-route overflow and no router
  marker. Repair after the clock tree and at global route keeps the
  earlier stage's slack less its margin plus 5 ps; without it the tree
  lost 89.0 ps against the placement margin of 70 ps (trial t59).
* The bench: twelve runs pass on the RTL and, in gatesim, on the
  synthesized and final netlists from four start states each; coverage
  99.08% of lines and 98.73% of branches. The mutant check catches 30 of
  30 mutants and 20 of 20 in control logic on commit 1af4985, and sets
  aside 10 and 105 by its rule. Control mutant 109, which survived the
  first sign-off of run22, is caught by the case
  held_write_then_sq_error_then_write that the commit adds.
* Unit proofs on RTL f39e3a5 (`make prove`, all tasks as expected): the
  lane forwarding and the WQE pool by induction, with their broken
  variants failing; the lane arbitration's slot rules by induction, with
  covers, and its wait bound of 48 descriptor slots by bounded model check
  to depth 110; the completion order's slot proof.
* The Hand-off document and the Integration Notes give run22's figures,
  measured on its fresh-clone build and sign-off.

Open (rows in `signoff/pending`, each with its best figure and what limits
it, and weaknesses found on the way):

* Requirement 3, layer RC. run22 misses both rules: M7's wire capacitance
  lies 5.01% below sign-off's extraction, and 27 of 200 paths lie outside
  30 ps, the largest 58.0 ps, all pessimistic at global route. run21 met
  the capacitance rule (M7 -4.15%) and had 49 paths outside. The best
  slack figure is still run17's (18 outside, 48.7 ps). The two rounds of
  fitting that the requirement allows were spent on run18's floorplan.
* The rates under arbitration (473.7 descriptors and 484.6 CQEs per 1,000
  cycles) and for Sends of more than 64 bytes (260.8) miss the target of
  500 (table above; Specification Sections 6.2 and 6.4).
* Size: 111,830 placed instances against about 50,000 planned
  (`runs/size.rst`).
* The views of run22: `make check-views` fails on the output arcs of
  db_ready (late +3.61 to +4.43 ps), s_axil_rdata[0] (up to -7.29 ps at SS)
  and m_axi_arid[0] (-4.85 ps at SS), against its 3 ps tolerance; every
  other arc lies within 3 ps. run21 failed on db_ready alone, run20's and
  run19's views passed. Each corner's view is written in a session of its
  own. The cause is not traced.
* The static IR drop on VDD rose to 2.93% (18.5 mV), 0.07 points under the
  3% limit, at a pt_clk leaf buffer in the pass-through band (run21:
  2.48%). It is an estimate with the macros' stated power.
* The bench runs take 76 to 85 s in sign-off, over the 40 s that sign-off
  notes, since the gated clocks of F-11 slow the simulation.
* The hand-off: `make handoff` writes the production configuration and
  run22's views in 93 s, then ends in error on the layer RC fit record
  (M7 -5.01%, requirement 3).
* The ECO inserts 3,048 hold buffers on run22 (R-7, report only).
* The GDS, picture and view rules of the Makefile go by file dates, not
  content: `make handoff` in a fresh clone over a copy of run22's build
  streamed the GDS again, which then differed only in its timestamps.
* DR-10: the lane arbitration's wait bound is proved by bounded model
  check only, not by induction; the completion order's wait bound was not
  run again on the repaired RTL.

## 5. run22

Commit 761b63a holds the RTL of commit f39e3a5 and the flow that makes
run22. It is not a release: requirement 3 is not met. The table below
gives its sign-off runs, each `make signoff` with an empty build folder
and an empty HOME, on 15 cores (sign-off on five jobs).

| run | time | result |
|---|---|---|
| fresh clone of commit 761b63a, in the project's folder, with `--record` | 5,453 s with the build | SIGNOFF PASS, 28 checks passed, the lock among them; record wrote 42 figures (commit 6b63865) and compared none; the project's scripts then pass but for both rules of requirement 3, so make ends in error |
| fresh clone of commit 1af4985, in the project's folder | 6,437 s with the build, beside `make test` | SIGNOFF PASS, 29 checks passed, lock and record (44 of 44 items) among them; mutants 30 of 30 and 20 of 20 in control logic; the same final DEF as the first run; make ends in error on both rules of requirement 3 |

The whole layout to GDS and views takes about 5 minutes, and sign-off the
rest. No script or patch of an ECO or metal change is left over from
earlier layouts: the ECO stage `flow/eco.tcl` is part of the flow.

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
