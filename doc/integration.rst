================================
Cranbrook-QPE Integration Notes
================================

qpe is a hard block of the NIC chip, placed twice, one for each 200 GbE
port. Each instance serves its own TCP offload engine, DMA engine and host
interface, and carries its own DMA block's receive payload bus across. This
document gives what the chip needs to place, connect and time the block. The
ports are specified in the Cranbrook-QPE Interface and the Cranbrook-QPE
Specification, Section 3.


1. Clocks
=========

The block takes three clocks, given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - frequency
     - source
   * - core_clk
     - 800 MHz
     - chip core clock
   * - cfg_clk
     - 400 MHz
     - core_clk divided by 2 in the chip, rising edges aligned with
       core_clk
   * - pt_clk
     - 1.0 GHz
     - the DMA block's receive clock, asynchronous to the others

The block times cfg_clk synchronously with core_clk, with no synchronizers on
the crossing. The divider must keep the rising edge of cfg_clk within 30 ps
of the rising edge of core_clk at the block's pins, early or late, at every
corner. The block's SDC adds these 30 ps as inter-clock uncertainty in both
directions. A larger offset makes the block's own timing invalid. Each block
may have its own divider or share one, as long as the figure holds at each
block's pins.

In scan shift all three clocks run at 100 MHz.


2. Resets
=========

Each clock has its own active-low reset port, held for at least 4 cycles of
its clock and synchronized inside the block. The chip must reset the
neighbours of each domain with it, as given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - to be reset with it
   * - core_rst_n
     - the TCP offload engine's descriptor and credit state, the DMA engine's
       placement queue, and the host interface's outstanding AXI4
       transactions of this block. The credits restart at 128 ORT and 256
       WR-ID. No response to a transfer issued before the reset may arrive
       after it.
   * - cfg_rst_n
     - the AXI4-Lite master or interconnect port that serves this block
   * - pt_rst_n
     - the control bits of the DMA block's receive payload bus

After core_rst_n is released, the block sweeps its contexts for 256 cycles
and holds desc_ready, db_ready and plc_done_ready low until then. Software
must then program the ring bases, ring sizes and prefetch depth before it
posts any work, since the registers return to 0 at a core reset.

In scan mode (scan_mode = 1) the reset ports drive the flops directly.


3. Ports, edges and budgets
===========================

Every functional port is registered inside the block. The chip's side of
each path has the time given in the table below, at SS, 0.63 V and 100 C,
measured from the clock edge at the block's clock pin. An input must arrive
at the block's pin within it, and an output leaves the block's pin that late
at most.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 16 32

   * - group
     - edge
     - clock
     - chip's share
     - neighbour
   * - desc_*
     - west
     - core_clk
     - 500 ps
     - TCP offload engine
   * - s_axil_*
     - west
     - cfg_clk
     - 1,000 ps
     - configuration bus
   * - db_*, plc_cmd_*, plc_done_*
     - east
     - core_clk
     - 560 ps
     - doorbell source, DMA engine
   * - m_axi_*
     - east
     - core_clk
     - 625 ps
     - host interface
   * - pt_in_*
     - north
     - pt_clk
     - 500 ps
     - DMA block, receive payload
   * - pt_out_*
     - south
     - pt_clk
     - 500 ps
     - DMA block, receive payload
   * - scan_*
     - south
     - chain's clock
     - 50% of the period
     - scan controller

The block's timing assumes that each input is driven by a BUFx4_ASAP7_75t_R
and each output loads 5 fF. The chip buffers at the pin where its driver is
weaker or its load is larger. Hold inside the block is met with an input
delay of 0. The clock skew between the chip's flops and the block's clock
pins is the chip's to check.

The clock and reset pins are on the west edge. East and west pins are on M4
and M6, north and south pins on M3, M5 and M7.


4. Two blocks on the chip
=========================

The two instances are the same block with the same views. Each is placed
R0, so that its west edge faces its offload engine, its east edge its DMA
engine and host interface, and the pass-through runs north to south. Any
other orientation moves the pin edges that the pin plan and the pass-through
assume. The two instances share no signal. Each has its own clocks, resets, scan chains and
register space on the configuration bus.


5. Pass-through bus
===================

The DMA block's 512-bit receive payload and its 64 control bits enter on the
north edge and leave on the south edge through exactly two register stages
in pt_clk, so the bus is delayed by 2 pt_clk cycles. The block does not look
at the bus. The data bits have no reset, and the control bits read 0 during
pt_rst_n and for the 2 cycles after its release.

The pins lie in a band about 40 um wide along the west edge, in the same
order on the north and south edges, so the chip routes the bus straight
through the block. The chip has 500 ps on each side: from its launching flop
to pt_in_* and from pt_out_* to its capturing flop.


6. Power and IR drop
====================

The block's supply pins are its VDD and VSS straps on M9, and the chip's grid
connects to them from above. The block's grid is on M8 and M9. The specification's
limit for static IR drop is 3% of the supply per rail inside the block,
measured from its M9 straps, with the macros at 1.5 mW (256x64, 128x64) and
3.0 mW (256x128, 64x256) and the activity of the bench's workload run.

The drops of the levels add. The chip's grid from its bumps to the block's M9
straps must keep its own static drop within the chip's total budget less the
block's 3%.


7. Hand-off views
=================

The Makefile builds the views below from a clean checkout into build/. The
repository holds none of them.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - view
     - contents
   * - GDS
     - the routed block merged with the kit's standard cells and the ten
       SRAM macros
   * - LEF
     - the abstract: outline, signal pins with their layers, supply pins on
       M9, and obstructions for the chip's router
   * - Liberty
     - the block's timing model at SS and FF, from the sign-off run. Figures
       on SRAM paths rest on the macros' typical-only view with a 10% derate
       and are estimates.
   * - netlist
     - the flat Verilog netlist after routing, with scan stitched
   * - SPEF
     - the parasitics extracted from the routed block
   * - SDC
     - the constraints for modes func and shift, with the clocks, the
       cfg_clk offset and the port budgets of Section 3


8. Scan
=======

Scan is full. The chains are 16 in core_clk (scan_core_in and scan_core_out),
1 in cfg_clk and 2 in pt_clk, stitched by location after placement, with the
pins on the south edge. In shift mode scan_mode and scan_en are 1, every clock
gate is open and the clocks run at 100 MHz. The chain lengths are given with
the hand-off views.
