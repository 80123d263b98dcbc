.. ===========================================================================
.. integration.rst : how the chip places, connects and times qpe
.. ===========================================================================

================================
Cranbrook-QPE Integration Notes
================================

qpe is a hard block of the NIC chip, placed twice, one instance for each
200 GbE port. Each instance serves its own TCP offload engine, DMA engine
and host interface, and carries its own DMA block's receive payload bus
across. The two instances share no signal: each has its own clocks, resets,
scan chains and register space on the configuration bus. The ports are
specified in the Cranbrook-QPE Interface and the Cranbrook-QPE
Specification, Section 3. The figures are from run24, the routed block of
commit 47e1fcb (RTL of commit 5233029, flow of commit eca5301), from its
build and from its sign-off (record of run24). run24's sign-off fails on
one item, the die area (Section 1). On run24 the view check finds the two
output arcs of s_axil_rdata[0] at every corner and those of
plc_cmd_data[0] at SS outside its 3 ps (Cranbrook-QPE Hand-off, Section
5; Section 9). Sections 5
and 10 time the block on sign-off's extraction, which the views carry
(Section 10).


1. Placement
============

run24's die is 253.746 um wide and 211.410 um tall, 53,644 um2, above the
limit of 51,350 um2 that sign-off's goals set; this is the one item on
which run24's sign-off fails. Each instance is placed R0,
so that its west edge faces its offload engine, its east edge its DMA
engine and host interface, and the pass-through runs north to south.

No other orientation is allowed. A mirrored block leaves pins off the kit's
routing tracks at any origin. Mirrored about the x axis, its M4 pins need a
y origin 18 nm past a multiple of 48 nm (the M4 pitch) and its M6 pins one
30 nm past a multiple of 64 nm (the M6 pitch), which no origin meets;
mirrored about the y axis, its M5 and M7 pins conflict in the same way. A
mirror also swaps the edges that the neighbours and the pass-through
assume.

The instance origin must lie on a multiple of 0.576 um in x and 0.192 um in
y. These are the least common multiples of the vertical layers' pitches
(M3, M5, M7) and of the horizontal layers' pitches (M4, M6), so every pin
stays on the chip's tracks.

The abstract blocks M1 to M9 over the whole die. The chip routes no wire
across the block.


2. Pins
=======

Every signal pin lies on the die edge. The table below gives the groups by
edge, read from run24's routed DEF, with the span of their placement
points along the edge (from
the west end of the north and south edges, from the south end of the east
and west edges).

.. list-table::
   :header-rows: 1
   :widths: 24 9 12 12 18 25

   * - group
     - edge
     - inputs
     - outputs
     - span (um)
     - layers
   * - s_axil_*
     - west
     - 65
     - 41
     - 52.8 to 84.5
     - M4, M6
   * - clocks, resets
     - west
     - 6
     - 0
     - 85.9 to 105.6
     - M4, M6
   * - desc_*
     - west
     - 129
     - 3
     - 105.7 to 144.1
     - M4, M6
   * - m_axi_aw*, w*, b*
     - east
     - 9
     - 373
     - 16.6 to 58.8
     - M4, M6
   * - plc_done_*
     - east
     - 33
     - 1
     - 58.9 to 62.0
     - M4, M6
   * - plc_cmd_*
     - east
     - 1
     - 129
     - 66.4 to 74.3
     - M4, M6
   * - db_*
     - east
     - 65
     - 1
     - 76.9 to 80.5
     - M4, M6
   * - m_axi_ar*, r*
     - east
     - 265
     - 83
     - 80.6 to 113.4
     - M4, M6
   * - pt_in_*
     - north
     - 576
     - 0
     - 2.2 to 39.1
     - M3, M5, M7
   * - pt_out_*
     - south
     - 0
     - 576
     - 2.7 to 40.0
     - M3, M5, M7
   * - scan_*
     - south
     - 21
     - 19
     - 44.0 to 244.2
     - M3, M5, M7

