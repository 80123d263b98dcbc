==============================
Cranbrook-QPE Specification
==============================

qpe is the iWARP queue-pair and completion engine of a 200 GbE RDMA NIC. It
holds the receive, send and completion queue state of 256 QPs and 256 CQs,
matches received Sends to posted receive WQEs, issues placement commands to
the DMA engine, orders completions and writes CQEs to host memory. It is one
flat level, named qpe, on the ASAP7 kit at 800 MHz, with about 50,000 placed
instances and ten SRAM macros. The chip has two of these blocks, one for each
port.

What is seen at the ports and registers is specified in the Cranbrook-QPE
Interface. This document gives the design behind it.


1. Overview
===========

Segment descriptors from the TCP offload engine enter on the west edge and
are registered by desc_ingress. Received segments and Terminates go to the
receive lane, send-queue requests and TCP acknowledgements to the send lane.
Each lane is a read-modify-write pipeline over one context SRAM, so the state
of a QP is read, updated and written back at one descriptor every 2 cycles.

On the receive lane, rx_match numbers each inbound message, matches an
untagged Send to its QP's head receive WQE in the WQE cache, and builds one
placement command per segment. The commands leave on the east edge to the DMA
engine. wqe_fetch turns receive doorbells into AXI4 reads that fill the WQE
cache ahead of the Sends. The DMA engine places segments and returns one
placement done per command, in any order between messages.

cpl_order puts the placement dones back into inbound order per QP, using
reorder slots in flops and the message tracker SRAMs for messages that finish
early. A completed Send goes back to the receive path, which retires its WQE
and asks for a receive CQE. A completed Read Response completes a Read in
sq_order, which keeps the outstanding-read and WR-ID tables and releases
send-queue CQEs in SQ order. cqe_writer assigns each CQE its slot in the CQ
ring through the CQ lane, stages it and writes it over the AXI4 master.

error_flush keeps the per-QP error and flush-done maps and runs the drain and
flush of a QP in error. cfg_axil is the AXI4-Lite slave in cfg_clk and the
register file in core_clk. passthru carries the DMA block's 576-bit receive
payload bus from the north edge to the south edge through two registers in
pt_clk, and shares nothing else with the block.

The hierarchy is given in the table below. Every module is in its own file,
named after it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - module
     - instances under it
   * - qpe
     - u_desc_ingress, u_rx_path, u_cpl_path, u_axi_master, u_cfg_axil,
       u_passthru, u_core_reset, u_cfg_reset, u_pt_reset
   * - qpe_rx_path
     - qpe_ctx_pipe (lanes u_rq_lane and u_sq_lane), qpe_rx_match,
       qpe_wqe_fetch, qpe_wqe_cache, qpe_error_flush
   * - qpe_cpl_path
     - qpe_cpl_order, qpe_sq_order, qpe_cqe_writer (lane u_cq_lane)
   * - wrappers
     - qpe_sram_256x64, qpe_sram_256x128, qpe_sram_128x64,
       qpe_sram_64x256, qpe_clock_gate, qpe_reset_sync


2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has three clocks, given in the table below with the uncertainty
that the specification's limits set.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 58

   * - clock
     - period
     - uncertainty (setup, hold)
     - relation
   * - core_clk
     - 1.25 ns
     - 37.5 ps, 8 ps
     - main clock
   * - cfg_clk
     - 2.5 ns
     - 75 ps, 8 ps
     - core_clk divided by 2 outside the block, waveform {0 1.25},
       timed synchronously with core_clk
   * - pt_clk
     - 1.0 ns
     - 30 ps, 8 ps
     - asynchronous to both, a clock group of its own

cfg_clk is divided from core_clk outside the block, so its rising edge does
not reach the pin exactly with core_clk's. The chip integration keeps the
rising edge of cfg_clk within 30 ps of the rising edge of core_clk at the
block's pins, early or late. The SDC adds 30 ps to the setup and hold
uncertainty of every path between core_clk and cfg_clk, in both directions,
and hold is repaired on those paths. The crossing between the AXI4-Lite slave
and the register file has no synchronizers. A four-phase handshake keeps each
crossing value stable for a whole cfg_clk period before the other side
samples it.

No path crosses between pt_clk and the other clocks.

2.2 Modes
---------

The block has two modes. In func, the clocks run at the periods above and
scan_mode and scan_en are 0. In shift, all three clocks run at 10 ns with
300 ps setup and 8 ps hold uncertainty, scan_mode and scan_en are 1, the
reset synchronizers pass the reset ports straight through, and every clock
gate is open (its test enable is scan_en). Scan is full, and the chains are
16 in core_clk, 1 in cfg_clk and 2 in pt_clk.

2.3 Resets
----------

Each clock has its own active-low reset, held for at least 4 cycles of its
clock. Each passes a two-flop synchronizer (qpe_reset_sync) in its domain,
which asserts and releases 2 rising edges after the port. Every register uses
synchronous reset, because the kit's scan flops have no asynchronous reset.
The effect of each reset alone is given below.

core_rst_n resets all core_clk state. On release, the block sweeps the RQ, SQ
and CQ context SRAMs to zero in 256 cycles, and holds desc_ready, db_ready
and plc_done_ready low until the sweep ends. The configuration registers live
in core_clk and return to zero, the QP-to-CQ map returns to the identity and
the outstanding-read and WR-ID tables empty. The offload engine, the DMA
engine, the host and the AXI4 interconnect are reset with the block, so
their outstanding work restarts, with 128 ORT and 256 WR-ID credits, and no
response to an AXI4 transfer issued before the reset arrives after it.
axi_master takes, counts and drops a read response whose ID has no read in
flight, as it does a write response. The core reset is retimed into
cfg_clk. The AXI4-Lite slave holds its ready outputs low while it is active,
and answers an access that it interrupts with SLVERR.

cfg_rst_n alone resets the AXI4-Lite slave and the cfg_clk half of its
crossing. The core keeps running and the registers keep their values.

pt_rst_n alone resets the pass-through control bits. pt_out_ctrl reads 0 for
the 2 cycles after release, while the first sampled control bits move through
the two stages. The data bits have no reset.


3. Ports and timing
===================

Every functional port is registered inside the block at its boundary. The
port groups are given in the table below. The input and output delays are
the specification's limits, given as the delay outside the block at the slow
corner (maximum) and as 0 for hold (minimum).

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 10 8 10 10

   * - group
     - signals (direction, width)
     - clock
     - edge
     - clock edge
     - input delay
     - output delay
   * - descriptors and credits
     - desc_valid in 1, desc_ready out 1, desc_data in 128,
       desc_ort_credit out 1, desc_wrid_credit out 1
     - core_clk
     - west
     - rising
     - 500 ps
     - 500 ps
   * - doorbells
     - db_valid in 1, db_ready out 1, db_data in 64
     - core_clk
     - east
     - rising
     - 560 ps
     - 560 ps
   * - placement commands
     - plc_cmd_valid out 1, plc_cmd_ready in 1, plc_cmd_data out 128
     - core_clk
     - east
     - rising
     - 560 ps
     - 560 ps
   * - placement done
     - plc_done_valid in 1, plc_done_ready out 1, plc_done_data in 32
     - core_clk
     - east
     - rising
     - 560 ps
     - 560 ps
   * - AXI4 master
     - five channels, 256-bit data, 64-bit address, 4-bit ID (456 outputs,
       274 inputs)
     - core_clk
     - east
     - rising
     - 625 ps
     - 625 ps
   * - AXI4-Lite slave
     - five channels, 32-bit data, 12-bit address (41 outputs, 65 inputs)
     - cfg_clk
     - west
     - rising
     - 1,000 ps
     - 1,000 ps
   * - pass-through in
     - pt_in_data in 512, pt_in_ctrl in 64
     - pt_clk
     - north
     - rising
     - 500 ps
     -
   * - pass-through out
     - pt_out_data out 512, pt_out_ctrl out 64
     - pt_clk
     - south
     - rising
     -
     - 500 ps
   * - scan
     - scan_en in 1, scan_mode in 1, scan_core_in in 16, scan_core_out out 16,
       scan_cfg_in in 1, scan_cfg_out out 1, scan_pt_in in 2, scan_pt_out out 2
     - each chain's clock
     - south
     - rising
     - 50% of the period
     - 50% of the period
   * - clocks and resets
     - core_clk, cfg_clk, pt_clk, core_rst_n, cfg_rst_n,
       pt_rst_n in 1 each
     - own clock
     - west
     - rising
     - 50% of the period (resets)
     -

In shift mode every port has 50% of the 10 ns period as input and output
delay. Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF.

The AXI4 master's east-edge pins are 730 (AW 83, W 291, B 8, AR 83, R 265),
and the doorbell and placement pins 230. With the pass-through's 1,152 and
the rest, the block has 2,396 signal pins.

