==============================
Cranbrook-QPE Design Review
==============================

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it. Each fault found is listed below
with its failing case, its severity, the fix now in the Cranbrook-QPE
Specification and the test or run that covers it. Bench runs are named by
their plusarg (+test=NAME). A finding stays open until its test or run has
passed. The states of Section 1 record the RTL of commit 8f1c57e, the
last RTL, and run16, the layout of release 1.0 made with the flow of
commit c434123; the later sections name the RTL and runs of their own
states.

Severity is high for a fault that loses, duplicates or misorders a
completion or data, or deadlocks the block, and medium for a fault that
misses a target of the specification.


1. Review of the plan
=====================

The findings of the review of the plan are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 28 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-1
     - 129 QPs each post a Read. The 129th finds the 128-entry ORT full and
       stalls the descriptor input, while the Read Responses that would free
       entries wait behind it. 257 signalled Sends deadlock the WR-ID table in
       the same way.
     - high
     - The input never stalls on these tables. The offload engine holds 128
       ORT and 256 WR-ID credits, and each freed entry returns one on
       desc_ort_credit or desc_wrid_credit. A request over credit is a
       protocol error. (Specification, Section 5.7)
     - +test=dr1_credits: 129 Reads and 257 signalled Sends, SQ order kept,
       the offload-engine model never over credit
     - closed: +test=dr1_credits passes
   * - DR-2
     - A message issued without a slot has a tag that names no slot, so the
       slot taken by the next message never frees. Or a freed slot is taken
       by another QP and a late done of the first QP sets its bit.
     - high
     - The tag holds QP, inbound number bits 5:0 and kind, never a slot.
       Every slot compares its QP tag with each done, and a QP keeps its slot
       until none of its messages is incomplete. (Section 5.5)
     - +test=dr2_slots with both sequences and dones in reverse order, and
       the formal proof of slot match, take and free
     - closed on the bench; the slot proof is bounded at 14 steps (its
       induction needs invariants not yet written)
   * - DR-3
     - An RDMA Write and then a Send on one QP. The Send's done comes first,
       and its CQE reaches the host while the Write's data is unplaced.
     - high
     - Every inbound message, tagged or not, takes the QP's next inbound
       number, and messages complete in that order. Only Sends make receive
       CQEs. (Section 5.4)
     - +test=dr3_write_send with the Write's done held 200 cycles: the CQE
       write follows the Write's done
     - closed: +test=dr3_write_send passes
   * - DR-4
     - Single-segment Sends on one QP every 2 cycles need more WQEs than two
       cached entries hold. A Send whose WQE is still being read had no
       outcome but an error, and a refill could overwrite an unused WQE.
     - high
     - A pool of 256 WQE entries shared by all QPs, prefetched to a depth
       set by register, with eviction of the newest unmatched entry of the
       QP that holds the most. A Send whose WQE is posted but not cached
       waits. (Section 5.6)
     - +test=dr4_pool: 1,000 single-segment Sends on one QP at host read
       latencies of 1 and 400 cycles, no QP in error, and the formal proof
       of take, free and evict
     - closed: +test=dr4_pool passes; the pool proof is unbounded
       (k-induction), on a reduced copy of 4 entries and 2 QPs
   * - DR-5
     - At QPE_SLOTS = 37, slot 32 wraps onto slot 0 of the tracker. A held
       64 KiB Send needs 17 bits of byte count in a 16-bit record. A QP
       whose frontier message is placed last needs 142 tracker accesses in
       128 cycles of one macro.
     - high
     - QPE_SLOTS is at most 32, checked at elaboration. The byte count is
       kept with the WQE entry. Even window entries go to u_msg_trk0 and odd
       ones to u_msg_trk1. (Sections 4.2, 5.5 and 8.1)
     - elaboration failing at QPE_SLOTS = 33, and +test=dr2_slots (its second part): a held
       65,536-byte Send, and the late-frontier case at 500 CQEs per 1,000
       cycles
     - closed: +test=dr2_slots (its second part) passes, and elaboration stops at 23 and 33 slots
   * - DR-6
     - A QP goes to error while one message is at the DMA engine and a later
       one is held in a slot. A flush from the first WQE gives it two CQEs
       and frees a buffer still being written, and a flush after it breaks
       MSN order. A flushed Read frees an entry that a late done still names.
     - high
     - A QP in error drains first: issued work completes at its done
       through the normal order. The flush starts only after the drain and
       runs to the tail read at each lane visit. A status bit reports the
       flush done. (Section 5.9)
     - +test=dr6_flush: the first message's done held 300 cycles, a Read in
       flight and a doorbell during the walk, one CQE per WQE, slots and
       tables back to empty
     - closed: +test=dr6_flush passes
   * - DR-7
     - cfg_clk comes from a divider outside the block and reaches its pin
       about 40 ps after core_clk. A core-to-cfg path fails hold and a
       cfg-to-core path loses the same on setup, while timing shows both
       clean.
     - medium
     - The specification gives the offset, 30 ps early or late, as a
       chip-integration figure. The SDC adds it as inter-clock uncertainty in
       both directions, and hold is repaired. (Section 2.1)
     - the timing run in func at SS and FF with the offset, reporting the
       paths between the two clocks
     - closed: sign-off's slack passes in func at SS and FF on run16; the
       paths between the clocks are reported on the routed block, worst
       +40.4 ps setup and +35.2 ps hold, both cfg_clk to core_clk
   * - DR-8
     - A core reset of 8 cycles in traffic with cfg_clk running: a context
       write is accepted and lost with OKAY, or applied to fresh state. A cfg
       reset between AR and R leaves a stale read response.
     - high
     - The core reset is retimed into cfg_clk. The slave holds its ready
       outputs low in either reset, and an interrupted access gets SLVERR.
       cfg_rst_n alone resets the slave and the cfg_clk half of the
       crossing. (Section 2.3)
     - +test=dr8_resets: a core reset with accesses queued, an access in the
       first cfg_clk cycle after it, and a cfg reset between AR and R
     - closed: +test=dr8_resets passes
   * - DR-9
     - Three macro pairs on the south edge need 146.85 um where the 192 um
       outline leaves 140 um. The east column left 5.2 um between the WQE
       pair and the CQE staging macro, where the 230 placement and doorbell
       pins sit.
     - medium
     - The WR-ID and ORT pair moves to the north row between the context
       pair and the WQE pair. The CQ pair moves west of the south-east
       corner, and the middle of the east edge stays free of macros.
       (Section 9.3)
     - the floorplan stage at the outline of the first synthesis, the
       project's floorplan check, and the global-route congestion map of
       the east middle
     - closed: the floorplan check passes; global route leaves no track
       over the reduced capacity in run16, and the router finishes clean
   * - DR-10
     - Under a steady descriptor stream, a doorbell, a configuration access
       and a flush step each wait 16 slots and then each take one: 6 + 1 + 6
       = 13 cycles against the limit of 9.
     - medium
     - One count shared by all three gives one slot to the oldest after 16
       descriptor slots and restarts, so the worst case is 6 + 1 + 2 = 9.
       (Section 5.10)
     - +test=dr10_arbitration with all three waiting under full load,
       reporting the largest latency; under a full stream on each lane,
       two doorbells back to back and a context read, with the longest
       doorbell wait at db_valid (at most 96 cycles) and the longest
       REG_CTX_STATUS poll (at most 127 cycles) checked at the ports; and a
       formal cover that two non-descriptor slots never come in a row under
       load
     - closed: +test=dr10_arbitration passes at 9 cycles, with doorbell
       waits of 59 to 67 cycles and polls of 58 to 90 cycles. The arbitration
       proof shows, by induction, no two non-descriptor slots in a row while
       a descriptor waits, and covers all three kinds waiting under load.
       Its bounded wait task found a request that waited 49 descriptor
       slots at step 106, since a source asking again kept its old rank for
       one cycle; the arbiter now ranks a new arrival below every waiting
       request (RTL 8f1c57e), and on that RTL the task passes to depth 110
       (98 minutes). The wait bound is proved bounded, not by induction
   * - DR-11
     - SLVT and RVT cells of one function have the same area, so a mapper
       given every threshold voltage picks SLVT for most of the netlist, and
       no later stage lowers the share below 28%.
     - medium
     - Synthesis maps to RVT and LVT only. SLVT is allowed only in setup
       repair after placement and routing, counted after each stage and
       stopped before 28%. Hold and clock cells are never SLVT.
       (Section 9.6)
     - the project's threshold-voltage count after synthesis, placement,
       clock tree, routing and the final ECO, each at or under 28%
     - closed: at most 5.05% SLVT after any stage of run16