s_axil_bresp[0] and s_axil_rresp[0] lie at 52.8 and 52.9 um, the other
104 s_axil_* pins from 77.9 um up. The clock and reset pins lie on the
west edge in the order core_clk, cfg_clk, core_rst_n, cfg_rst_n, pt_rst_n,
pt_clk, from south to north.
pt_in_* and pt_out_* lie in the same band above the pass-through
registers, but the two edges do not keep the same
bit order. The supply pins are the M9 straps, VDD and
VSS, 1.2 um wide at a pitch of 10.8 um for each net, running the full
height of the die. On run24 VSS also has one shorter M9 shape, 1.2 um
wide at x 245.036 to 246.236 um, from y 112.82 to 201.46 um, which reaches
neither edge.


3. Clocks
=========

The block takes three clocks, given in the table below with run24's
insertion delay from the pin to the registers (mean, and the skew across
the registers), as ``make clock-report`` reads them on the final block.

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 20 20

   * - clock
     - frequency
     - source
     - insertion at SS
     - insertion at FF
   * - core_clk
     - 800 MHz
     - chip core clock
     - 325.3 ps, skew 56.5 ps
     - 198.5 ps, skew 39.1 ps
   * - cfg_clk
     - 400 MHz
     - core_clk divided by 2 in the chip, rising edges aligned
     - 337.0 ps, skew 6.2 ps
     - 193.0 ps, skew 4.2 ps
   * - pt_clk
     - 1.0 GHz
     - the DMA block's receive clock, asynchronous to the others
     - 164.9 ps, skew 15.8 ps
     - 98.0 ps, skew 11.7 ps

cfg_clk's tree carries a chain of buffers ahead of its root, so that its
mean insertion equals core_clk's within half a buffer at SS
(Specification, Section 9.6). On run24 the chain holds 8 buffers.
cfg_clk's mean insertion at SS is 339.9 ps against core_clk's 343.0 ps
after the clock tree, and 337.0 ps against 325.3 ps on the final block.
On run18, without the chain, cfg_clk's mean insertion at SS was 122.4 ps
against core_clk's 316.3 ps.

The block times cfg_clk synchronously with core_clk, with no synchronizers
on the crossing. The rising edge of cfg_clk must reach its pin within
30 ps of the rising edge of core_clk at its pin, early or late, at every
corner. The block's SDC adds these 30 ps to the inter-clock uncertainty in
both directions. With it, run24 leaves +86.3 ps of setup (cfg_clk to
core_clk, SS) and +29.8 ps of hold (core_clk to cfg_clk, FF) on the
crossing, on the flow's extraction (``make cross-clock``). A larger
offset makes the block's timing invalid. The two instances may share a
divider or have one each, as long as the offset holds at each instance's pins.

pt_clk has no path to or from the other two clocks. The pass-through has
its own registers, reset synchronizer and scan chains.

In scan shift all three clocks run at 100 MHz.


4. Resets
=========

Each clock has its own active-low reset, held for at least 4 cycles of its
clock and synchronized inside the block. The chip resets the neighbours of
each domain with it, as given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - to be reset with it
   * - core_rst_n
     - the TCP offload engine's descriptor and credit state, the DMA
       engine's placement queue, and the host interface's outstanding AXI4
       transactions of this block. The credits restart at 128 ORT and 256
       WR-ID. No response to a transfer issued before the reset may arrive
       after it.
   * - cfg_rst_n
     - the AXI4-Lite master or interconnect port that serves this block
   * - pt_rst_n
     - the control bits of the DMA block's receive payload bus

After core_rst_n is released, the block sweeps its contexts for 256 cycles
and holds desc_ready, db_ready and plc_done_ready low until then. Software
then programs the ring bases, ring sizes and prefetch depth before it posts
any work, since the registers return to 0 at a core reset. In scan mode
(scan_mode = 1) the reset ports drive the flops directly.