The port budgets leave the time inside the block given in the table below for
the path between a pin and its boundary register, before setup and
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - group
     - period
     - I/O delay
     - inside
   * - descriptors
     - 1,250 ps
     - 500 ps
     - 750 ps
   * - doorbells, placement
     - 1,250 ps
     - 560 ps
     - 690 ps
   * - AXI4 master
     - 1,250 ps
     - 625 ps
     - 625 ps
   * - AXI4-Lite
     - 2,500 ps
     - 1,000 ps
     - 1,500 ps
   * - pass-through
     - 1,000 ps
     - 500 ps
     - 500 ps


4. Formats
==========

4.1 Formats at the ports
------------------------

The descriptor kinds, the doorbell, the placement command and done with
their 16-bit tag, the receive WQE and the CQE are given bit by bit in the
Cranbrook-QPE Interface, Section 2, and in rtl/qpe_pkg.sv. Their sizes are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - format
     - width
     - kinds or contents
   * - segment descriptor
     - 128 bits
     - RX_SEGMENT, SQ_REQUEST, TCP_ACK, TERMINATE
   * - doorbell
     - 64 bits
     - RQ tail, SQ producer index, CQ consumer index
   * - placement command
     - 128 bits
     - STag 32, address 64, length 14, first, last, tag 16
   * - placement done
     - 32 bits
     - last, error, tag 16
   * - placement tag
     - 16 bits
     - QP number 8, inbound number bits 5:0, kind 2
   * - receive WQE
     - 32 bytes
     - WR-ID, buffer address, length, STag
   * - send WQE
     - 32 bytes
     - WR-ID, opcode, signalled flag (read only by the send-queue flush)
   * - CQE
     - 32 bytes
     - WR-ID, byte count, QP, opcode, status, WQE index, phase

The tag names a message by QP and inbound number, never a reorder slot, so a
done never depends on which slot the message used.

4.2 Receive WQE in the cache
----------------------------

A cached WQE is split over the two 256x128 macros by byte address. u_wqe_hi
holds bytes 16 to 31 (address, length, STag) and is read at each Send
segment's match. u_wqe_lo holds bytes 0 to 15 and is read when the message's
CQE is built. Its bytes 0 to 7 hold the WR-ID. The block replaces the
reserved bytes 8 to 15 in the cache: bytes 12 and 13 take the WQE's RQ index
at fill, and bytes 8 to 11 the byte count of a message whose count is not
kept in flops. When the last segment has message offset 0 and a length of
64 bytes or less, the byte count is its length, and it is kept in flops for
each entry as length - 1 (6 bits).

The macros have no bit mask, so the byte-count write to u_wqe_lo rewrites the
whole word. The byte count is written by a read of u_wqe_lo, a capture and a
write that carries the WR-ID and RQ index back with the byte count. A CQE
build of the entry waits until the write is done.

4.3 Formats between units
-------------------------

The formats that pass between units are in rtl/qpe_pkg.sv and are given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - format
     - from, to
     - contents
   * - segment_issue_t
     - rx_match, cpl_order
     - QP, 8-bit inbound number, kind, last
   * - rx_completion_t
     - cpl_order, receive path and sq_order
     - QP, kind, status of a message completed in inbound order
   * - cqe_request_t
     - receive path and sq_order, cqe_writer
     - QP, opcode, status, WQE index, byte count, WR-ID
   * - sq_lane_op_t
     - send lane, sq_order
     - request, acknowledgement, SQ doorbell, or visit (doorbell kind with
       queue_kind 3), with its payload
   * - ctx_access_t
     - cfg_axil, lanes and QP-to-CQ map
     - write, select, index, 64-bit data

4.4 Context and table entries
-----------------------------

The entries below are defined in rtl/qpe_rx_pkg.sv and rtl/qpe_cpl_pkg.sv.
The RQ, SQ and CQ contexts are also read and written whole through
REG_CTX_DATA_HI (bits 63:32) and REG_CTX_DATA_LO (bits 31:0). All are 0
after the sweep that follows a core reset.

The RQ context, one 64-bit word of u_rq_ctx for each QP, has the fields
below.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - description
   * - 63:48
     - tail
     - posted RQ producer index, from RQ doorbells
   * - 47:32
     - head
     - RQ index of the next WQE to match
   * - 31:24
     - inbound
     - inbound number of the next message
   * - 23
     - in_message
     - a non-last segment of the current message has arrived
   * - 22:15
     - unmatched
     - WQEs of the QP taken into the WQE pool and not yet matched
       (Section 5.6)
   * - 14:7
     - newest
     - pool entry taken last for the QP
   * - 6:0
     - reserved
     -

The pool fields change only at a lane visit of the QP. An eviction marks
the QP's chain empty, and the lane then reads the count as 0 until the
QP's next visit writes it. A context write sets the fields: software writes
the values it read, or 0 for a QP whose flush is done or that has no posted
WQE.

The SQ context, one 64-bit word of u_sq_ctx for each QP, has the fields
below.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - description
   * - 63:49
     - producer
     - SQ producer index bits 14:0, from SQ doorbells (Section 5.7)
   * - 48
     - wrid_valid
     - the WR-ID chain is not empty (kept in flops of sq_order, Section 5.7)
   * - 47:40
     - wrid_head
     - WR-ID entry of the oldest signalled request (kept in flops of
       sq_order, Section 5.7)
   * - 39:32
     - wrid_tail
     - WR-ID entry of the newest signalled request
   * - 31
     - ort_valid
     - the outstanding-read chain is not empty
   * - 30:24
     - ort_head
     - ORT entry of the oldest outstanding Read
   * - 23:17
     - ort_tail
     - ORT entry of the newest outstanding Read
   * - 16
     - ack_seen
     - a TCP_ACK or a completed Read has set ack_index
   * - 15:0
     - ack_index
     - first SQ index not yet acknowledged

The CQ context, one 64-bit word of u_cq_ctx for each CQ, has the fields
below.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - description
   * - 63:34
     - reserved
     -
   * - 33
     - error
     - the CQ has overflowed, and every later CQE is dropped
   * - 32
     - pass_odd
     - the producer is on an odd pass around the ring. CQEs carry its
       inverse as their phase bit, so the first pass writes phase 1.
   * - 31:16
     - consumer
     - consumer index, from CQ doorbells
   * - 15:0
     - producer
     - index of the next CQE

The internal entries are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - entry
     - storage
     - fields
   * - tracker record
     - 16 bits, four to a word of u_msg_trk0 or u_msg_trk1
     - 15:3 reserved, 2 failed (a done of the message had error = 1),
       1:0 kind
   * - ORT entry
     - one word of u_ort
     - 63:25 reserved, 24 signalled, 23:16 WR-ID entry of a signalled Read,
       15:0 SQ index
   * - WR-ID entry
     - one word of u_wrid
     - 63:0 WR-ID. The chain link, opcode, SQ index modulo 512, the
       response flags of a Read and after_read are in flops beside it
       (Section 5.7).
   * - WQE hi word
     - one word of u_wqe_hi
     - 127:96 STag, 95:64 length, 63:0 address (WQE bytes 16 to 31)
   * - WQE lo word
     - one word of u_wqe_lo
     - 127:112 reserved, 111:96 RQ index (written at fill), 95:64 byte count
       (written at the last segment when it is not kept in flops), 63:0 WR-ID
   * - QP-to-CQ map entry
     - 8 flops for each QP
     - CQ number, read and written as bits 7:0 of the context data

4.5 Register map
----------------

The register map is given in the Cranbrook-QPE Interface, Section 3.


5. Function
===========

5.1 Units
---------

The units and their functions are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - desc_ingress
     - registers descriptors (desc_ready from a register, two entries) and
       passes them whole to the receive path
   * - ctx_lane
     - read-modify-write of one single-port context SRAM, read and write
       slots alternating, with the result of an update forwarded to the next
       update of the same index, and the sweep of its SRAM after reset
   * - ctx_pipe
     - the receive and send lanes and their arbitration between
       descriptors, doorbells, configuration and flush steps
   * - rx_match
     - numbers inbound messages, matches Sends, builds placement commands,
       reports each issued segment to cpl_order
   * - wqe_fetch
     - reads the WQE of each pool entry taken, up to 16 reads in flight, and
       reads a WQE again after an AXI error. Reads the send WQEs of the
       send-queue flush for sq_order.
   * - wqe_cache
     - the 256-entry WQE pool over u_wqe_lo and u_wqe_hi, per-QP order by
       next and head pointers in flops, eviction, receive CQE requests
   * - cpl_order
     - per-QP frontier and command count, reorder slots, message tracker
   * - sq_order
     - owns the send lane's update logic, the ORT and WR-ID tables, SQ order,
       credits and the send-queue flush walk
   * - cqe_writer
     - the CQ lane, the QP-to-CQ map, u_cqe_stage and the CQE writes
   * - axi_master
     - AXI4 reads of WQEs and writes of CQEs, with their IDs
   * - cfg_axil
     - AXI4-Lite slave in cfg_clk, register file and counters in core_clk,
       indirect context access
   * - error_flush
     - error and flush-done maps, drain and flush of a QP in error
   * - passthru
     - two register stages for the pass-through bus in pt_clk

5.2 Descriptor path
-------------------