2. Review of the revised plan
=============================

The revised plan, with the fixes above, was reviewed again in the same way.
Its findings are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 28 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-12
     - A Terminate arrives while a QP has a Read outstanding, or after the
       first segment of a two-segment Send. The Read Response and the last
       segment never come, so the QP never has "no incomplete message and no
       outstanding Read", and its flush never starts.
     - high
     - The drain waits only for the dones of commands already issued. The
       send-queue step then completes outstanding Reads with status FLUSHED,
       and the walker flushes the partly received Send's WQE with the other
       posted WQEs. (Section 5.9)
     - +test=dr6_flush, with a Terminate after the first of two segments
       and a Read whose response never comes
     - closed: +test=dr6_flush passes
   * - DR-13
     - The pool is full and a Send waits. The newest unmatched entry of the
       largest QP is chosen for eviction while its AXI4 read is still
       outstanding. The entry is reassigned, and the late read beat
       overwrites the new WQE.
     - high
     - Only an entry whose read beat has been written may be evicted. If the
       chosen entry is in flight, the eviction waits for its beat.
       (Section 5.6)
     - +test=dr4_pool at 400-cycle host read latency with the pool full, and
       the formal proof of take, free and evict
     - closed: eviction waits for the beat (DR-24). +test=dr4_pool ends
       with the pool full and 16 reads outstanding at 400 cycles of host
       latency; a bench watch sees an eviction with 13 reads in flight and
       fails the run if there is none, and every CQE matches the model. The
       pool proof's cover reaches such an eviction at step 10
   * - DR-14
     - The single-port WQE cache took a fill, a match read, a byte-count
       write and a CQE read for each Send, four accesses where a Send every
       2 cycles leaves two.
     - high
     - The WQE is split by field use: u_wqe_hi (address, length, STag) is
       read at the match and u_wqe_lo (WR-ID, RQ index) at the CQE build. The
       byte count of a message whose last segment has offset 0 is kept in
       flops, and only a multi-segment message writes it into u_wqe_lo.
       (Sections 4.2 and 6.4)
     - +test=workload: 500 descriptors and 500 CQEs per 1,000 cycles with
       single-segment Sends
     - closed: +test=workload passes at 500 and 500
   * - DR-15
     - A core reset alone, with the offload engine, DMA engine and host
       running on. Credits held outside are lost, and a read response or
       placement done of work issued before the reset completes new work
       after it.
     - high
     - The offload engine, the DMA engine and the host are reset with the
       core, and their work and credits restart. The block sweeps its
       contexts and holds its input ready outputs low until the sweep ends.
       (Section 2.3)
     - +test=dr8_resets: a core reset with reads, commands and credits
       outstanding, and a descriptor in the first cycle after it
     - closed: +test=dr8_resets passes
   * - DR-16
     - A QP goes to error with send work posted but not yet transmitted, or
       transmitted unsignalled. The block holds no WR-ID for that work, so
       the flush cannot complete it.
     - medium
     - The SQ context keeps the SQ producer index from SQ doorbells and
       SQ_REQUESTs, and the send WQE has a format. The send-queue step of
       the flush walks from the oldest unfinished request to the producer
       index in SQ order: requests in the WR-ID table complete from it, all
       others from their send WQE, read over the AXI4 master, each with one
       CQE of status FLUSHED, or NO_WRID when the WQE cannot be read. The
       walk's end is written into the SQ context's ack_index. The plan was
       reviewed again (Section 4, DR-26 to DR-36). (Specification Sections
       4.4, 5.7, 5.9 and 5.11; Interface Sections 2.2, 2.7, 2.8, 4.1, 4.2,
       6 and 7.1)
     - +test=dr16_send_flush: the SQ context written with ack_index and
       producer 10, requests 10 to 19 posted, 10 to 13
       transmitted, 12 unsignalled, 11 a Read still outstanding, the QP put
       in error before any TCP_ACK, and an SQ doorbell posting 20 and 21
       during the walk; each posted request gets exactly one CQE with
       status FLUSHED, in SQ order, with its own WR-ID and SQ index, and
       the SQ context's ack_index read after the flush-done bit is the
       first request without a CQE
     - open: built, +test=dr16_send_flush not yet run. +test=dr1_credits
       case read_past_credit and +test=dr6_flush case
       review5_send_work_not_flushed still expect no CQE for untransmitted
       or refused requests, and fail until the model follows the flush