5. Port timing
==============

Every functional port is registered inside the block. The block's SDC
gives the chip's side of each path the budget in the table below, at SS,
0.63 V and 100 C. Each budget counts from the clock edge as it reaches the
block's registers, at the mean insertion delay of Section 3, so the chip's
tree must clock the neighbours' flops at that time too.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - group
     - clock
     - chip's share
     - neighbour
   * - desc_*
     - core_clk
     - 500 ps
     - TCP offload engine
   * - db_*, plc_cmd_*, plc_done_*
     - core_clk
     - 560 ps
     - doorbell source, DMA engine
   * - m_axi_*
     - core_clk
     - 625 ps
     - host interface
   * - s_axil_*
     - cfg_clk
     - 1,000 ps
     - configuration bus
   * - pt_in_*, pt_out_*
     - pt_clk
     - 500 ps
     - DMA block, receive payload
   * - resets, scan_*
     - chain's clock
     - half the period
     - reset source, scan controller

The block's timing assumes that each input is driven by a
BUFx4_ASAP7_75t_R and each output loads 5 fF. Hold inside the block is met
with an input delay of 0.

The views give the same paths from the clock pin. The table below gives
run24's worst figure of each group, as the view check timed the block on
sign-off's extraction (Section 10): the setup and hold that each input
needs at its pin, measured from the clock edge at the block's clock pin,
and the clock-to-output at 5 fF, at ideal input slews and without clock
uncertainty. Each figure is the block's own timing in the check, the
largest setup, the largest hold, the latest output and the earliest
output over the group's ports; the scan_* row takes the core_clk chains'
ports only. The figures come from the check tables of ``make
check-views`` on run24. The Liberty views give the same figures within
3 ps; the output arcs that the check finds outside 3 ps (Section 9) set
none of them. The s_axil_* row
moves with cfg_clk's insertion, which the delay chain of Section 3
lengthens.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - setup at SS (ps)
     - hold at FF (ps)
     - latest output at SS (ps)
     - earliest output at FF (ps)
   * - desc_*
     - 133.4
     - 148.2
     - 648.3
     - 301.1
   * - db_*, plc_cmd_*, plc_done_*
     - 137.5
     - 143.8
     - 735.3
     - 251.4
   * - m_axi_*
     - 98.9
     - 148.5
     - 669.5
     - 240.6
   * - s_axil_*
     - 225.5
     - 141.1
     - 642.7
     - 246.0
   * - pt_in_*, pt_out_*
     - 30.3
     - 68.3
     - 315.6
     - 134.3
   * - scan_* (core_clk chains)
     - -25.5
     - 145.1
     - 546.2
     - 237.7

The hold left at the boundary is small. At FF, run24's worst hold slack
in sign-off is
+7.2 ps, on pt_in_data[174] to stage1_data[174].
Inputs are timed with an input delay of 0 from the mean register arrival
and 8 ps of hold uncertainty. The flow's timer reads its worst, +10.1 ps, on
the scan input of a register of the pass-through's second stage
(stage2_data[503]). The ECO repairs hold to 10 ps on the flow's timer; on
run24's final block that timer reads hold at FF
2.9 ps
above sign-off's (``make flow-timing``; run23: 2.1 ps above; run22:
0.6 ps above).
Flat timing at the chip reads hold inside a block a few ps worse than the
block alone. The chip must keep the data at pt_in_* stable at least
68.3 ps after the pt_clk edge at the block's pin, at FF (run24, the view
check's table on sign-off's extraction; run23: 68.6 ps).


6. Pass-through bus
===================

The DMA block's 512-bit receive payload and its 64 control bits enter on
the north edge and leave on the south edge through exactly two register
stages in pt_clk, so the bus is delayed by 2 pt_clk cycles. The block does
not look at the bus. The data bits have no reset, and the control bits read
0 during pt_rst_n and for the 2 cycles after its release.