desc_ingress holds up to two descriptors and presents the oldest to the
receive path. RX_SEGMENT and TERMINATE descriptors take a slot in the
receive lane, SQ_REQUEST and TCP_ACK descriptors a slot in the send lane. The
lane reads the QP's context in its read slot. In the next cycle the owner of
the lane computes the new context from the registered old one, and the lane
writes it in its write slot. The result is also forwarded to the next update
of the same QP, so descriptors of one QP follow each other at the full rate.

For an RX_SEGMENT, the lane read is issued in the same cycle as the read of
the QP's head WQE in u_wqe_hi. The head entry comes from per-QP head pointers
in flops and needs no context read first.

An error that a descriptor raises in one lane reaches the error map 2 cycles
after the lane decides it. The pairs that this concerns are an RX_SEGMENT or
TERMINATE behind an SQ_REQUEST of its QP, and an SQ_REQUEST or TCP_ACK behind
an RX_SEGMENT or TERMINATE of its QP, a replayed Send included. ctx_pipe
decides the two descriptors of such a pair in their order and at least 2
cycles apart:

* The later descriptor waits at dispatch while the read stage of the other
  lane holds the earlier one.
* Dispatched while the modify stage of the other lane holds the earlier one,
  the later descriptor carries a wait flag. It waits in its own modify stage
  until 2 cycles after the earlier one's decision, and holds its lane
  meanwhile.

rx_match reads the error map and the error events of both lanes of the
cycle before, sq_order reads the map, so the later descriptor finds the
error, and no descriptor sees the error of a later one. A Send that a
descriptor waits for does not park, since the descriptor input is held
while a Send without its data is in the modify stage. The compares read
flops in ctx_pipe, and the lanes' update paths gain only the wait flag. When
the earlier descriptor is decided at once, the later one is dispatched 2
cycles after it and is not held in its modify stage, so a stream that
alternates the lanes on one QP runs at one descriptor every 2 cycles
(Section 6.2). The later descriptor waits longer only while the earlier one
is stalled.

5.3 Matching
------------

A segment is the first of its message when the QP's RQ context has the
in-message bit clear. A segment that is not the last sets the bit and a last
segment clears it.

A Send matches when its MSN equals the RQ head index + 1 in its low 16 bits
(MSN starts at 1). It uses the QP's head WQE, the oldest unmatched cached
entry. Its placement address is the WQE address + message offset, and its
STag the WQE's. The cases below depart from a plain match:

* MSN mismatch, or message offset + length over the WQE length: protocol
  error.
* No posted WQE (RQ head = RQ tail): the QP goes to error.
* A WQE posted but not cached: the Send parks beside the lane and holds the
  descriptor input until the WQE arrives. The lane serves doorbells,
  configuration accesses, flush steps and prefetch visits meanwhile, and the
  Send goes back into the lane before anything else once its entry is
  filled, a free entry appears for it, or 64 cycles have passed.

At the last segment the RQ head advances, and the byte count (message offset
+ length) is recorded in the entry (Section 4.2).

The block does not check that the first segment of a message has message
offset 0, nor that the segments of a message are contiguous. The check needs
the next expected offset of each QP, up to 32 bits for 256 QPs, and the RQ
context has 7 free bits, so it would cost about 8,000 flops. The offload
engine delivers the segments of a message in order, and a gap or overlap
comes only from a faulty peer. The bound check above keeps every segment
inside its WQE's buffer, so such a peer can corrupt only its own receive
buffer, and the CQE then reports the last segment's offset + length. Tagged segments (Write,
Read Response) place at the descriptor's STag and tagged offset.

rx_match reports every issued command to cpl_order on seg_issue (QP, inbound
number, kind, last), and stalls while seg_issue_ready is low.

5.4 Inbound numbering
---------------------

Each QP has an 8-bit inbound number in its RQ context. A message takes the
current value at its first segment, and the value increments after its last
segment. Sends, Writes and Read Responses all count, and Terminates do not.
The tag carries the low 6 bits. These are enough because a QP never has 64
or more messages between its oldest incomplete message and its newest
(Section 5.5), so the 6 bits name exactly one message. The 8 bits in
the context and in cpl_order let the window check compare across the wrap.

5.5 Completion order and reorder slots
--------------------------------------

Messages of a QP complete in inbound order. A message completes at the
placement done of its last segment, once all earlier messages of its QP have
completed. For each QP, cpl_order keeps in flops the count of placement
commands issued and not yet done, a pending bit and a failed bit. A QP
without a slot has at most one incomplete message whose last segment is
issued, its frontier, which the pending bit marks. The frontier of a QP with
a slot is the slot's base.

A QP takes a reorder slot at the last-segment issue of a message while an
earlier message of it is incomplete. It keeps the slot until every message of
it whose last segment is issued has completed. A slot holds the QP tag, the
base inbound number and a 64-bit done bitmap. Each slot compares its QP tag
with the QP of every placement done. The done's tag is registered once and
then buffered as a tree to all slots, and the match with the bitmap update is
one cycle.

seg_issue_ready is low, and so the descriptor input stalls, for a last
segment that needs a slot when all slots are taken, or whose message is 64 or
more past its QP's frontier. The command count of a QP is 6 bits, so
seg_issue_ready is also low for a segment that would be the QP's 64th
command without its done. Slots free only through placement dones, and the
placement-done channel never waits for a slot or for the descriptor input,
so a stall always ends. A placement done never holds seg_issue_ready low:
the per-QP word has one write port for the segment issue and one for the
done, and an issue and a done of the same QP in one cycle make one write.

A done that arrives ahead of the frontier sets its bitmap bit and writes its
record (kind, status) to the message tracker at slot x 64 + window entry.
Even entries go to u_msg_trk0 and odd entries to u_msg_trk1, four 16-bit
records to a 64-bit word. When the frontier advances over set bits, the
records are read back in order, alternating between the two macros.

An error on any done of a message makes its status PLACEMENT_ERROR and sends
the QP to error. Every later message of that QP that completes before the QP
returns to normal operation also takes status PLACEMENT_ERROR, because its
data may follow a buffer that was not placed. Completed Sends go to the receive path on recv_cpl, which
retires the QP's oldest matched WQE and sends a receive CQE request (opcode
RECV, WR-ID, byte count, RQ index) to cqe_writer. Completed Read Responses
complete the QP's oldest outstanding Read in sq_order. Writes make no CQE.

5.6 WQE pool
------------

The WQE cache is a pool of 256 entries of 32 bytes shared by all QPs. The
entries of a QP form a chain in RQ order, kept by next pointers in flops:
the matched entries whose CQE is not yet built, then the unmatched ones. The
pool keeps, for each QP in flops, the oldest entry and the head entry (the
oldest unmatched one). The count of unmatched entries and the newest entry
are in the RQ context (Section 4.4). Every multi-bit flop array has one
registered write port and one read port. The one-bit flags of entries and
QPs are set and cleared by decoded requests.

An entry is taken at a lane visit of its QP and freed when its message's
CQE request is built. A visit takes at most one entry: a descriptor,
doorbell or prefetch visit of a QP not in error takes the lowest free entry
when the QP has posted WQEs beyond its fetch index (RQ head index + unmatched
count) and fewer than REG_PREFETCH_DEPTH unmatched entries. A visit that
takes one and leaves more to fetch asks for a prefetch visit, which the lane
grants as its third source (Section 5.10). So does a visit that finds a
free entry but cannot take it, because wqe_fetch's request queue is full or
the pool's operation register holds a take. rx_match keeps a visit-wanted
flag for each QP, so no request is lost however many QPs ask at once. A QP
whose flag is set needs no second visit, since that visit comes after the
request. The flags are served in round robin in QP order from the QP served
last, by groups of 16 QPs, so a QP that asks waits for at most 255 other
prefetch visits. The lane is offered at most one prefetch visit every 2
cycles. A Send whose WQE is posted but
not taken takes an entry at any depth when it parks (Section 5.3). wqe_fetch
reads the WQE of each entry taken, up to 16 reads in flight.

With no free entry, a Send that waits makes the pool evict. A sweep of one QP
a cycle keeps a candidate: a QP whose chain holds only unmatched entries and
which is not in the lane or parked. The eviction frees the candidate's whole
chain, one entry a cycle, each once its read beat has been written, so a
late read response never lands in a reassigned entry. The QP's context
fields are written again at its next visit, and its Sends fetch again.

An AXI error on a WQE read sends the QP to error, and the block reads the
WQE once more, so the flush finds its WR-ID. A second error fills the entry
as it is.

Each macro has a budget of two accesses per Send of 64 bytes or less, which
the split of Section 4.2 keeps. The accesses are given in Section 6.4.

5.7 Send queue
--------------

SQ_REQUEST descriptors arrive in SQ index order for each QP. A signalled
request takes a WR-ID entry (u_wrid, 256 entries, chained per QP). A Read,
signalled or not, takes an ORT entry (u_ort, 128 entries, chained per QP).
The chain heads and tails are in the SQ context.