The runs +test=workload, +test=random, +test=cq_overflow and +test=passthru
cover the function outside these findings.


3. Review of the size reduction
===============================

The first synthesis of the whole block gave about four times the planned
size. The completion and receive paths were reduced by giving every flop
array one write port and narrowing its fields, and the receive path's
rework mended the faults that the bench runs found in it. The changes seen at the ports are given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 28 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-17
     - The per-QP command count of cpl_order, 8 bits with three read ports
       and two writers, took about 4,500 cells of a block planned at 50,000
       instances.
     - medium
     - The count is 6 bits in one word per QP with the pending and failed
       bits, one write port and two read ports. A segment that would be the
       64th outstanding command of its QP stalls the descriptor input.
       (Specification Section 5.5, Interface Section 4.1)
     - +test=dr2_slots (its second part): 64 Sends behind a held done on one QP
     - closed: +test=dr2_slots (its second part) passes
   * - DR-18
     - The 16-bit SQ index of each of the 256 WR-ID entries took 4,096 flops
       and a 16-bit read of 256 entries in sq_order.
     - medium
     - The entry keeps the index modulo 512 and rebuilds it from the QP's
       ack_index. The offload engine sends a signalled request only while it
       lies from 256 before to 255 after that index. (Specification Section
       5.7, Interface Section 4.1)
     - +test=dr1_credits: 256 signalled Sends on one QP before its first
       TCP_ACK, and +test=dr1_credits case ack_index_wraps
     - closed: +test=dr1_credits passes
   * - DR-19
     - The WQE pool kept four 256 x 8 per-QP arrays with several write
       sources each and exported them whole to its neighbours, with about 30
       selections of 256 to 1: qpe_rx_path was 102,502 cells, wqe_cache and
       wqe_fetch 85,641.
     - medium
     - The unmatched count and the newest entry move into RQ context bits
       22:7, so entries are taken only at lane visits of their QP. Every
       multi-bit flop array of the WQE pool has one registered write port
       and one read port, and no array leaves its unit. Context writes set
       the new fields. qpe_rx_path is 39,896 cells, wqe_cache and wqe_fetch
       28,927, still above the 20,000 aimed at. (Specification Sections 4.4
       and 5.6, Interface Section 3.4)
     - +test=workload, +test=dr4_pool, unit synthesis
     - open: the receive path meets its size, the pool does not
   * - DR-20
     - 14 bits of byte count for each of 256 pool entries.
     - medium
     - The flops keep length - 1 of a single-segment message of up to 64
       bytes. A longer count goes into u_wqe_lo by a read and a write, so
       such Sends run at one every 4 cycles at most, more than the 200 GbE
       line rate gives. (Specification Sections 4.2 and 6.4)
     - +test=random (Sends of up to 16,383 bytes), +test=workload
     - closed: +test=random and +test=workload pass
   * - DR-21
     - Prefetch kept one job for each QP and dropped later requests, so each
       Send beyond the prefetch depth waited for a fetch: 143 cycles from
       descriptor to placement in the workload, and reads past the RQ tail.
     - high
     - A lane visit of a QP takes one entry, and a QP with more to fetch
       asks for prefetch visits, the lane's third source with the flush
       walker. (Specification Sections 5.6 and 5.10, Interface Section 3.3)
     - +test=workload: 500 descriptors and CQEs per 1,000 cycles, 7 cycles
       descriptor to placement
     - closed: +test=workload passes at 7 cycles
   * - DR-22
     - A Send waiting for an uncached WQE held the receive lane. A doorbell
       accepted meanwhile then lost to the next descriptor, a Send of
       another QP, which found no posted WQE and sent its QP to error.
     - high
     - The Send parks beside the lane and holds only the descriptor input.
       Doorbells, configuration accesses and visits go on, and the Send goes
       back into the lane first. (Specification Section 5.3, Interface
       Section 6)
     - +test=dr4_pool case eviction_with_reads_in_flight
     - closed: +test=dr4_pool passes
   * - DR-23
     - An AXI error on a WQE read marked the entry written, and the flush
       took the WR-ID of its CQE from the errored beat.
     - high
     - The block reads the WQE once more after an AXI error. (Specification
       Section 5.6, Interface Section 4.5)
     - +test=dr6_flush case wqe_read_error
     - closed: +test=dr6_flush passes
   * - DR-24
     - An eviction searched for the predecessor of a QP's newest entry by a
       walk, and could take an entry still being matched.
     - high
     - A sweep keeps a candidate QP whose chain holds only unmatched entries
       and which is not in the lane; the eviction frees that whole chain.
       (Specification Section 5.6)
     - +test=dr4_pool case eviction_with_reads_in_flight
     - closed: +test=dr4_pool case eviction_needed_for_a_send passes
   * - DR-25
     - The flush walker found a QP in error by a scan of one QP a cycle, up
       to 256 cycles with the ports quiet, so a flush-done bit could be read
       before it was set. The drain began after a fixed 8 cycles.
     - high
     - A priority encoder takes the lowest QP in error whose flush is not
       done, and the drain waits until the issue register has passed the
       QP's segments. (Specification Section 5.9)
     - +test=cq_overflow, +test=dr6_flush
     - closed: +test=cq_overflow and +test=dr6_flush pass


