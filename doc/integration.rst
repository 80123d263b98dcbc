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
Specification, Section 3. Figures marked run11 are from the routed block of
run11 and its sign-off. The views of release 1.0 come from run15, the
routed block of RTL 8f1c57e; ``make check-views`` compared them with run15
itself (Record of runs 12 to 15, Section 2), and the figures that changed
from run11 to run15 are given with both runs.


1. Placement
============

The die is 248.238 um wide and 206.820 um tall (run15; run11 246.24 by
205.47 um). Each instance is placed R0,
so that its west edge faces its offload engine, its east edge its DMA
engine and host interface, and the pass-through runs north to south.

No other orientation is allowed. A mirrored block leaves pins off the kit's
routing tracks at any origin. Mirrored about the x axis, its M4 pins need a
y origin 42 nm past a multiple of 48 nm (the M4 pitch) and its M6 pins one
2 nm past a multiple of 64 nm (the M6 pitch), which no origin meets;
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
edge, read from run11's routed DEF, with their span along the edge (from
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
     - 74.4 to 82.2
     - M4, M6
   * - clocks, resets
     - west
     - 6
     - 0
     - 83.6 to 85.4
     - M4, M6
   * - desc_*
     - west
     - 129
     - 3
     - 102.8 to 129.2
     - M4, M6
   * - m_axi_aw*, w*, b*
     - east
     - 9
     - 373
     - 15.7 to 69.0
     - M4, M6
   * - plc_done_*
     - east
     - 33
     - 1
     - 69.1 to 75.0
     - M4, M6
   * - plc_cmd_*
     - east
     - 1
     - 129
     - 88.9 to 97.8
     - M4, M6
   * - db_*
     - east
     - 65
     - 1
     - 105.5 to 109.4
     - M4, M6
   * - m_axi_ar*, r*
     - east
     - 265
     - 83
     - 109.5 to 203.4
     - M4, M6
   * - pt_in_*
     - north
     - 576
     - 0
     - 2.2 to 40.0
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
     - 44.0 to 234.6
     - M3, M5, M7

The clock and reset pins lie in west order cfg_clk, cfg_rst_n, core_rst_n,
pt_rst_n, pt_clk, core_clk. pt_in_* and pt_out_* lie in the same band
above the pass-through registers, but the two edges do not keep the same
bit order. The supply pins are the M9 straps, VDD and
VSS, 1.2 um wide at a pitch of 10.8 um for each net, running the full
height of the die.


3. Clocks
=========

The block takes three clocks, given in the table below with run11's
insertion delay from the pin to the registers (mean, and the skew across
the registers).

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
     - 304.6 ps, skew 56.6 ps
     - 186.6 ps, skew 46.1 ps
   * - cfg_clk
     - 400 MHz
     - core_clk divided by 2 in the chip, rising edges aligned
     - 172.4 ps, skew 3.6 ps
     - 100.1 ps, skew 4.8 ps
   * - pt_clk
     - 1.0 GHz
     - the DMA block's receive clock, asynchronous to the others
     - 175.3 ps, skew 19.6 ps
     - 110.1 ps, skew 14.9 ps

The block times cfg_clk synchronously with core_clk, with no synchronizers
on the crossing. The rising edge of cfg_clk must reach its pin within
30 ps of the rising edge of core_clk at its pin, early or late, at every
corner. The block's SDC adds these 30 ps to the inter-clock uncertainty in
both directions. With it, run11 left +79.4 ps of setup (cfg_clk to
core_clk, SS) and +43.1 ps of hold (cfg_clk to core_clk, FF) on the
crossing. A larger offset makes the block's timing invalid. The two
instances may share a divider or have one each, as long as the offset
holds at each instance's pins.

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
run11's worst figure of each group, as the view check timed the block: the
setup and hold that each input needs at its pin, measured from the clock
edge at the block's clock pin, and the clock-to-output at 5 fF, at ideal
input slews and without clock uncertainty. The Liberty views give the same
figures within 3 ps, except db_ready (Section 9).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - setup at SS (ps)
     - hold at FF (ps)
     - latest output at SS (ps)
     - earliest output at FF (ps)
   * - desc_*
     - 152.5
     - 133.1
     - 817.5
     - 301.2
   * - db_*, plc_cmd_*, plc_done_*
     - 128.7
     - 134.3
     - 722.1
     - 232.5
   * - m_axi_*
     - 56.5
     - 127.5
     - 655.4
     - 227.0
   * - s_axil_*
     - 76.7
     - 59.5
     - 483.7
     - 157.2
   * - pt_in_*, pt_out_*
     - 55.5
     - 73.0
     - 451.5
     - 162.2
   * - scan_* (core_clk chains)
     - 20.7
     - 128.3
     - 542.9
     - 233.2

The hold left at the boundary is small. At FF, run11's worst hold slack is
+5.2 ps, on pt_in_* into the first pass-through stage, with an input delay
of 0 from the mean register arrival and 8 ps of hold uncertainty. run15's
worst hold slack at FF is +11.3 ps, inside the WQE cache; its ECO keeps
10 ps of hold on the flow's timer, which read hold 0.7 ps above sign-off's on run15 and 4.4 ps above
on run11. The chip
must keep the data at pt_in_* stable at least 73.0 ps after the pt_clk
edge at the block's pin, at FF.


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
bench's workload run. The block takes 3% of the chip's budget. run15's
sign-off read 2.20% on VDD (13.9 mV at 0.63 V) and 1.45% on VSS, so 0.80%
of the block's share is unused (run11: 2.67%). That figure is an estimate: the macros' power is what their Liberty
and the stated figures give, and the activity comes from a simulation
without cell delays. The drops of the levels add, so the chip's grid from
its bumps to the block's M9 straps must keep its own static drop within the
chip's total budget less the block's 3%.

run15's sign-off power at SS is 65.7 mW for each instance, 42.5 mW of it
in the macros, also an estimate (run11: 66.1 mW).


8. Scan and test ports
======================

Scan is full. The table below gives the chains of run11, stitched by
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
     - 1,831 to 1,832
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
clocks run at 100 MHz, so the longest chain shifts in 18.3 us. scan_mode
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
* Corner RC. One extraction serves every corner, since the kit's rules
  hold one model.

The view check compares the model with the block's own timing at every
corner and finds them within 3 ps, except db_ready. Its late clock-to-output
in the model lies 7.0 to 9.9 ps above the block's own timing, which is
pessimistic for setup at the chip; its early arc agrees. The views and the
check are described in the Cranbrook-QPE Hand-off, Sections 4 and 5.