7. Power and IR drop
====================

The block's supply pins are its VDD and VSS straps on M9. The chip's grid
joins them from the Pad layer through V9, or abuts them at the north and
south edges, where each strap has a pin shape.

The specification's limit for static IR drop is 3% of the supply per rail
inside the block, measured from its M9 straps, with the macros at 1.5 mW
(256x64, 128x64) and 3.0 mW (256x128, 64x256) and the activity of the
bench's workload run. The block takes 3% of the chip's budget. run24's
sign-off reads
2.59% (16.3 mV at 0.63 V)
on VDD and
1.44% (9.07 mV)
on VSS, against the 3% limit (run23: VDD 2.24%, VSS 1.51%; run22: VDD
2.93%; run18: VDD 3.87%, over it). The worst drop on VDD lies at
(2.457, 29.43) um, at the leaf buffer clkbuf_leaf_72_pt_clk in the
pass-through band. On run24 the first VDD strap on M9 lies at x 10.26 um
and the first VSS strap at x 4.86 um. The repeaters of the pass-through
wires no longer stand in the boxes (record of run19, Section 1.1). The worst drop on VSS
lies at
(59.67, 167.4) um, at the core_clk tree buffer clkbuf_5_7__f_core_clk.
These figures are estimates: the macros' power is what
their Liberty and the stated figures give, and the activity comes from a
simulation without cell delays. The drops of the levels add,
so the chip's grid from its bumps to the block's M9 straps must keep its
own static drop within the chip's total budget less the block's 3%.

run24's sign-off power at SS is 62.12 mW for each instance, also an
estimate with the macros' stated power. Of it, sign-off's report gives
42.42 mW to the ten macros and 7.76 mW to the clock network (run23:
61.13 mW, split not measured; run22: 42.47 mW in the macros and 7.13 mW in
the clock network of 61.41 mW).


8. Scan and test ports
======================

Scan is full. The table below gives the chains of run24, stitched by
location after placement, with their ports on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 36

   * - clock
     - chains
     - flops a chain
     - ports
   * - core_clk
     - 16
     - 2,039 to 2,040
     - scan_core_in[15:0], scan_core_out[15:0]
   * - cfg_clk
     - 1
     - 160
     - scan_cfg_in[0], scan_cfg_out[0]
   * - pt_clk
     - 2
     - 577
     - scan_pt_in[1:0], scan_pt_out[1:0]

In shift mode scan_mode and scan_en are 1, every clock gate is open and the
clocks run at 100 MHz, so the longest chain shifts in 20.4 us. scan_mode
also lets the reset ports drive the flops directly. In functional mode the
chip holds both at 0; the views time the block in that mode only, so
scan_en and scan_mode have no arcs in the Liberty. The constraints of shift
mode are the view ``qpe_shift.sdc``.


9. What the Liberty model leaves out
====================================

The timing model stands for the block in functional mode at one corner. It
leaves out the items below, which the chip covers by its own means.

* Clock uncertainty. The chip's SDC brings its own.
* OCV on the delay arcs. The clock-to-output arcs carry no derate, so the
  chip's derate applies to them as to cell delays. The
  setup and hold arcs already hold the block's 5% derate, and 10% on the
  macros.
* The driving cell of each input. The arcs are tables of input slew, and
  the chip's own drivers select the entry.
* Shift mode, and paths through scan_en and scan_mode.
* Crosstalk. Coupling capacitance is timed as grounded, and the model has
  no noise data.
* Power: the model has no leakage or internal power.
* Exact SRAM timing. Paths that touch the macros rest on their typical-only
  views with a 10% derate, and are estimates.
* Corner RC. The kit's extraction rules hold one model, so sign-off's
  SPEFs of the three corners are one extraction; on run24 the three files
  are equal.