4. Review of the send-queue flush
=================================

The plan of the send-queue flush (DR-16) was reviewed by working concrete
cases through the changed sections, against the requirements only. Its
findings are given in the table below. The cases use ack_index A = 10,
producer P = 20 and sq_log2 = 4 unless they say otherwise.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 28 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-26
     - A doorbell posting 20 and 21 is applied after the walk's step at
       w = 20. The walk ends at 20, and 20 and 21 get no CQE. The host
       cannot tell where the walk ended, and the rule that software posts
       no work to a QP in error cannot be kept, since a QP goes to error
       without warning.
     - high
     - At its end the walk writes w into the SQ context's ack_index, the
       first SQ index that the flush did not complete. Software completes
       the requests from there to its own producer index. The host rule is
       removed. (Specification Section 5.11; Interface Sections 6 and 7.1)
     - +test=dr16_send_flush, and its case doorbell_after_walk: the
       doorbell held until the flush-done bit is set, ack_index read as 20
     - open: built, case not yet run
   * - DR-27
     - A TCP_ACK during the walk skips requests that the block discarded
       or refused. The offload engine transmits signalled request 14 after
       the error, and the peer acknowledges it (ack 15): w jumps from 14 to
       15, and 14 gets no CQE. With H_W = 300, A = 50 and P = 900, an ack to
       701 rebuilds H_W as 812, out of order.
     - high
     - A TCP_ACK of a QP in error moves no ack_index and makes no CQE. The
       skip rule then fires only after a step that freed a head, and H_W
       is rebuilt from a fixed A. (Specification Sections 5.7, 5.9 and
       5.11; Interface Sections 6 and 7)
     - +test=dr16_send_flush cases ack_after_error (14 transmitted after
       the error, ack 15 during the walk) and ack_far_after_error (the
       H_W = 300 case); each request gets one CQE in SQ order
     - open: built, case not yet run
   * - DR-28
     - The host writes the doorbell posting 10 and hands 10 to the offload
       engine. SQ_REQUEST 10 is refused for a full WR-ID table while the
       doorbell still waits in its port. The walk passes P at w = 11 and
       reads unposted WQEs for 32,767 steps, 13.4 million cycles.
     - high
     - The end test comes first, so w never passes P. Every SQ_REQUEST,
       taken, refused or discarded, moves the producer to its sq_index + 1
       when that is newer. The write-order host rule is removed.
       (Specification Sections 5.7 and 5.11; Interface Sections 2.2, 4.1
       and 4.2)
     - +test=dr16_send_flush case request_before_doorbell: exactly one CQE
       for 10, the flush-done bit within 2,000 cycles
     - open: built, case not yet run
   * - DR-29
     - Signalled Reads 10 and 11 complete with OK before any TCP_ACK. The
       walk then starts at A = 10 and writes a second CQE, FLUSHED, for
       each. Offload engines that coalesce ACKs need not pass the ACK of a
       Read before its Response.
     - high
     - A completed Read moves ack_index to its SQ index + 1 when that is
       newer. The offload rule becomes a note. (Specification Section 5.7;
       Interface Sections 4.1, 5.2 and 7.1)
     - +test=dr16_send_flush case response_before_ack: one CQE each for 10
       and 11, the walk starting at 12
     - open: built, case not yet run
   * - DR-30
     - A core reset with a send-WQE read in flight. After the reset the ID
       is reused, and the old R beat completes the new read.
     - high
     - Core reset is asserted only together with a reset of the AXI4
       interconnect and the host model. axi_master takes, counts as an AXI
       error and drops a read response whose ID has no read in flight.
       (Specification Section 2.3; Interface Sections 4.5 and 8)
     - +test=dr8_resets with a send-WQE read in flight, the bench's AXI4
       slave reset with the core; +test=dr16_send_flush case stray_read_id
     - open: built, cases not yet run
   * - DR-31
     - A second AXI error on a send-WQE read builds the CQE from the beat
       as returned, with an undefined wr_id and opcode.
     - high
     - CQE status 3 NO_WRID, with wr_id 0 and opcode SEND. Software takes
       the WR-ID from its own record of wqe_index. (Specification Section
       5.11; Interface Sections 2.8 and 7.1)
     - +test=dr16_send_flush case send_wqe_read_errors: both reads of WQE
       15 answered with SLVERR, AXI_ERROR counts 2
     - open: built, case not yet run
   * - DR-32
     - Unsignalled request 12, acknowledged before the error, gets no CQE,
       and the plan does not say what that means.
     - medium
     - A request with no CQE that lies before a later CQE of its QP
       finished with status OK. (Interface Section 7.1)
     - +test=dr16_send_flush case unsignalled_acked
     - open: case not yet run
   * - DR-33
     - The plan gives no bound on flush time. sq_log2 = 15 allows 32,767
       requests, 16.8 ms idle and 20.7 ms under a full descriptor stream,
       and with 256 QPs in error the last waits about 5.3 s. Lowest QP
       first lets a QP that keeps going back to error hold off others.
     - medium
     - The figures are given. Lowest QP first is kept, and its starvation
       case is a stated limitation, since a round-robin pick costs about
       as much as the present priority encoder. (Specification Sections
       5.11 and 10)
     - none: a figure and a limitation
     - closed: stated
   * - DR-34
     - Software may unmap the SQ ring or reuse a WQE while the flush still
       reads it.
     - medium
     - Software keeps the SQ ring mapped, and leaves the WQEs of unfinished
       requests and the SQ ring registers unchanged, until the flush-done
       bit is set. (Interface Section 2.2)
     - none: a host rule
     - closed: stated
   * - DR-35
     - The CQE opcode of a WQE read by the flush is not mapped: read
       literally, a Send WQE (opcode 0) gives RECV.
     - high
     - WQE opcode 0, 1, 2 and 3 give CQE opcode SEND, WRITE, READ and SEND.
       (Specification Section 5.11; Interface Section 7.1)
     - +test=dr16_send_flush case opcode_map: untransmitted WQEs with
       opcodes 0 to 3
     - open: built, case not yet run
   * - DR-36
     - The skip rule is said to fire only after a TCP_ACK. The plan does
       not say when w moves for a WQE read, and calls every visit a step
       while a visit with a read in flight takes none. The CQE format gives
       byte 31 twice.
     - low
     - w moves when sq_order takes the beat. An op with a read in flight,
       or with a Read completion of its QP still to apply, takes no step.
       The reserved field of the CQE names byte 31 bits 6:0. (Specification
       Section 5.11; Interface Section 2.8)
     - none: wording
     - closed: text fixed
   * - DR-37
     - A restore case (+test=dr6_flush, restore_after_partial_message):
       a Send's first segment has a done with error = 1 and a Terminate
       follows before its last segment. PLACEMENT_ERROR reads 3 where the
       counter table, which counted each done with error = 1, gives 4.
     - low
     - The reference model and the RTL count one event for each message
       that completes with status PLACEMENT_ERROR, at its last done. The
       counter table now says so, and that a message cut off before its
       last done is not counted. (Interface Section 3.5)
     - +test=dr6_flush, restore_after_partial_message
     - closed: the text follows the model; the case passes


