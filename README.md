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

The picture shows the floorplan of run21, drawn by
`flow/floorplan_picture.py` (`make floorplan-picture`);
`runs/run21/layout.png` shows its routing.

**qpe is not signed off.** The release is still release 1.1, commit
1a551c9 (Section 7). run21 is the layout of the RTL that repairs the eleven
faults found at the ports (design review, Section 6), with the four
failures of run20's sign-off mended. A whole `make signoff` from a fresh clone of commit 7f6e6b4 gives **SIGNOFF PASS**, with the lock and the record compared. Requirement 3 (layer RC)
is still not met: 49 of the 200 worst paths differ by more than 30 ps
between the global-route estimate and sign-off's extraction. Under lane
arbitration and for Sends of more than 64 bytes the descriptor and CQE
rates fall short of 500 per 1,000 cycles, the views of run21 fail the
project's view check on db_ready, and the block has about twice the
planned instances.

The table below gives each target of the specification against what run21
measured (RTL of merge ced91a1, flow of commit 27fab6d, sign-off 1.6d),
with run17's figure where it differs. The figures come from the sign-off
of run21 (record of run21, Section 3) and from the project's scripts on the
same database. The rates come from the bench runs in that sign-off; each
holds only under the condition given with it.

| target | specification | run21 | run17 (release 1.1) | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C | core_clk 1.25 ns, 3% uncertainty, 5% OCV | +49.4 ps, TNS 0 | +59.8 ps | sign-off, func, SS |
| hold at FF | 8 ps uncertainty | +9.8 ps | +11.1 ps | sign-off, func, FF |
| descriptors per 1,000 cycles | at least 500 | 500: single-segment descriptors, each done 1 cycle after its command, no doorbell, configuration access or flush step in the window | 500 | bench, +test=workload |
| | | 500 with each done 2 to 4 cycles after its command, in any order (fault F-9 repaired) | 398 (RTL 8f1c57e) | bench, +test=workload, ldone_ figures |
| | | **missed**: 473.7 with lane slots granted to a doorbell, a configuration access and a flush step in the window (Specification Section 6.2 gives at least 470) | 475.3 (RTL 8f1c57e) | bench, +test=dr10_arbitration, arb_ figures |
| | | **missed**: 260.8 for single-segment Sends of 1,024 bytes, each with a cached WQE (one every 4 cycles at most, Specification Section 6.4) | not measured | bench, +test=workload, lsend_ figures |
| CQEs per 1,000 cycles | at least 500 | 500 under the conditions of the workload run above | 500 | bench, +test=workload |
| | | **missed**: 484.6 with lane slots granted to a doorbell, a configuration access and a flush step | 485.4 (RTL 8f1c57e) | bench, +test=dr10_arbitration |
| | | **missed**: 260.8 for single-segment Sends of 1,024 bytes | not measured | bench, +test=workload, lsend_ figures |
| descriptor to placement command | at most 9 cycles | 7 (9 under arbitration, 17 for 1,024-byte Sends) | 7 (9) | bench, workload and dr10_arbitration |
| send flush | every posted request completes in error | each request once, in SQ order | the same | bench, +test=dr16_send_flush |
| SLVT share | at most 28% of logic instances | 4.99% at most, any stage (placement); 3.65% final | 5.37% (route) | threshold-voltage count |
| placed instances | about 50,000 | **missed**: 112,450 (105,073 logic, 7,377 taps) | 113,761 | placement (open, Section 4) |
| die area | at most 51,350 um2 | 50,396 um2 (245.916 x 204.930 um) | 51,341 um2 | floorplan |
| starting utilization | 52% | 52.01%, 62.13% after routing | 52.00%, 60.66% | floorplan and final |
| layer RC, wire capacitance | within 5% of OpenRCX on every layer | M7 -4.15%, M5 -2.40%, the rest within 2% | M7 +5.40% | against sign-off's extraction |
| layer RC, slack | within 30 ps on the 200 worst paths | **missed**: 49 of 200 outside, largest 66.4 ps | 18, 48.7 ps | final database against OpenRCX (open) |
| stage margins | each met, no later stage losing more | place 97.8 ps (margin 70, loss 45.2), clock tree 52.6 (30, loss 14.8), global route 37.8 (30, loss 4.4 to the final block), final 33.5 | met, final 40.4 | stage-margin check |
| global-route overflow | none | 0 tracks | 0 | route stage |
| clock slew at TT | at most 60 ps | 37.1 ps | passed | sign-off, clocks |
| clock skew, core_clk | measured only | 66.3 ps at SS, 40.8 ps at FF; mean insertion 342.5 ps at SS (cfg_clk 377.0 ps) | 54.6 ps at SS | clock report |
| static IR drop | 3% per rail | 2.48% (15.6 mV) on VDD, 1.58% (9.93 mV) on VSS; an estimate with the macros' stated power | 2.22% on VDD, 1.47% on VSS | sign-off |
| power at SS | measured only | 64.45 mW, an estimate with the macros' stated power | 65.7 mW | sign-off |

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
line, and two builds of run21 from fresh clones gave the same final DEF.
The route stage stops on global-route overflow; run21 has none.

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

CI aims at 20 minutes. `make test` took 423 s (7 min) on a fresh clone
of commit 21b21a0 with an empty build folder and an empty HOME, on 15
cores beside a whole sign-off on five jobs, and passed. Before the clock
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

The RTL's last functional change is commit 3b622b5, the repairs of the
eleven faults found at the ports (design review, Section 6, F-1 to F-11).
Merge ced91a1 only declares 14 of its arrays as packed arrays, so that
sign-off's RTL reader maps them to registers; the netlist keeps its cells
and eqcheck proves it equal to the one before. The bench, the unit proofs
and run21 are of that RTL. A later RTL change needs a reason from a report,
a review or a failing test, recorded in the review table.