A TCP_ACK completes every Send and Write with an SQ index before ack_index. A
Read completes when cpl_order completes the last segment of its Read
Response, and then moves ack_index to its SQ index + 1 when that is newer:
the peer received the Read Request and, in TCP order, every request before
it. A TCP_ACK of a QP in error moves no ack_index and makes no CQE, so that
the send-queue flush starts from a fixed ack_index (Section 5.11).

sq_order keeps the WR-ID chain head and its valid bit of every QP (SQ
context bits 48:40) in flops, 256 x 9, and not in u_sq_ctx. The op in the
send lane's modify stage reads its QP's head from them, loaded as the op
leaves the read stage. A configuration access of the SQ context reads and
writes these flops with the rest of the entry, so software sees the context
of Section 4.4. A drain job (below) keeps its own copy of its QP's chain,
so a configuration write to the SQ context of a QP while a drain job of the
QP lasts does not hold; software writes the SQ context only for a QP whose
flush is done (Cranbrook-QPE Interface, Section 7.2), which has none.

A WR-ID entry keeps the SQ index of its request modulo 512. sq_order
rebuilds the full index as the one that lies from 256 before to 255 after a
base: the QP's ack_index when a lane op decides the head, and for a drain
job (below) the ack_index at the job's start or at the latest TCP_ACK that
moved it. The rebuild is exact because every request that holds a WR-ID
entry lies in that range of the latest TCP_ACK's ack_index (Cranbrook-QPE
Interface, Section 4.1). A completed Read r can move ack_index to r + 1
however far past the latest TCP_ACK's. An entry after the base then counts
as acknowledged when its offset from r + 1 modulo 512 is negative, or when
r + 1 lies 256 or more after the base. The entries before r + 1 leave the
chain in the same drain job, since they are now acknowledged and no earlier
Read holds them back. The entries left lie from r + 1 to 255 after the
latest TCP_ACK's ack_index, inside the range of the next decision. The
CQEs of signalled requests leave in SQ order: the head of the QP's WR-ID
chain leaves first, so a complete request waits for every earlier signalled
request and for every earlier Read. Unsignalled requests make no CQE.

A TCP_ACK, an SQ doorbell and a send-lane visit hold the send lane's modify
stage for one cycle. As such an op leaves the read stage, u_ort reads the
word of its QP's ORT head, so that the op has the oldest outstanding Read's
SQ index, WR-ID entry and signalled bit in its modify cycle. An op that
waits in the modify stage reads the word again.

The op decides the QP's WR-ID head from the entry's fields in flops (SQ
index modulo 512, opcode, Read responded and failed, after_read) against
the ack_index that the op leaves. after_read is set when the request is
taken while a Read of its QP is outstanding: requests arrive in SQ order,
so only such a request can be held back by a Read, and only for such a head
does the op compare the ORT head's SQ index. A complete head leaves the
chain in the op's cycle and waits in a two-entry queue, pop_fifo, for its
u_wrid word and the CQE register. Its entry frees once its CQE is built.
When entries follow the one taken, the op starts a drain job of the QP.

A Read Response applies at any lane op of its QP other than an SQ_REQUEST,
normally its visit, in the op's cycle. It takes the ORT head out of the
chain, marks the WR-ID entry of a signalled Read responded and failed or
not, and moves ack_index to the Read's SQ index + 1 when that is newer. It
starts a drain job when the QP's WR-ID chain is not empty.

A drain job holds a QP, its WR-ID chain head and tail, the rebuild base,
ack_index and the ORT head with its SQ index once read. A queue holds four
jobs, at most one for a QP. The drain serves the oldest job in each cycle
in which no op and no configuration access is in the modify stage, and in
every second cycle while an op waits there. Each step decides the chain head as the op does, takes a
complete head into pop_fifo and writes the new head to the flops. The job
ends at the first entry that does not complete or at the end of the chain.
A Send or Write behind a Read whose SQ index the job does not know waits
for one u_ort read in the drain's slot, in which the macro reads for the
drain before a waiting op. While a QP has a
drain job, its lane ops leave the completions to the job and give it the
new chain head and tail, ack_index and ORT head. Under a full descriptor
stream a step comes every 2 cycles, so the entries leave at one CQE every 2
cycles without a lane slot.

An op waits in the modify stage only while pop_fifo is full and its head is
complete, while the job queue is full and the op would start a job, or for
the ORT head's word when the read ahead did not reach it. Only a send-queue
flush step (Section 5.11) walks: the walk holds the lane for 5 cycles, and
2 more for each CQE. It starts once pop_fifo is empty, its last entry has
freed and no drain job is left, so that the CQEs keep SQ order, and the op
waits in the modify stage until then.

An SQ doorbell sets the producer field of the SQ context to bits 14:0 of its
index when that is newer, and changes no other field. Every SQ_REQUEST,
taken, refused or discarded, sets the producer to its sq_index + 1 when that
is newer. A doorbell that arrives after the requests it posted therefore
does not move the producer back. The compare takes the candidate's 16-bit
distance from ack_index. A candidate before ack_index, with bit 15 of the
distance set, is not newer: ack_index passes a late doorbell or request at a
TCP_ACK, at a completed Read and at the end of the send-queue flush.
Otherwise bits 14:0 of the distance are compared with the producer's
distance from ack_index modulo 2^15, with one comparator for both ops. The
compare is exact, because the producer lies at or after ack_index and a
newer index at most 32,767 after the oldest unfinished request
(Cranbrook-QPE Interface, Section 2.2). A TCP_ACK and a completed Read cover
only requests whose SQ_REQUESTs have moved the producer, and the flush ends
at the producer. The producer is used only by the send-queue flush
(Section 5.11). A send-lane visit asked for by sq_order
(a Read Response or a flush step) is a lane op of kind doorbell with
queue_kind 3, so that it moves no producer. The doorbell port drops queue_kind
3, so the two never meet.

Each freed ORT entry pulses desc_ort_credit once, and each freed WR-ID entry
pulses desc_wrid_credit once, from registers. The offload engine starts with
128 and 256 credits, so the tables are never full in normal operation, and
the descriptor input never stalls on them. A request that finds its table
full all the same is a protocol error. It is counted and dropped, and its QP
goes to error. A request refused for a full table or for op 3 returns at
once the credit of each of its tables that is not full, from the same
registers. A request is handled only outside a walk, and an entry of
pop_fifo that would free in a request's cycle frees in the next one, so a
request's credit pulse never meets that of a freed entry.

5.8 CQE writer and CQ overflow
------------------------------

cqe_writer takes CQE requests from two streams (receive and send) and writes
one CQE every 2 cycles. It maps the QP to its CQ through the QP-to-CQ map
(256 x 8 flops, the identity after reset, written with select 3). The CQ lane
reads and updates the CQ context: producer index, consumer index (from CQ
doorbells), phase and error. The CQE goes into u_cqe_stage and then out as
one 256-bit AXI4 write beat.

When both streams hold a request, cqe_writer takes them in turn, so a
request waits for at most one request of the other stream. CQE writes start
in the order in which the CQ lane takes the requests.

A CQE for a full CQ (producer - consumer = 2^cq_log2) is dropped and
counted. The CQ goes to error and drops all later CQEs, and each QP whose CQE
is dropped goes to error. The CQE writer never stalls on a full CQ, so a
CQ that software does not serve cannot block other CQs.

5.9 Error, drain and flush
--------------------------

error_flush holds two 256-bit flop maps, qp_in_error and qp_flush_done. The
causes that send a QP to error and the counters are given in the
Cranbrook-QPE Interface, Section 7. Writing REG_QP_ERROR with bit 8 = 1
returns a QP whose flush is done to normal operation, clearing both bits.

A QP in error discards its later RX segments and SQ requests. An SQ request
still moves the SQ producer, and a TCP_ACK has no effect. The QP is then
flushed in three steps:

1. Drain. error_flush takes the lowest QP in error whose flush is not done,
   by a priority encoder over the two maps. It waits until the segments
   already in rx_match's issue register have passed to cpl_order, then until
   every placement command already issued for the QP has its done
   (rx_drain_idle from cpl_order) and cpl_order has passed on all of its
   completions (rx_flush_req and rx_flush_done).
2. Send queue. sq_order walks the QP's send queue from its oldest
   unfinished request up to the SQ producer index and gives each request
   one CQE with status FLUSHED or NO_WRID, in SQ order, freeing the table
   entries and returning their credits (Section 5.11, sq_flush_req and
   sq_flush_done).
3. Receive queue. The flush walker completes every posted receive WQE from
   the RQ head to the RQ tail with status FLUSHED, in order, reading the tail
   at each visit to the receive lane. A partly received Send's WQE is among
   them. The walker fetches uncached WQEs for their WR-IDs. Then it sets the
   QP's flush-done bit.

The drain waits only for dones of commands already issued, never for a Read
Response or for the rest of a partly received message, so a QP that was
terminated in the middle of either still flushes. A doorbell on a QP in error
only moves the tail, and the walker flushes what it adds while it runs.