The view check compares the model with the block's own timing at every
corner, both on the same SPEF. On run24 it finds every arc within 3 ps
except the two output arcs of s_axil_rdata[0] at each corner and the two
of plc_cmd_data[0] at SS, and ``make check-views`` ends in error. The view
reads s_axil_rdata[0] late 10.36, 6.64 and 4.18 ps below the block at SS,
TT and FF and early 8.57, 5.93 and 4.86 ps below it, and plc_cmd_data[0]
late 3.47 ps and early 3.52 ps below it at SS, which is optimistic for
setup and pessimistic for hold. With each driver's load held at 5 fF
(``make view-load``) the view and the block agree within 0.25 ps on
s_axil_rdata[0] and within 0.59 ps on plc_cmd_data[0] at SS. The cause is
not traced further. Every other output arc lies within 2.66 ps
(scan_core_out[0], late at SS). On run23 the check failed on
s_axil_rdata[0] alone; on run22 it also failed on db_ready and
m_axi_arid[0] (run21: db_ready alone).
Each output pin of the model carries its port net's wire as its
capacitance (on run24 up to 4.53 fF, on s_axil_rdata[21]),
and its clock-to-output tables are indexed by the driver's whole load. The
chip's timer must add the pin's capacitance to the load on the port, as
the layout tool's timer does; on run19's views a timer that left it out
read the outputs up to 4.12 ps early at SS, optimistic for setup (run19's
figure, not measured again on run22, run23 or run24). The views and
the check are described in the Cranbrook-QPE Hand-off, Sections 4 and 5.


10. Parasitics of the views
===========================

Each corner's SPEF and Liberty view carry sign-off's extraction of the
final block: OpenRCX with the kit's extraction rules and cut resistances.
These are the parasitics on which sign-off times the block, so the chip
times qpe as it was signed off. ``make handoff`` copies each corner's SPEF
from the sign-off run only when sign-off's report names the build's final
DEF by its sha256, and writes that corner's Liberty view with it. It stops
if the sign-off run has left no SPEF of a corner, or if its report names
another DEF. ``make check-views``
times the block on the same SPEF.

The layout tool's own extraction, which the flow's stages read, gives more
capacitance. Views written on it ask the chip for more setup at most inputs
than sign-off's timing does, and for less hold, which is optimistic at the
chip. The table below compares the two on run24's final database: the
worst slack of the functional mode at SS and FF, timed in the layout tool
with the flow's SDC on its own extraction (``make flow-timing``), beside
the figure of run24's sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - layout tool's extraction
     - sign-off's report
   * - setup slack at SS
     - +63.1 ps
     - +81.1 ps
   * - setup slack at FF
     - +348.5 ps
     - +352.5 ps
   * - hold slack at SS
     - +26.4 ps
     - +26.6 ps
   * - hold slack at FF
     - +10.1 ps
     - +7.2 ps

On run24 the layout tool's extraction leaves
17.9 ps
less setup slack at SS than sign-off's report (run23: 13.9 ps; run22:
8.8 ps; run17: 19.4 ps, +40.4 ps against +59.8 ps), and
2.9 ps
more hold at FF (run23: 2.1 ps more; run22: 0.6 ps more). The other
figures of this section are run18's, on its final database. There the
layout tool's extraction read 8.4% more net capacitance (206.4 pF against
190.3 pF) and left 18.4 ps less setup slack at SS on the same timer. At
the ports, the views of the two extractions differed by up to 20.3 ps
(setup of desc_data[26] at SS). On sign-off's extraction the setup arcs
lay 4.7 ps lower and the hold arcs 4.3 ps higher
on average at SS. At FF, 1,072 of the 1,088 hold arcs lay higher, by up to
9.9 ps (pt_in_ctrl[9], 54.1 ps against 44.2 ps). The clock-to-output arcs
differed by up to 15.0 ps (m_axi_awaddr[35] at SS).