Closed:

* The repairs F-1 to F-11 (design review, Section 6): each has a bench
  case in `tests/cases/parts/` or the clock-gate check of `make test` that
  failed on RTL 8f1c57e and passes now. The descriptor rate with dones
  returned 2 to 4 cycles late is 500 (F-9), and the block holds 2,347
  clock gates through qpe_clock_gate (F-11).
* Fourteen corrections of the Interface and the Specification: statements
  that differed from the block, and gaps; the reset edges of Interface
  Section 8 are as simulated.
* run21 (record of run21): SIGNOFF PASS from a fresh clone of commit
  27fab6d, with the stage margins of Specification Section 9.8 met
  (requirement 4), no global-route overflow and no router marker. The four
  failures of run20 are mended: gatesim (the bench case that raised
  scan_en is gone), rtl (the packed arrays; all 30,948 registers proved
  equal to the RTL), clocks (no clock gate drives more than 16 registers;
  37.1 ps of clock slew at TT at worst) and record.
* The bench: twelve runs pass on the RTL and, in gatesim, on the
  synthesized and final netlists from four start states each; coverage
  99.07% of lines and 98.72% of branches. The mutant check catches 30 of
  30 mutants and 20 of 20 in control logic; it sets aside 10 and 105 by
  its rule. The bench part `survivors` kills the former survivors 94 and
  109.
* Unit proofs on the repaired RTL: the lane forwarding and the WQE pool
  by induction (the pool on a reduced copy of 4 entries and 2 QPs), with
  their broken variants failing; the lane arbitration's slot rules by
  induction, with covers; the completion order's slot proof to depth 14
  (`make -C formal prove-cpl-order`, after the packed arrays).
* The hand-off: `make handoff` writes the production configuration and
  run21's views in 80 s and passes, the layer RC fit record included. The
  Hand-off document and the Integration Notes give run21's figures; the
  output offsets of views looked up at the port load alone stay run19's
  (Hand-off, Section 5), since the check no longer makes that lookup.

Open (rows in `signoff/pending`, each with its best figure and what limits
it, and weaknesses found on the way):

* Requirement 3, layer RC. run21 meets the capacitance rule (M7 -4.15%)
  but not the slack rule (49 of 200 paths outside 30 ps, the largest
  66.4 ps, all pessimistic at global route). The best slack figure is
  still run17's (18 outside, 48.7 ps). The two rounds of fitting that the
  requirement allows were spent on run18's floorplan.
* The rates under arbitration (473.7 descriptors and 484.6 CQEs per 1,000
  cycles) and for Sends of more than 64 bytes (260.8) miss the target of
  500 (table above; Specification Sections 6.2 and 6.4).
* Size: 112,450 placed instances against about 50,000 planned
  (`runs/size.rst`).
* Setup margin: run21 leaves +49.4 ps at SS, against +97.8 ps on run20.
  The renamed registers of the packed arrays gave another placement (+97.8
  ps after placement, against +131.1 ps), and the route stage routes
  without timing weights since commit 27fab6d (record of run21, Section 2).
* The bench runs take 78 s in sign-off, over the 40 s that sign-off
  notes, since the gated clocks of F-11 slow the simulation.
* The ECO inserts 3,135 hold buffers on run21 (R-7, report only).
* DR-10: the lane arbitration's wait bound was proved to depth 110 only
  (bounded model check) on RTL 8f1c57e, not by induction, and was not run
  again on the repaired RTL; nor was the completion order's wait bound.
* The views of run21: `make check-views` fails on db_ready's two output
  arcs at every corner, the view pessimistic both ways (at SS late +6.25
  ps and early -11.67 ps against the block, limit 3 ps); every other arc
  lies within 2.41 ps. run20's and run19's views passed. The cause is not
  traced.

## 5. run21

Commit 27fab6d holds the RTL of merge ced91a1 and the flow that makes
run21. It is not a release: requirement 3 is not met, and run21 is not at
least as good as run17 on setup, hold and the layer RC slack rule. The
table below gives its sign-off runs, each `make signoff` with an empty
build folder, alone on a machine of 15 cores (sign-off on five jobs).

| run | time | result |
|---|---|---|
| fresh clone of commit 27fab6d, with `--record` | 5,286 s with the build | SIGNOFF PASS, 27 checks passed; record wrote 40 figures (commit 7f6e6b4) and compared none; the lock was not compared, since the clone lay outside the project's folder; the project's scripts then pass but for the layer RC slack rule of requirement 3, so make ends in error |
| fresh clone of commit 7f6e6b4, in the project's folder | 5,411 s with the build | SIGNOFF PASS, 29 checks passed, lock and record (42 of 42 items) among them; the same final DEF as the first run; make ends in error on the layer RC slack rule of requirement 3 |

The build of the first three stages took 16 s (synthesis), 20 s
(placement) and 24 s (clock tree); the whole layout to GDS and views takes
about 3 minutes, and sign-off the rest. The two builds gave the same final
DEF, byte for byte.

## 6. run20 and run19

run20 (record of run20) is the first layout of the repaired RTL, from
commit 3bc3134. Its sign-off failed gatesim, rtl, clocks and record, with
setup +97.8 ps and hold +9.7 ps. run19 (record of run19) is the fifth
attempt at requirement 3 on RTL 8f1c57e: SIGNOFF PASS from a fresh clone
of commit a7afe8c, with M7 at +5.42% and 72 of 200 paths outside 30 ps.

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