When the flush-done bit is set, the drain has cleared the QP's word in
cpl_order (command count, pending and failed bits to 0), and every receive
flush step has written the RQ context's in-message bit as 0. The QP holds no
reorder slot and no table entry. The block does not reset the RQ head, tail
or inbound number, nor the SQ producer or ack_index. Software rewrites the
RQ and SQ contexts before the restore write, as the Cranbrook-QPE Interface,
Section 7.2, gives. The inbound number may take any value, because no done of
the QP is outstanding.

5.10 Lane arbitration
---------------------

A lane gives a slot to a doorbell, a configuration access or a flush step when
no descriptor waits. On the receive lane the third source is the flush walker
or, when it has no step and no doorbell or access waits, a prefetch visit; a
parked Send goes back into the lane before all of them. Under a steady
descriptor stream, one count shared by the three gives one slot to the oldest
of them after 16 descriptor slots, and then restarts. Two non-descriptor slots
therefore never come in a row while a descriptor waits, and a descriptor waits
for at most one of them.

The third oldest of the three waits at most 3 x 16 = 48 descriptor slots,
which is 96 core cycles, plus its own slot. This bounds how long a doorbell
takes to act under full load.

On the send lane the third source is sq_order's visit request, which serves
Read Responses first and then the send-queue flush (Section 5.11). The
completions that follow a TCP_ACK's first take no slot: the drain of
Section 5.7 takes them between ops.

5.11 Send-queue flush
---------------------

The send-queue step walks one QP at a time, in SQ order, with a walk index w
of 16 bits in flops in sq_order. A transmitted Send or Write that is
unsignalled and not yet acknowledged leaves nothing in the block. An
unsignalled Read leaves its ORT entry, which holds its full SQ index but no
WR-ID. A signalled request leaves its WR-ID entry. Every other request is
either finished or not yet transmitted.

The walk uses the values below, read from the SQ context and the table heads
at each step.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - value
     - meaning
   * - A
     - ack_index. It does not move once the QP is in error, except at a Read
       completion applied before the walk's first step (Section 5.7).
   * - H_W
     - SQ index of the WR-ID chain's head, rebuilt from A (Section 5.7),
       when wrid_valid is 1
   * - H_O
     - SQ index of the ORT chain's head, from its u_ort word, when ort_valid
       is 1
   * - P
     - the producer field, 15 bits

A request with an SQ index before A and at neither head is finished: a Send
or Write is acknowledged, and a Read has completed, because Reads complete in
order and a completed Read moves A past itself. Every request at or after A,
and every request at a head, is unfinished. The oldest unfinished request is
therefore the oldest of A, H_W and H_O, and w starts there at the walk's
first step. Each step then takes the first rule below that applies:

1. w mod 2^15 = P. The walk ends. Entries left in the chains exist only when
   the offload engine broke a rule of the Cranbrook-QPE Interface, Section
   4.1. They free in chain order, the ORT chain without CQEs and then the
   WR-ID chain with a CQE from its table for each entry. w is written into
   ack_index, and sq_flush_done pulses.
2. w is before A and at neither head. w moves to the oldest of A, H_W and
   H_O. This happens only after a step that freed a head before A.
3. w = H_O. The ORT entry frees, without a CQE, and the step goes on with
   rule 4 or 5 at the same w.
4. w = H_W. The CQE comes from the WR-ID entry (its opcode and u_wrid word).
   The entry frees, and w moves on by 1.
5. Otherwise sq_order asks wqe_fetch for send WQE w of the QP and ends the
   lane visit. w stays while the read is in flight. When sq_order takes the
   returned beat, it loads its CQE register from it (wr_id bits 63:0, opcode
   bits 65:64), w moves on by 1, and sq_order asks for the next visit.

Rule 1 comes first, so w never passes P. A request posted by a late
doorbell but already transmitted has moved P by its SQ_REQUEST, so the walk
cannot stop before it or run on past it.

A step is taken at a lane op of the QP that is not an SQ_REQUEST: sq_order's
own visit, an SQ doorbell or a TCP_ACK. An op takes no step, and applies only
its own effect, while a send-WQE read of the walk is in flight, or while a
Read completion of the QP applies at the op or waits in sq_order's response
queue. Such a Read completion applies in the normal way, with its CQEs of
status OK from a drain job, before the walk's first step, so that A and the
ORT head are exact. After an op of the QP that took no step or did not end the walk,
sq_order asks for a visit again, or, with a read in flight, once its beat
is taken.

Every CQE of the walk has the QP, wqe_index w and byte count 0. A CQE from
the table has status FLUSHED. A CQE from a beat has status FLUSHED and its
opcode from WQE opcode 0, 1, 2 and 3 as SEND, WRITE, READ and SEND, or, when
the beat came with a second AXI error, status NO_WRID, wr_id 0 and opcode
SEND. sq_order takes the beat (valid and ready) only in a cycle in which its
CQE register is empty, its walk is not deciding a step and pop_fifo
(Section 5.7) is empty, so that the ready comes from flops. The beat waits meanwhile in axi_master's read data
register. Rules 1 to 4 run within one lane visit, at most 2 cycles for each
freed entry. Rule 5 has one read in flight, so w
never passes a request whose CQE is not built, and the CQEs leave in SQ
order. P mod 2^15 is exact because the host keeps the producer at most
32,767 ahead of the oldest unfinished request (Interface, Section 2.2).

The events below can meet the walk:

* SQ doorbell of the QP. It moves P when newer, and takes a step unless a
  read is in flight. The walk flushes every request posted by a doorbell taken before
  its last step.
* TCP_ACK of the QP. It moves no A and makes no CQE, and takes a step unless
  a read is in flight.
* SQ_REQUEST of the QP. The QP is in error, so it is discarded and returns
  its credits. It moves P when newer (Section 5.7) and takes no step.
* Read completion of the QP. The drain leaves none to come. Those already in
  sq_order's response queue apply first, as given above.
* Full WR-ID table, full ORT, CQ at its last free entry. The walk takes no
  entry. cqe_writer writes the first CQE into the last entry and drops and
  counts the later ones (Section 5.8). The walk goes on.
* AXI error on a send-WQE read. wqe_fetch counts it, sends the QP to error,
  which has no further effect, and reads once more. A second error returns
  the beat with its error flag, and rule 5 makes a CQE of status NO_WRID.
* Core reset. The walk state, the maps and the tables reset and the
  contexts are swept to 0 (Section 2.3). The host and the AXI4 interconnect
  are reset with the block, so no read response of the walk arrives after
  it. axi_master takes, counts and drops a read response whose ID has no
  read in flight.

wqe_fetch issues a send-WQE read after a read again and before the reads of
its queue. The read uses REG_SQ_BASE and sq_log2 in place of the RQ ring
registers. It takes no read slot: sq_order holds its QP and index until the
beat is taken, and wqe_fetch keeps two flags for it, read again and read
once more already. axi_master keeps the ARID of the one send-WQE read in
flight and marks its beat, which goes to sq_order instead of the cache,
straight from axi_master's read data register. The beat is never written
into u_wqe_lo or u_wqe_hi.

A step of rule 5 takes one send-lane visit: with the lanes idle an estimated
L + 10 cycles, where L is the host's read latency from AR to R, and up to 96
cycles more under a full descriptor stream (Section 5.10). A walk covers at
most 32,767 requests, and at most 2^sq_log2. At L = 400 cycles, 32,767
untransmitted requests take 32,767 x 410 = 13.4 million cycles (16.8 ms)
with the lanes idle, and 16.6 million cycles (20.7 ms) under a full
descriptor stream. The WR-ID chain adds at most 2 x 256 cycles. error_flush
takes one QP at a time, the lowest QP in error first, so with 256 QPs in
error the last waits about 256 x 20.7 ms = 5.3 s. sq_order serves its Read
completions before its flush visits. A QP that goes back to error after
each restore can hold off the flush of QPs with higher numbers (Section 10).

6. Latency and rate
===================

6.1 Descriptor to placement command
-----------------------------------

Latency is counted in core_clk cycles from the rising edge at which
desc_valid and desc_ready are both high to the first rising edge at which
plc_cmd_valid is high with the segment's command. The planned path is 6
cycles, given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - stage
   * - 1
     - input register in desc_ingress
   * - 2
     - lane read of the QP context, with the u_wqe_hi read of the head WQE
   * - 3
     - SRAM output (218 ps, 240 ps with the 10% derate), registered at the
       end of the cycle
   * - 4
     - read register: forward multiplexer and the owner's update logic
   * - 5
     - match and command build
   * - 6
     - output register, plc_cmd_valid at the port

A descriptor that arrives on a write slot of the lane waits 1 cycle. One
granted non-descriptor slot adds 2 cycles, and the shared count of Section
5.10 allows at most one ahead of a waiting descriptor. The worst case is
therefore 6 + 1 + 2 = 9 cycles, the specification's limit.

These figures hold for a descriptor whose WQE is cached, which meets none of
the seg_issue_ready stalls of Section 5.5 (all slots taken, the window, the
64th command), while plc_cmd_ready is high. The order between the lanes
(Section 5.2) adds no cycle to them, since a descriptor is dispatched no
sooner than 2 cycles after the previous one of its lane, and the other
lane's earlier descriptor is then in its modify stage. A Send whose WQE must be fetched adds the host's read
latency.