5. Review of release 1.1
========================

The findings of the review of release 1.1 (commit 1a551c9, layout run17)
are given in the table below. They concern the flow and the hand-off, not
the RTL; the RTL stays at commit 8f1c57e.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 28 22 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R-6
     - The requirements keep every mention of the four tools of the flow,
       and their own commands, options and messages, in tools/. They
       appeared in the README, the specification, the hand-off document,
       two layout scripts, two scripts of checks, a Makefile target named
       after the equivalence tool, and run records and excerpts.
     - medium
     - Outside tools/, steps go by their plain names (synthesis, the layout
       tool, its extraction and timer, the simulator, equivalence), and the
       README points to the tools' page. The Makefile target is named
       equivalence and takes its recipe from tools/, failing when tools/
       gives none.
     - a search of the tree outside tools/ for the four names finds none;
       make test passes
     - closed
   * - R-7
     - The ECO inserts 3,072 hold buffers where 8 endpoints lie under its
       10 ps hold margin (8.3 ps at worst).
     - medium
     - Report only: make hold-buffers classes the hold buffers of the
       clock-tree stage and of the ECO by capture clock and by unit or
       port group. The margin's stated basis is a 4.4 ps flow-to-sign-off
       hold gap of run11; runs 15 to 17 measure +0.7, -0.1 and -0.1 ps, so
       the measured gap does not support 10 ps. (Record of run18,
       Section 4.2)
     - make hold-buffers on run17 and on run18
     - closed: reported; the recovery is later work
   * - R-8
     - The hand-off SPEF was the layout tool's own extraction, copied under
       the names of the three corners, while the block is signed off on
       OpenRCX's, which reads less capacitance (19.4 ps of setup on run17).
     - medium
     - make handoff copies sign-off's OpenRCX SPEF of each corner, writes
       that corner's Liberty view with it, and check-views times the block
       on the same SPEF. The integration notes say which extraction the
       views carry and by how much the layout tool's differs. (Integration
       notes, Section 10)
     - make handoff and make check-views on run17's build and on the
       release run
     - closed