These figures hold for descriptors offered no faster than one every 2 cycles.
A descriptor taken while an earlier one waits in the input register adds that
wait.

6.2 Descriptor rate
-------------------

The lanes sustain one descriptor every 2 cycles, back to back on one QP,
because a lane alternates a read slot and a write slot, and the update path
from the read register through the forward multiplexer to the write register
is one cycle. The rate holds for a stream of descriptors alone, with cached
WQEs and no stall, whatever the order and delay of the placement dones. It
holds for a stream in one lane and for a stream that alternates the lanes on
one QP, such as a received segment's RX_SEGMENT and TCP_ACK between the
QP's SQ_REQUESTs: the order of Section 5.2 makes a descriptor wait only
while the other lane's earlier one is in its read stage, which a descriptor
offered every 2 cycles never meets.
On the send lane, a TCP_ACK, SQ doorbell or visit holds the modify stage
for one cycle whatever its QP has outstanding, and a Read Response applies
in the cycle of its visit (Section 5.7). A TCP_ACK that completes n
signalled requests takes the first in its own cycle; a drain job takes the
other n - 1 between ops, without a lane slot. Only a send-queue flush step
walks. A stream of Reads and their Read Responses on one QP therefore
keeps the rate, with one visit slot for each Read Response in the send
lane's free slots, and so does a stream of SQ_REQUESTs and the TCP_ACKs
that complete them, however many each completes.
Each granted doorbell, configuration, flush or visit slot costs one
descriptor slot. With the shared count at its limit, the rate is at least 16 in 17 of
the full rate, 470 descriptors per 1,000 cycles. The specification's 500
descriptors per 1,000 cycles is therefore measured on a workload whose
doorbells fall outside the measured window or in gaps of the descriptor
stream.

6.3 CQE rate
------------

cqe_writer writes one CQE every 2 cycles. sq_order builds one every 2
cycles, from pop_fifo or from the flush walk; pop_fifo reads a u_wrid word
in a cycle without a request's write, and the drain of Section 5.7 fills it
at one entry every 2 cycles under a full descriptor stream, without a lane
slot. The CQ lane updates one CQ context
every 2 cycles (read and write), and u_cqe_stage takes one write and one read
for each CQE. The AXI4 master starts a CQE write when its AW and W registers
are both empty, and with awready and wready high this is one every 2 cycles.
The rate holds while the host accepts writes at once and returns each write
response within 29 cycles of the write's AW and W transfers, since 16 writes
may be in flight.

6.4 Macro access budget
-----------------------

Every single-port macro used by a Send has two slots for each Send at one
descriptor every 2 cycles. The accesses of a single-segment Send that
completes with a receive CQE are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - macro
     - accesses for one single-segment Send
     - count
   * - u_rq_ctx
     - lane read, lane write
     - 2
   * - u_wqe_hi
     - fill write, match read
     - 2
   * - u_wqe_lo
     - fill write, read at the CQE build
     - 2
   * - u_msg_trk0, u_msg_trk1
     - only for a message completed ahead of its frontier: a read and a
       write of the record's word (the read is saved when the word is the
       one the macro wrote last), and the read back
     - 0 or 3
   * - u_cq_ctx
     - lane read, lane write
     - 2
   * - u_cqe_stage
     - CQE write, CQE read
     - 2

The tracker has no bit mask either, so a record write is a read-modify-write
of its 64-bit word. Window entries alternate between the two macros, so each
macro has at most 3 accesses for every two messages, in 4 cycles.

A multi-segment Send of n segments takes 2n cycles. It adds one u_wqe_hi read
for each extra segment, and one u_wqe_lo read and one write for the byte
count, so u_wqe_lo has 4 accesses in at least 4 cycles. A single-segment Send
of more than 64 bytes writes its byte count the same way, so such Sends run at
one every 4 cycles at most. A 200 GbE link carries 31.25 bytes a core cycle,
and each segment carries about 100 bytes of framing (Ethernet with preamble
and gap 38, IPv4 20, TCP 20, MPA 6, DDP and RDMAP 18), so a segment of more
than 64 bytes takes more than 5 cycles on the wire. The retire of a WQE takes
its RQ index and WR-ID from u_wqe_lo, never from the receive lane, or u_rq_ctx
would need four accesses for each Send.

A send-queue request uses u_sq_ctx (read, write), u_wrid (write at the
request, read at completion) and u_ort for a Read (write, read), two each.
A TCP_ACK, SQ doorbell or visit of a QP with a Read outstanding reads u_ort
once more, as it leaves the read stage, in a cycle in which the send lane's
modify stage is empty; u_ort has no other use in that cycle. A u_wrid word
of pop_fifo's head is read again in each cycle in which the CQE register
cannot take it, in cycles without a request's write.


7. Memories
===========

The block has ten single-port SRAM macros with a read latency of one cycle,
each behind a wrapper with ports clk, ce, we, addr, wdata and rdata. The
macro inside each wrapper is named u_macro. The macros are given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 14 34

   * - instance
     - macro
     - words x bits
     - size (um)
     - use
   * - u_rq_ctx
     - fakeram_256x64
     - 256 x 64
     - 16.72 x 42.0
     - RQ context, receive lane of ctx_pipe
   * - u_sq_ctx
     - fakeram_256x64
     - 256 x 64
     - 16.72 x 42.0
     - SQ context, send lane of ctx_pipe
   * - u_cq_ctx
     - fakeram_256x64
     - 256 x 64
     - 16.72 x 42.0
     - CQ context, lane of cqe_writer
   * - u_wqe_lo
     - fakeram_256x128
     - 256 x 128
     - 16.72 x 84.0
     - WQE bytes 0 to 15, wqe_cache
   * - u_wqe_hi
     - fakeram_256x128
     - 256 x 128
     - 16.72 x 84.0
     - WQE bytes 16 to 31, wqe_cache
   * - u_msg_trk0
     - fakeram_256x64
     - 256 x 64
     - 16.72 x 42.0
     - message tracker, even window entries, cpl_order
   * - u_msg_trk1
     - fakeram_256x64
     - 256 x 64
     - 16.72 x 42.0
     - message tracker, odd window entries, cpl_order
   * - u_wrid
     - fakeram_256x64
     - 256 x 64
     - 16.72 x 42.0
     - WR-ID table, sq_order
   * - u_ort
     - fakeram7_128x64
     - 128 x 64
     - 16.72 x 21.6
     - outstanding-read table, sq_order
   * - u_cqe_stage
     - fakeram7_64x256
     - 64 x 256
     - 33.25 x 46.8
     - CQE staging, cqe_writer

The macros have no bit mask. Read data is valid only in the cycle after a
read with ce = 1 and we = 0, and the kit's model gives X in a cycle with
ce = 0, so every user registers the data in that cycle. The kit gives no
simulation model for fakeram7_128x64 and fakeram7_64x256, and the project
writes them from their Liberty pins.

The macros have only a typical timing view, so timing applies a 10% derate to
them. Their clock-to-output is 218 ps, 240 ps derated, which leaves 1,010 ps
of the 1,250 ps period for the wire to the read register, its setup and the
37.5 ps uncertainty. Timing figures on macro paths are estimates, since
they rest on the typical view.

For static IR drop the macros are taken at 1.5 mW (256x64, 128x64) and
3.0 mW (256x128, 64x256), 19.5 mW for the ten.


8. Size plan
============

8.1 Reorder slots
-----------------

The number of reorder slots is the parameter QPE_SLOTS. It is also the number
of QPs that may hold out-of-order messages at once. The message tracker holds
two macros of 256 words of four 16-bit records, 2,048 records, which is 32
slots of 64 entries. A 33rd slot would wrap onto slot 0 and give one QP
another's records, so QPE_SLOTS lies from 24 to 32, checked at elaboration.
This narrows the 24 to 40 that the requirements accept, because a larger
tracker would need an eleventh macro.

A slot holds 8 + 8 + 64 bits and a valid bit, 81 flops, with its tag
comparator and bitmap update, about 400 instances. Going from 32 to 24 slots
removes about 3,200 instances.

8.2 Flop state
--------------

The design of Section 5 keeps much of the per-QP and per-entry state in
flops. The state is given in the table below. Widths marked as estimates are
set by the RTL.