6. Faults found at the ports of commit 2668b33
==============================================

The faults below were found at the ports of RTL 8f1c57e. Each breaks a rule
of the requirements, the Interface or the Specification, and each is the
reason for an RTL or flow change. The tests are cases of
tests/cases/parts/, which +test=dr3_write_send runs after a core reset
each, and the clock-gate check of make test. Each test of F-1 to F-11
failed on RTL 8f1c57e. F-12 was found in the repair of F-7, and its test
failed on that repair's RTL. F-13 was found on the RTL of F-12's repair,
commit f39e3a5, and its rate cases failed there. F-14 was found on the RTL
of F-13's repair, commit 03a143a, and its rate cases failed there (the
figures of commit 8dd469a, which has that RTL). Each test passes on the
repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 28 22 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - F-1
     - A Send places with another QP's WQE: the pool's chain forward
       (next_found) took a take that started another QP's chain.
     - high
     - The forward takes only a take that links to a chain, as the WQE
       cache writes it (op_links).
     - pool_chain_forward_0 to _5
     - closed
   * - F-2
     - The SQ producer index moves back: a candidate before ack_index
       wrapped to a large distance and won.
     - high
     - A candidate before ack_index never moves the producer
       (Specification Section 5.7).
     - producer_late_doorbell, producer_read_passes_doorbell,
       producer_after_flush
     - closed
   * - F-3
     - The send flush completes a waiting request as OK ahead of an
       earlier one: a lane op of the QP started a normal completion walk
       while the flush walk's WQE read was in flight.
     - high
     - Once a QP's flush walk has begun, its other lane ops complete
       nothing.
     - flush_behind_read
     - closed
   * - F-4
     - A QP-to-CQ map read that meets a CQ doorbell never completes, and
       every later context access is refused.
     - high
     - The CQ lane's ready counts only for a CQ-context access that the
       lane takes.
     - map_read_meets_cq_doorbell
     - closed
   * - F-5
     - One stray write response stops every CQE write.
     - high
     - A write response with no write in flight reaches the CQE writer no
       more; it is counted in AXI_ERROR alone.
     - stray_write_response
     - closed
   * - F-6
     - Refused requests keep their credits.
     - medium
     - A refused request returns the credit of each of its tables that is
       not full (Interface Section 4.1).
     - refused_op3_credit, refused_read_full_ort, refused_read_full_wrid;
       dr1_credits read_past_credit
     - closed
   * - F-7
     - A receive segment right behind a send-lane protocol error is placed,
       and an SQ_REQUEST right behind a receive-lane error is taken: the two
       lanes decide a QP's descriptors apart, and an error reaches the
       in-error map 2 cycles after its decision.
     - high
     - ctx_pipe decides two descriptors of one QP in the two lanes in
       their order and at least 2 cycles apart: the later one waits at
       dispatch while the other lane's read stage holds the earlier one, and
       in its own modify stage while the earlier one is stalled; rx_match
       also reads the send lane's error event (Specification Section 5.2,
       Interface Section 4.1).
     - sq_error_then_write, _read_response, _send, full_ort_then_write,
       walk_then_sq_error_then_write, _send, _read_response,
       held_write_then_sq_error and _modify_stage, rx_error_then_sq_request
       and _b, rx_error_then_ack, terminate_then_sq_request,
       held_rx_error_then_sq_request
     - closed
   * - F-8
     - Prefetch stops short of the depth: a visit that found the fetch queue
       full asked for no other, and the two-entry visit queue dropped
       requests of several QPs at once.
     - medium
     - A take held off by a full fetch queue asks for another visit, and a
       QP's visit request is kept in a per-QP flag served round robin
       (Specification Section 5.6).
     - prefetch_depth_slow_host, prefetch_four_qps, prefetch_eight_qps
     - closed
   * - F-9
     - The descriptor rate falls to 398 per 1,000 cycles when dones return
       2 to 4 cycles late: the per-QP word of the completion order had one
       write port.
     - medium
     - The word has a second write port for the tag register.
     - late_done_rate (500 per 1,000 cycles required)
     - closed
   * - F-10
     - A completed Read far past the acknowledged index loses an earlier
       Send's CQE: the WR-ID rebuild used the new ack_index.
     - high
     - The rebuild keeps the walk's starting ack_index (Specification
       Section 5.7).
     - read_far_past_ack, read_at_wrid_range_end
     - closed
   * - F-11
     - The clock gates bypass qpe_clock_gate: synthesis inferred them, and
       the scan stage tied their SE pins.
     - medium
     - The RTL instantiates qpe_clock_gate in front of each gated register
       group, with its test enable from scan_en; synthesis infers none
       (Specification Section 9.6).
     - make check-clock-gates (in make test), dr8_resets map_word_holds
     - closed
   * - F-12
     - The repair of F-7 as first built held the later descriptor at
       dispatch through the earlier one's decision, so a stream that
       alternates the lanes on one QP (RX_SEGMENT, SQ_REQUEST, RX_SEGMENT,
       TCP_ACK) ran at 400 descriptors per 1,000 cycles, below requirement
       1. RTL 8f1c57e, before F-7's repair, ran it at 1,000.
     - high
     - The wait at dispatch covers only the other lane's read stage; a
       stalled earlier descriptor holds the later one in its modify stage
       (Specification Sections 5.2 and 6.2).
     - lane_alternation_rate in +test=workload (500 per 1,000 cycles
       required): 400.1 on the first repair of F-7, 500.0 after
     - closed
   * - F-13
     - A TCP_ACK, SQ doorbell or visit of a QP with a signalled request or
       a Read outstanding started a walk of its chains and held the send
       lane's modify stage 5 cycles, 2 more for each CQE. A received
       segment's RX_SEGMENT and TCP_ACK on such a QP ran at 333
       descriptors per 1,000 cycles, signalled Writes with the TCP_ACKs
       that complete them at 200, and SQ doorbells beside a full request
       stream at 421, below requirement 1 and Specification Section 6.2.
     - high
     - The op decides its QP's WR-ID head from the entry's fields in
       flops, takes a complete head from the chain in its own cycle, and
       leaves its CQE to a two-entry queue; a follow visit takes each
       further entry. Two field bits tell a request held behind a Read
       (Specification Section 5.7).
     - tests/cases/parts/send_lane_rate.case in +test=workload (500 per
       1,000 cycles required, 470 with doorbells): ackr_ and ackw_ 332.9,
       sqack_ and sqpipe_ 199.8, altsig_ 334.0, dbread_ 420.9 on commit
       f39e3a5; 500.0, 500.0, 500.0, 500.0 and 470.5 after
     - closed
   * - F-14
     - After F-13's repair the send lane still walked to apply each Read
       Response and for a complete head behind a pending follow visit, and
       the CQEs after a TCP_ACK's first left one a send-lane visit. Reads
       with their Read Responses on one QP ran at 200.7 descriptors per
       1,000 cycles (166.9 signalled, 250.5 with TCP_ACKs), Writes
       acknowledged two at a time at 225.1, and the 250 CQEs of one
       TCP_ACK at 250.0 CQEs per 1,000 cycles alone and 27.8 beside a
       send-lane stream, below requirement 1 and Specification Sections
       6.2 and 6.3.
     - high
     - sq_order keeps each QP's WR-ID chain head in flops; a drain job
       takes the entries after a TCP_ACK's first between ops, one every
       2 cycles, without a lane slot; a Read Response applies in its
       op's cycle with the ORT head's word read as the op leaves the
       read stage; pop_fifo reads the next WR-ID word ahead of the CQE
       register (Specification Section 5.7).
     - tests/cases/parts/send_lane_completions.case in +test=workload
       (500 per 1,000 cycles required, 470 descriptors beside the burst):
       rdu_, rds_, rdack_ 200.7, 166.9, 250.5; ackpr_, ackpr4_ 225.1,
       225.6; cqb20_, cqb29_, cqbrnd_ 250.0 CQEs; cqbsl_ 27.8 CQEs on
       commit 8dd469a; after, 500.0 descriptors for each stream and
       500.0 CQEs for each burst (rds_ 250.0, ackpr_ and ackpr4_ 333.7
       CQEs, the streams' own shares)
     - closed