.. list-table::
   :header-rows: 1
   :widths: 46 24 15

   * - state
     - bits
     - flops
   * - cpl_order, per QP: command count 6, pending frontier 1, failed 1
     - 256 x 8
     - 2,048
   * - WQE pool, per QP: oldest and head entry, chain flag (unmatched count
       and newest entry in the RQ context)
     - 256 x 17
     - 4,352
   * - WQE pool, per entry: next pointer 8, short byte count 6, count in
       u_wqe_lo 1, state 4
     - 256 x 19
     - 4,864
   * - QP-to-CQ map
     - 256 x 8
     - 2,048
   * - error and flush-done maps
     - 2 x 256
     - 512
   * - rx_match, per QP: prefetch visit wanted
     - 256 x 1
     - 256
   * - WR-ID chain, per entry: next pointer 8, SQ index modulo 512 9,
       opcode 2, Read responded and failed 2, after_read 1
     - 256 x 22
     - 5,632
   * - WR-ID chain head and its valid bit, per QP (sq_order)
     - 256 x 9
     - 2,304
   * - send-lane completions (sq_order): pop_fifo 2 x 35 and its pointers
       4, word read 1, free pending 9, op's chain head 9, ORT word read
       ahead 1, op waited 1; drain jobs 4 x 84 with their valid bits 4,
       pointers 4 and ORT read 1
     - 95 + 345
     - 440
   * - reorder slots at 32
     - 32 x 81
     - 2,592
   * - pass-through
     - 2 x 576
     - 1,152
   * - send-queue flush: walk index 16, its step, walk begun, read asked,
       read in flight (sq_order); read in flight, read again, read once
       more, mark (wqe_fetch); marked ARID 4 and its valid, 2 stray flags
       (axi_master)
     - 20 + 4 + 7
     - 31

This is about 26,000 flops before the pipeline, port and AXI4 registers.
Each 256-entry array also needs a 256-to-1 read multiplexer for every read
port, about 130 cells per bit and port. The per-QP word of cpl_order has
two write ports (Section 5.5), so each of its 2,048 flops also needs a
2-to-1 multiplexer on its data input. The estimate therefore lies above the
planned 50,000 placed instances at any slot count from 24 to 32, and below
the specification's ceiling of 100,000 cells.

8.3 Send-queue flush
--------------------

The send-queue flush keeps its per-QP state, the producer, in free bits of
the SQ context, and reuses the receive path's WQE read, axi_master's read IDs
and sq_order's CQE register. Its flops are given in Section 8.2. Synthesis of
each changed unit alone, with the block's cell set and a 1.25 ns clock, gives
the costs in the table below.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - unit
     - flops
     - cells
     - um^2 of cells
   * - sq_order: w and its rules, producer compare, Read completion moving
       ack_index, CQE from the beat, response check
     - 20
     - -126
     - +44.8
   * - wqe_fetch: ring selection, issue order, beat steering
     - 4
     - +1,187
     - +78.6
   * - axi_master: marked read, stray read responses
     - 7
     - +6
     - -6.0
   * - ctx_pipe, cfg_axil, qpe: visit kind, SQ ring registers, wiring
     - 0
     - 0
     - 0
   * - total
     - 31
     - +1,067
     - +117.4

The figures are those of synthesis with inferred clock gates, under which
wqe_fetch alone has no gates on its 16 read slots, whose enable follows a
port, and spends about 1,000 cells on multiplexers instead; in the whole
block its cost is +84 cells and +11.5 um^2. The RTL gives the read slots
their gates (Section 9.6). Whole-block
synthesis goes from 92,126 cells and 25,106.6 um^2 to 94,563 cells and
25,368.2 um^2, +261.6 um^2 or 1.0%. Two versions of equal function differed
by 408 cells and 69.3 um^2, because synthesis trades the spare time of its
layout estimate for area. At 60% utilization +261.6 um^2 of cells is
436 um^2 of outline, inside the 755 um^2 that the outline limit of
51,350 um^2 leaves.

8.4 Rule
--------

The first synthesis replaces this estimate. QPE_SLOTS is then set from 24 to
32 to come nearest 50,000 placed instances. If the design is off that size at
both ends of the range, the planned size is corrected, and nothing is padded
or cut to reach it.


9. Floorplan and clocking plan
==============================

9.1 Outline
-----------

The outline is a rectangle 1.2 wide to 1 tall, sized at the first synthesis
for 52% utilization of standard-cell and macro area in the core. The macros
take 8,940 um^2. The first estimate is 192 um by 160 um (30,720 um^2), which
holds about 7,000 um^2 of standard cells. The flop state of Section 8.2 alone
takes about 9,300 um^2 (0.29 um^2 a flop), so the outline is expected to grow
at the first synthesis.

9.2 Pass-through band
---------------------

A band along the west edge, about 40 um wide and free of macros, carries the
pass-through. Its pins sit in the band, pt_in_* on the north edge and
pt_out_* on the south edge, on M3, M5 and M7. The first register stage is
placed near the north edge and the second near the south edge, so the long
wire is a register-to-register path with the whole 1 ns. The inverters
between the second stage's registers, which have only QN, and the pt_out
ports stand in the second stage's box too. The 576 wires use about a
quarter of the band's vertical tracks on those layers. Other logic may
place in the band at low density: between the two boxes, global placement
fills at most 30% of the band with it, so that the 576 wires keep their
vertical tracks. Repair gives each new buffer its driver's box; a cell of
a box that drives a cell outside it leaves the box and stands at the
centre of its driver and loads. Kept in stage 1's box, the 474 repeaters
of the long wires filled its lowest rows, and VDD dropped 3.87% there
(run18).

9.3 Macro rows
--------------

The macros stand in pairs that face each other across a shared channel of at
least 10 um, so a pair of 16.72 um macros is 43.44 um wide. They are turned
R0, MY, MX or R180 only, with their M4 pins facing the logic, and stand at
least 12 um from any pin edge. The rows are given in the table below, west to
east.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - row
     - pairs, west to east
     - width
   * - north
     - u_rq_ctx and u_sq_ctx beside the context pipeline, u_wrid and u_ort
       beside the send context, u_wqe_lo and u_wqe_hi at the north-east
       above the AXI4 read pins
     - 3 x 43.44 = 130.32 um
   * - south
     - u_msg_trk0 and u_msg_trk1 below the reorder slots, u_cq_ctx and
       u_cqe_stage west of the south-east corner beside the AXI4 write pins
     - 43.44 + 59.97 = 103.41 um

The reorder slots sit in the centre. The middle of the east edge stays free
of macros for the placement and doorbell registers.

The 256-bit AXI4 read data reaches the WQE pair's write-data pins without
crossing a macro. The pair's pins face its channel, so a wire from the
east edge can reach them only across u_wqe_hi or through one of the
channel's two ends. Across u_wqe_hi, M6 is the only horizontal layer (the
macros block M1 to M4), and in run17 the read data and other nets of the
north-east crossed the pair there on 754 nets, 13.0 mm of M6 (record of
run18, Section 1.7). The north
end lies 12 um below the north edge, where a pin group of 348 pins has no
room. So the AXI4 read pins stand on the east edge just below the pair,
for the read data to run west under u_wqe_hi and enter the channel from
its south end. No pin stands beside the pair. The read registers must
stay out of the strip between u_wqe_hi and the east edge as well: in
run18 placement put most of them there, and the fill data crossed
u_wqe_hi from it (Section 10). Global placement therefore keeps that
strip empty. From a pin below the pair to a register in the channel, a
route over u_wqe_hi is no longer than one under it and up the channel,
and the router took it for 166 of the port buffers' wires. M6, the only
horizontal layer over a macro, is therefore closed to signal wires over
u_wqe_hi, and the wires turn west under it. u_wqe_hi stands 12 um from
the east edge, the pin-edge keep-off, so that the channel is 21.9 um
wide for the read data that runs up it; with an 18 um channel, global
routing overflowed at u_wqe_hi's south-west corner. The pair keeps its
place and its orientations (u_wqe_lo MY, u_wqe_hi R0): the place is the
corner nearest the read pins, and these orientations turn the pins of
both macros into the one channel.

Horizontal routes that cross a macro pass the columns of via stacks that
join its M4 supply pins to the M9 straps above it, and each stack takes M6
tracks. One stack on every second pin row of a macro, and on every fourth
over the WQE pair (Section 9.5), leaves room for the wires that cross the
WQE pair near its south end.

9.4 Pin edges
-------------

The east edge carries, south to north: AXI4 write channels beside the CQ
pair; then placement done, placement commands, doorbells and AXI4 read
channels between the CQ pair and the WQE pair, each group on a share of
that stretch by its pin count. Pins other than the AXI4 write channels stay
off the CQ pair's side, where their wires would cross u_cqe_stage. The west
edge carries the descriptors, the AXI4-Lite slave, the clocks and the
resets. The pass-through pins are in the band on the north and south
edges, and the scan pins on the south edge. East and west pins are on the
horizontal layers M4 and M6, north and south pins on the vertical layers
M3, M5 and M7.

db_ready is a gate of three context-pipeline registers with no register of
its own. Its gate and registers stand in a 10 um box beside its pin, so the
output's wire is short; the registers' other loads take the long wire
inside the cycle.

9.5 Layers and power grid
-------------------------

Standard-cell rails are on M1 and M2. Signals route on M2 to M7. The power
grid is straps on M8 and M9 only, with via stacks to the rails and to the
macros' M4 supply pins, one stack on every second pin row of a macro, and
on every fourth over the WQE pair. The block's supply pins are its M9
straps. The macros block M1 to M4, so M5 to M7 route over them. Static IR
drop is at most 3% of the supply per rail, with the macros at the power of
Section 7.

9.6 Clock tree and threshold voltages
-------------------------------------

The clock trees of core_clk, cfg_clk and pt_clk are built from LVT buffers
and inverters of drive x4 and up. cfg_clk reaches its pin with core_clk,
and its tree of 160 sinks is about 230 ps shorter than core_clk's. A chain
of BUFx4 LVT buffers ahead of its root brings its mean arrival at the
registers to core_clk's at SS, so that paths between the two clocks need
no hold padding for the difference. Fractional drive cells are used only
for hold repair.

Every clock gate is an instance of qpe_clock_gate, which holds one kit
cell, ICGx1_ASAP7_75t_R. Synthesis infers no gate of its own. A gate
stands in front of each register group that loads under one enable: one
gate a word of each per-entry array, one gate a pipeline or port
register. Its enable is the group's write enable, so the group loads in
exactly the cycles in which it loaded with a hold multiplexer, and needs
none. Its test enable is scan_en, which the hierarchy carries from the
port to each unit with gates. The table below gives the gates by unit in
the synthesized netlist; they hold 23,952 of the 30,659 registers.

.. list-table::
   :header-rows: 1
   :widths: 22 50 10 10

   * - unit
     - registers behind gates
     - gates
     - registers
   * - wqe_cache
     - per QP: oldest and head entry; per entry: next pointer, short byte
       count with its u_wqe_lo flag; held beat, receive CQE, byte count
     - 1,027
     - 8,212
   * - sq_order
     - per WR-ID entry: next pointer, fields; per ORT entry: next pointer
     - 640
     - 6,272
   * - cpl_order
     - per QP state; per slot: base, end, QP; tracker FIFO entries, cache
       and read registers
     - 348
     - 3,120
   * - cqe_writer, its CQ lane
     - QP-to-CQ map, one gate a QP; payload, outgoing CQE; lane registers
     - 263
     - 2,607
   * - axi_master
     - read-ID table, one gate an ID; AR, R and AW/W registers
     - 21
     - 974
   * - ctx_pipe, its RQ and SQ lanes
     - doorbell and configuration registers; each lane's stage, write,
       configuration and response registers
     - 12
     - 1,107
   * - wqe_fetch
     - 16 read slots, request queue, read address
     - 21
     - 713
   * - rx_match
     - held command, placement command main and skid registers
     - 3
     - 401
   * - cfg_axil, desc_ingress, cpl_path
     - event counters (open in reset too); descriptor main and skid;
       placement-done buffer
     - 12
     - 546
   * - total
     -
     - 2,347
     - 23,952

A gate holds 4 to 7 registers (384 gates), 8 to 15 (1,897) or 16 and more
(66, up to 320). Synthesis and placement keep ICGx1; the clock-tree stage
may size a gate up to a stronger ICG cell, and builds the tree behind it.
The tree builder leaves a gate of up to about 32 registers with no buffer
below it, and an ICGx8DC with 32 registers can exceed the 60 ps clock
slew allowed at TT. The clock-tree stage therefore shares the
registers of any gate with more than 16 out, by place, over BUFx4 LVT leaf
buffers of at most 16 registers each, and fails if a gate is left over
that bound.

Synthesis maps to RVT and LVT cells only. SLVT cells are allowed only in
setup repair after placement and after routing, and are counted after every
stage. The count stops SLVT repair before the share reaches 28% of
instances. Hold buffers and clock-tree cells are never SLVT.

9.7 Scan chains
---------------

After the floorplan every flop becomes a scan flop. After the first global
placement the chains are stitched by location: 16 chains in core_clk, 1 in
cfg_clk and 2 in pt_clk. The scan stage connects each scan flop's SE to
scan_en and checks that every clock gate's SE is on scan_en already, as
the RTL connects it; a gate with its SE elsewhere fails the stage.
Placement repair and the clock-tree stage give scan_en a buffer tree. The pass-through's 1,152 flops give two chains of
576, which shift in 5.8 us at 100 MHz. The core chains are balanced to within
one flop of each other.

9.8 Stage margins
-----------------

Each layout stage must keep a setup margin that covers the loss of slack
to the next stage, and the flow's stage-margin check fails a run whose
slack falls below a stage's margin or whose next stage loses more than it.
Slack is the worst setup slack of core_clk at SS: with ideal clocks after
placement, with the tree after the clock-tree stage, on global-route
estimates at global route, and on the layout tool's extraction after
routing.

The table below gives the loss from each stage to the next, as measured on
this block, and the margin set from it. run11, run12 and exp12f read the
routed stage with the layout tool's extraction; run13 and run14 read it with
OpenRCX, which reads setup about 15 ps higher.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 20

   * - stage, loss to the next
     - margin
     - run11
     - run12
     - exp12f
     - run13
     - run14
     - basis
   * - placement to clock tree
     - 70 ps
     - 24.4 ps
     - 13.0 ps
     - 11.9 ps
     - 43.9 ps
     - 48.9 ps
     - largest loss measured, 69.1 ps in trial t36 (record of run18)
   * - clock tree to global route
     - 30 ps
     - 6.6 ps
     - 0.4 ps
     - 1.5 ps
     - -4.7 ps
     - 2.2 ps
     - global route's own margin
   * - global route to routing
     - 30 ps
     - -23.4 ps
     - 12.2 ps
     - 29.1 ps
     - 7.1 ps
     - -22.7 ps
     - largest loss measured

The loss at the clock tree comes from the crossing of cfg_clk to core_clk.
cfg_clk's tree ends about 200 ps before core_clk's (run13: 144.6 against
346.6 ps mean insertion at SS), so the paths from cfg_clk registers to
core_clk registers need that much hold delay. Hold repair after the tree
puts it on paths that the long context-access paths share (about 1.1 ns
from the configuration registers to the lane), and setup loses it. A trial
that brought cfg_clk's tree to core_clk's insertion with nine root buffers
took away the later capture edge as well, and the same crossing then
missed setup by 41.8 ps at the clock tree. With the AXI4 read pins below
the WQE pair the loss was 47.7 to 69.1 ps in the trials of run18. The
placement margin is therefore 70 ps, above the largest loss measured.

Setup repair aims at a value of its own. After placement it aims at the
placement margin, 70 ps, and runs twice: on the global placement, and
again on the legal places, since legalization took one path from +80.4 to
+53.5 ps in trial t34. With an aim of 30 ps the placed block kept 40.0 to
46.8 ps in three trials of run18. At global route it aims at 35 ps, 5 ps
above the margin, since legal placement and the incremental route after
repair cost run14 0.1 ps below its margin.

A stage that starts with more slack than the earlier stage's margin needs
must not lose more than that margin either. After the tree and at global
route, setup repair therefore aims at, and hold repair keeps, the larger of
the stage's own value and the earlier stage's slack less the earlier
margin plus 5 ps. Without this rule the hold repair after the tree spent
setup down to the tree's 30 ps margin: run22's placement ended at
+145.1 ps, and the tree at +56.1 ps, a loss of 89.0 ps. With it the tree
kept +84.3 ps. The ECO's hold repair follows the same rule against the
global-route slack.

The ECO after routing repairs hold at FF to 10 ps and may spend setup down
to 0 ps, the sign-off target. Its loss is held within the global-route
margin, counted from global route to the final database. On run16 that
loss is 25.8 ps on the layout tool's extraction (+37.3 to +11.5 ps), most of it
one hold buffer on u_wrid's address net, and sign-off reads +28.3 ps on
the final database. The stage-margin check counts this loss in a row of
its own.

10. Open items
==============

The items below are not settled by this specification.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - item
     - description
   * - 1
     - Settled: the send-queue flush completes every unfinished posted
       request (Section 5.11).
   * - 2
     - Settled: the SQ context keeps the producer index (Sections 4.4 and
       5.7).
   * - 3
     - Settled: the block clears the QP's completion state and in-message
       bit, and software rewrites the contexts (Section 5.9).
   * - 4
     - Settled as a limitation: segment offsets are not checked for the
       first segment or for contiguity (Section 5.3).
   * - 5
     - The size estimate of Section 8.2 lies above 50,000 instances. The
       first synthesis decides QPE_SLOTS and the planned size.
   * - 6
     - At the first estimate of the outline, the south macro row overlaps the
       WQE pair (Section 9.3). The outline from the first synthesis must be
       at least 209 um wide.
   * - 7
     - Limitation: error_flush takes the lowest QP in error first. A QP that
       software restores and that goes back to error each time can hold off
       the flush of every QP with a higher number, for as long as it does
       so. A round-robin pick over 256 QPs costs a rotating priority
       encoder, about as large as the present one, and is not built
       (Section 5.11).
   * - 8
     - The AXI4 read registers are not yet held out of the strip between
       u_wqe_hi and the east edge. In run18 placement put 135 of the 194
       r_main_data registers there, and the fill data crossed u_wqe_hi on
       M6 (2,141 um over the pair, against 2,447 um in run17). A placement
       blockage over the strip is the next change (Section 9.3; record of
       run18, Section 2.3).
