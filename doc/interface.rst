==========================
Cranbrook-QPE Interface
==========================

qpe sits between the TCP offload engine, the DMA engine, host memory and the
chip's configuration bus. This document gives what is seen at its ports and
registers, fully enough to verify the block from them. Port timing, latency
and rate are given in the Cranbrook-QPE Specification, Sections 3 and 6.


1. Conventions
==============

Every valid/ready port transfers at a rising edge of its clock at which valid
and ready are both high. The sender holds valid and the data steady from the
cycle in which it raises valid until the transfer. The block keeps this rule
on its outputs and relies on it at its inputs. The block drives ready from a
register on every input port.

Fields are little-endian. Byte n of a 256-bit beat is bits 8n+7 to 8n, and
bit 0 of a field is its least significant bit. Reserved fields are written as
0 by the block and ignored on input.

Queue indices are 16 bits and wrap at 2^16. Index a is before index b when
(b - a) mod 2^16 lies from 1 to 32,767.

Every port group uses core_clk, except s_axil_* (cfg_clk), pt_in_* and
pt_out_* (pt_clk) and the scan chains (the clock of each chain).


2. Formats
==========

2.1 Segment descriptor
----------------------

A descriptor is 128 bits on desc_data. Bits 127:126 give its kind and bits
125:118 its QP number in every kind. The kinds are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - kind
     - name
     - use
   * - 0
     - RX_SEGMENT
     - one received DDP segment, untagged (Send) or tagged (RDMA Write, Read Response)
   * - 1
     - SQ_REQUEST
     - one transmitted send-queue work request (Send, RDMA Write or Read)
   * - 2
     - TCP_ACK
     - the TCP acknowledgement of the QP's transmitted Sends and Writes
   * - 3
     - TERMINATE
     - a Terminate received on the QP

The RX_SEGMENT descriptor has the fields below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - description
   * - 127:126
     - kind
     - 0
   * - 125:118
     - qpn
     - QP number
   * - 117:116
     - op
     - 0 Send (untagged), 1 RDMA Write, 2 Read Response. Value 3 is a protocol error.
   * - 115
     - last
     - last segment of its message
   * - 114
     - reserved
     -
   * - 113:100
     - length
     - segment length in bytes, 1 to 16,383
   * - 99:96
     - reserved
     -
   * - 95:64
     - msn_stag
     - Send: the message's MSN. Tagged: the STag.
   * - 63:0
     - offset
     - Send: message offset in bits 31:0, bits 63:32 ignored. Tagged: tagged offset.

The SQ_REQUEST descriptor has the fields below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - description
   * - 127:126
     - kind
     - 1
   * - 125:118
     - qpn
     - QP number
   * - 117:116
     - op
     - 0 Send, 1 RDMA Write, 2 Read. Value 3 is a protocol error.
   * - 115
     - signalled
     - 1 for a request that makes a CQE
   * - 114:112
     - reserved
     -
   * - 111:96
     - sq_index
     - SQ index of the request
   * - 95:64
     - read_length
     - length of a Read in bytes. The block does not use it.
   * - 63:0
     - wr_id
     - WR-ID, returned in the request's CQE

The TCP_ACK descriptor has the fields below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - description
   * - 127:126
     - kind
     - 2
   * - 125:118
     - qpn
     - QP number
   * - 117:112
     - reserved
     -
   * - 111:96
     - ack_index
     - every Send and Write of the QP with an SQ index before ack_index is acknowledged
   * - 95:0
     - reserved
     -

The TERMINATE descriptor carries only kind (3) and qpn. Bits 117:0 are
reserved.

2.2 Doorbell
------------

A doorbell is 64 bits on db_data and carries a new absolute index, not an
increment. Its fields are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - description
   * - 63:62
     - queue_kind
     - 0 RQ, 1 SQ, 2 CQ. Value 3 is ignored.
   * - 61:54
     - number
     - QP number (RQ, SQ) or CQ number (CQ)
   * - 53:16
     - reserved
     -
   * - 15:0
     - index
     - RQ: new RQ producer index (tail). SQ: new SQ producer index. CQ: new CQ consumer index.

An RQ doorbell posts the WQEs from the old tail up to index - 1. The host must
keep (tail - head) mod 2^16 at or below the RQ ring size.

An SQ doorbell posts the send WQEs from the old SQ producer index up to
index - 1. The host keeps (producer - oldest incomplete request) mod 2^16 at
or below the SQ ring size and at or below 32,767. A request is incomplete
until its CQE is written, and an unsignalled request until the CQE of a
later request of its QP is written. Software may write the SQ doorbell of a
request before or after it hands the request to the offload engine, since
each SQ_REQUEST also moves the producer index (Section 7.1). After a core
reset the SQ context is 0, so a QP's first request has SQ index 0. Software
that starts a QP's send queue at another index first writes that index into
the SQ context's ack_index and producer (Section 3.4).

Software keeps the SQ ring mapped, and leaves the WQEs of unfinished
requests and the SQ ring registers unchanged, until the flush-done bit of a
QP in error is set.

2.3 Placement tag
-----------------

Every placement command and placement done carries a 16-bit tag. The tag
names the message, never a reorder slot. Its fields are given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - description
   * - 15:8
     - qpn
     - QP number
   * - 7:2
     - inbound
     - bits 5:0 of the message's inbound number
   * - 1:0
     - kind
     - 0 Send, 1 RDMA Write, 2 Read Response

Each QP numbers its inbound messages (Sends, Writes and Read Responses, not
Terminates) with an 8-bit inbound number that starts at 0 after reset and
wraps at 256. A message takes the number at its first segment.

2.4 Placement command
---------------------

A placement command is 128 bits on plc_cmd_data, one for each accepted
segment. Its fields are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - description
   * - 127:96
     - stag
     - Send: the WQE's STag. Tagged: the descriptor's STag.
   * - 95:32
     - address
     - Send: WQE address + message offset. Tagged: the tagged offset.
   * - 31:18
     - length
     - the segment's length in bytes
   * - 17
     - first
     - first segment of its message
   * - 16
     - last
     - last segment of its message
   * - 15:0
     - tag
     - placement tag, Section 2.3

2.5 Placement done
------------------

A placement done is 32 bits on plc_done_data. The DMA engine returns exactly
one for each placement command. Its fields are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - description
   * - 31:18
     - reserved
     -
   * - 17
     - last
     - the command's last flag, echoed
   * - 16
     - error
     - 1 if the placement failed
   * - 15:0
     - tag
     - the command's tag, echoed

2.6 Receive WQE
---------------

A receive WQE is 32 bytes in host memory and is read as one 256-bit beat. The
block never writes a WQE in host memory. Its fields are given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - bytes
     - bits
     - field
     - description
   * - 0 to 7
     - 63:0
     - wr_id
     - WR-ID, returned in the receive CQE
   * - 8 to 15
     - 127:64
     - reserved
     - ignored on read
   * - 16 to 23
     - 191:128
     - address
     - buffer address
   * - 24 to 27
     - 223:192
     - length
     - buffer length in bytes
   * - 28 to 31
     - 255:224
     - stag
     - STag of the buffer

Inside the block, bytes 0 to 15 of a cached WQE are held in u_wqe_lo and
bytes 16 to 31 in u_wqe_hi, and the cached copy of bytes 8 to 15 holds the
block's own byte count and RQ index. None of this is visible at the ports.

2.7 Send WQE
------------

A send WQE is 32 bytes in host memory. The block reads it only in the flush
of a QP in error (Section 7), as one 256-bit beat, and never writes it. The
offload engine defines the bytes that the block ignores. The fields are given
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - bytes
     - bits
     - field
     - description
   * - 0 to 7
     - 63:0
     - wr_id
     - WR-ID, returned in the CQE. Read by the block.
   * - 8
     - 65:64
     - opcode
     - 0 Send, 1 RDMA Write, 2 Read, as in SQ_REQUEST. Value 3 is reported
       as SEND. Read by the block. Bits 71:66 are reserved.
   * - 9
     - 72
     - signalled
     - 1 for a request that makes a CQE in normal operation. Ignored by the
       block, which takes the flag from SQ_REQUEST. Bits 79:73 are reserved.
   * - 10 to 31
     - 255:80
     - operation
     - addresses, lengths and STags of the operation. Ignored by the block.

2.8 CQE
-------

A CQE is 32 bytes, written to host memory as one 256-bit beat. Its fields are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - bytes
     - bits
     - field
     - description
   * - 0 to 7
     - 63:0
     - wr_id
     - WR-ID of the completed work
   * - 8 to 11
     - 95:64
     - byte_count
     - receive CQEs: message offset + length of the last segment. Send-queue CQEs: 0.
   * - 12
     - 103:96
     - qpn
     - QP number
   * - 13
     - 111:104
     - opcode
     - 0 RECV, 1 SEND, 2 WRITE, 3 READ
   * - 14
     - 119:112
     - status
     - 0 OK, 1 FLUSHED, 2 PLACEMENT_ERROR, 3 NO_WRID
   * - 15 to 17
     - 143:120
     - reserved
     -
   * - 18 to 19
     - 159:144
     - wqe_index
     - RQ index (RECV) or SQ index (SEND, WRITE, READ) of the completed work
   * - 20 to 31
     - 254:160
     - reserved
     - byte 31 bits 6:0 included
   * - 31
     - 255
     - phase
     - phase bit of the CQ ring pass

A receive CQE with status FLUSHED carries byte_count 0. Status NO_WRID is
given only by the send-queue flush, when the block could not read the send
WQE (Section 7.1). Such a CQE carries wr_id 0 and opcode SEND, and software
takes the WR-ID from its own record of the SQ index in wqe_index.

2.9 Ring addresses
------------------

Each QP has one RQ ring and one SQ ring, and each CQ one CQ ring, laid out
back to back from a base register. The ring size is 2^log2 entries of 32 bytes. The addresses are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - entry
     - host byte address
   * - RQ WQE i of QP q
     - REG_RQ_BASE + ((q << rq_log2) + (i mod 2^rq_log2)) x 32
   * - send WQE i of QP q
     - REG_SQ_BASE + ((q << sq_log2) + (i mod 2^sq_log2)) x 32
   * - CQE at producer index p of CQ c
     - REG_CQ_BASE + ((c << cq_log2) + (p mod 2^cq_log2)) x 32

rq_log2 is REG_RING_LOG2 bits 3:0, sq_log2 bits 7:4 and cq_log2 bits 11:8.
The three bases are 32-byte aligned, since their bits 4:0 are not stored.


3. Registers
============

3.1 Access
----------

The registers are 32 bits wide at 4-byte aligned byte addresses on the
AXI4-Lite slave. A write to a read-write register honours s_axil_wstrb byte
by byte. REG_QP_ERROR and REG_CTX_COMMAND act on every write and ignore the
strobes. The responses are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - access
     - response
   * - read or write of a mapped register, as its access allows
     - OKAY
   * - read of a write-only register
     - OKAY, data 0
   * - write to a read-only register
     - SLVERR, no effect
   * - access to an address not in the map, or not 4-byte aligned
     - SLVERR, read data 0, no effect
   * - write to REG_CTX_INDEX, REG_CTX_DATA_LO, REG_CTX_DATA_HI or
       REG_CTX_COMMAND while REG_CTX_STATUS bit 0 is 1
     - SLVERR, no effect
   * - access that a core reset interrupts (Section 8)
     - SLVERR, read data 0

Bits not given in a register's fields read as 0, and writes to them have no
effect. The registers are held in core_clk and return to their reset values
at a core reset. A cfg reset alone leaves them unchanged.

3.2 Register map
----------------

The register map is given in the table below. All reset values are 0 except
REG_ID.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - address
     - name
     - access
     - description
   * - 0x000
     - REG_ID
     - RO
     - 0x5150_4501
   * - 0x010
     - REG_RQ_BASE_LO
     - RW
     - RQ ring region base, bits 31:5. Bits 4:0 read 0.
   * - 0x014
     - REG_RQ_BASE_HI
     - RW
     - RQ ring region base, bits 63:32
   * - 0x018
     - REG_SQ_BASE_LO
     - RW
     - SQ ring region base, bits 31:5. Bits 4:0 read 0.
   * - 0x01C
     - REG_SQ_BASE_HI
     - RW
     - SQ ring region base, bits 63:32
   * - 0x020
     - REG_CQ_BASE_LO
     - RW
     - CQ ring region base, bits 31:5. Bits 4:0 read 0.
   * - 0x024
     - REG_CQ_BASE_HI
     - RW
     - CQ ring region base, bits 63:32
   * - 0x028
     - REG_RING_LOG2
     - RW
     - ring sizes, Section 3.3
   * - 0x02C
     - REG_PREFETCH_DEPTH
     - RW
     - WQE prefetch depth, Section 3.3
   * - 0x030
     - REG_QP_ERROR
     - WO
     - sends a QP to error or returns it to normal operation, Section 3.3
   * - 0x040
     - REG_CTX_INDEX
     - RW
     - context entry select, Section 3.4
   * - 0x044
     - REG_CTX_DATA_LO
     - RW
     - context data, bits 31:0
   * - 0x048
     - REG_CTX_DATA_HI
     - RW
     - context data, bits 63:32
   * - 0x04C
     - REG_CTX_COMMAND
     - WO
     - starts a context access, Section 3.4
   * - 0x050
     - REG_CTX_STATUS
     - RO
     - bit 0: context access busy
   * - 0x080 to 0x09C
     - REG_COUNTER_0 to 7
     - RO
     - event counters, Section 3.5
   * - 0x100 to 0x11C
     - REG_QP_ERROR_MAP_0 to 7
     - RO
     - QPs in error, Section 3.6
   * - 0x120 to 0x13C
     - REG_FLUSH_DONE_0 to 7
     - RO
     - QPs whose flush is done, Section 3.6

3.3 Ring, prefetch and error registers
--------------------------------------

REG_RING_LOG2 gives the log2 of each ring's entry count, as in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - description
   * - 3:0
     - rq_log2
     - RQ ring entries, log2 (1 to 32,768 entries)
   * - 7:4
     - sq_log2
     - SQ ring entries, log2 (1 to 32,768 entries)
   * - 11:8
     - cq_log2
     - CQ ring entries, log2
   * - 31:12
     - reserved
     -

REG_PREFETCH_DEPTH bits 7:0 give the number of unmatched WQEs that the block
prefetches for a QP ahead of its Sends (0 to 255). The block takes at most
one WQE into its cache at each visit of the QP to its receive lane, so a
doorbell that posts n WQEs leads to at most n - 1 further visits of the QP
that take one, fewer when the depth is reached. A visit that finds the
block's queue of WQE reads full takes none and leads to another visit. At 0
the block fetches a WQE only when a Send waits for it.

REG_QP_ERROR has the fields below. A write acts once and the register reads
as 0.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - description
   * - 7:0
     - qpn
     - QP number
   * - 8
     - restore
     - 0: send the QP to error. No effect on a QP already in error.
       1: return the QP to normal operation if its flush is done, clearing its
       bits in both maps of Section 3.6. No effect on a QP whose flush is not
       done.

Before it posts new work on a restored QP, software rewrites the QP's RQ and
SQ contexts (Section 3.4), as Section 7 gives.

3.4 Context access
------------------

The RQ, SQ and CQ contexts and the QP-to-CQ map are reached indirectly, one
64-bit entry at a time. REG_CTX_INDEX selects the entry, as in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - description
   * - 7:0
     - index
     - QP number (RQ, SQ, CQ map) or CQ number (CQ)
   * - 9:8
     - select
     - 0 RQ context, 1 SQ context, 2 CQ context, 3 QP-to-CQ map
   * - 31:10
     - reserved
     -

A write of REG_CTX_COMMAND starts an access: bit 0 = 0 reads the selected
entry into REG_CTX_DATA_HI and LO, bit 0 = 1 writes REG_CTX_DATA_HI and LO to
it. REG_CTX_STATUS bit 0 reads 1 from the write response of REG_CTX_COMMAND
until the access has completed and, for a read, the data registers hold the
entry. While it is 1, writes to REG_CTX_INDEX, REG_CTX_DATA_LO, REG_CTX_DATA_HI
and REG_CTX_COMMAND are refused with SLVERR.

An access replaces or reads the whole entry at one lane slot. RQ context bits
22:7 hold the block's WQE cache state (Specification, Section 4.4): software
writes the values it read, or 0 for a QP whose flush is done or that has no
posted WQE. A QP-to-CQ map entry holds the CQ number in bits 7:0 and reads 0
in bits 63:8. The map is the identity after a core reset (QP q uses CQ q), and
the three contexts are 0. The block keeps the reserved bits of an RQ or CQ
context entry as software wrote them, and works as if they were 0.

The fields of the RQ, SQ and CQ contexts are given in the Cranbrook-QPE
Specification, Section 4.4.

3.5 Event counters
------------------

Each event counter is 32 bits, counts up by one for each event, wraps at
2^32, and is cleared only by a core reset. The counters are given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - address
     - counter
     - counts each
   * - 0x080
     - DESCRIPTOR
     - descriptor accepted on the descriptor port
   * - 0x084
     - PLC_COMMAND
     - placement command transferred
   * - 0x088
     - CQE_WRITTEN
     - CQE write whose write response returns
   * - 0x08C
     - PROTOCOL_ERROR
     - protocol error (Section 7)
   * - 0x090
     - CQ_OVERFLOW
     - CQE dropped for a full CQ or a CQ in error
   * - 0x094
     - AXI_ERROR
     - AXI4 read or write response other than OKAY
   * - 0x098
     - PLACEMENT_ERROR
     - message with error = 1 on one of its dones, at its last done; a
       message cut off before its last done is not counted. While 4 messages
       already wait on a failed done, each failed done that is not a
       message's last is counted at once
   * - 0x09C
     - QP_ERROR
     - QP that enters error

3.6 Error and flush maps
------------------------

REG_QP_ERROR_MAP_k bit j is 1 while QP 32k + j is in error. REG_FLUSH_DONE_k
bit j is 1 once the flush of QP 32k + j is done, and stays 1 until the QP is
restored (Section 3.3) or a core reset. A flush-done bit is only set for a QP
in error.


4. Port transfers
=================

4.1 Descriptor input and credits
--------------------------------

The descriptor port accepts one descriptor a cycle into a two-entry input
register and sustains one every 2 cycles. Descriptors are handled in the order
in which they are accepted. desc_ready is low during a core reset and the
context sweep after it (Section 8), and while the two-entry input register is
full. The register fills when descriptors arrive faster than one every 2
cycles, and behind a descriptor held in one of the cases below:

* while a Send waits for a WQE that is posted but not yet cached
* while a last segment needs a reorder slot and all slots are taken, or its
  message is 64 or more inbound numbers past its QP's oldest incomplete
  message
* while a segment would be the 64th placement command of its QP without its
  placement done
* while placement commands wait on plc_cmd_ready, or completions wait on the
  CQE writer
* while a lane serves a doorbell, a configuration access, a flush step or a
  send-lane visit
* while the send lane takes a send-queue flush step (Specification,
  Section 5.11)
* while an RX_SEGMENT or TERMINATE follows an SQ_REQUEST of its QP that
  waits in the send lane, or an SQ_REQUEST or TCP_ACK follows an RX_SEGMENT
  or TERMINATE of its QP that waits in the receive lane; the later
  descriptor is handled no sooner than 2 cycles after the earlier one

A stream of one QP that alternates RX_SEGMENT and TCP_ACK descriptors with
SQ_REQUEST descriptors keeps the rate of one descriptor every 2 cycles,
since the case of the two lanes arises only while the earlier descriptor
waits. It keeps it whatever requests the QP has outstanding, and so do a
stream of SQ_REQUESTs and the TCP_ACKs that complete them, however many
each completes, and a stream of Reads and their Read Responses. The CQEs
of a TCP_ACK that completes many signalled requests leave at one every 2
cycles (Specification, Sections 5.7 and 6.3).

The descriptor input never waits on the outstanding-read (ORT) or WR-ID
table. The offload engine keeps the rules below:

* The segments of one message arrive in order and are not interleaved with
  another message of the same QP. Messages of different QPs interleave
  freely.
* The SQ_REQUEST descriptors of a QP arrive in SQ index order.
* Read Responses of a QP arrive in the order of its Reads.
* A signalled request is sent only while its SQ index lies from 256 before
  to 255 after its QP's acknowledged index, the ack_index of the latest
  TCP_ACK of the QP (before the first, the SQ context's ack_index, which is
  0 after a core reset). This holds for as long as the request waits for its
  CQE.
* A Read, signalled or not, is sent only against an ORT credit, and a
  signalled request only against a WR-ID credit. A signalled Read uses one of
  each. The offload engine holds 128 ORT and 256 WR-ID credits after every
  core reset.

While the SQ context's ack_seen is 0, a TCP_ACK sets ack_index to its index;
afterwards only to a newer index.

A Read Response normally follows the TCP_ACK that covers its Read, since
the segment that carries the Response also acknowledges the Read. The block
does not rely on this order: a completed Read moves the QP's ack_index to
its SQ index + 1 when that is newer (Section 7.1).

desc_ort_credit and desc_wrid_credit are registered outputs. Each cycle in
which one of them is high returns one credit of its table, so n credits
returned back to back keep it high for n cycles. A credit returns when its
table entry frees, at the completion of its request, flushed or not. A Read
or signalled request that the block discards returns the credits it came
with at once: a request of a QP in error returns all of them, and a request
refused as a protocol error returns the credit of each of its tables that is
not full, so a request refused for one full table returns the credit of the
other. The offload engine counts
the credits, and a request that it sends over credit is a protocol error
(Section 7).

4.2 Doorbells
-------------

The doorbell port holds one doorbell at a time. db_ready is low while the
held doorbell waits for its lane (RQ and CQ doorbells each in their own lane,
SQ doorbells in the send lane). Doorbells of one kind are applied in the order
in which they are accepted. The order between doorbells of different kinds is
free. A doorbell waits at most 48 descriptor slots (96 core cycles) under a
full descriptor stream, as derived in the Cranbrook-QPE Specification,
Section 5.10.

An RQ doorbell moves the QP's RQ tail, and the block then prefetches the
posted WQEs (Section 3.3). A CQ doorbell moves the CQ's consumer index. An SQ
doorbell moves the QP's SQ producer index to its index, and an SQ_REQUEST
moves it to its sq_index + 1, each only when that is newer, so a doorbell
that arrives after the requests it posted does not move the index back. The
SQ context keeps bits 14:0 of the index, and an SQ doorbell changes no other
field. The index is used only by the send-queue flush (Section 7.1).

4.3 Placement commands
----------------------

plc_cmd_valid and plc_cmd_data come from an output register and stay until
plc_cmd_ready is high. Commands leave in the order of their descriptors. Each
accepted RX_SEGMENT of a QP not in error makes exactly one command, unless
it is a protocol error or a Send with no posted WQE, which make none.

4.4 Placement done
------------------

The DMA engine keeps the rules below:

* It returns exactly one done for each command, with the command's tag and
  last flag.
* It returns the dones of the segments of one message in command order.
  Dones of different messages, of one QP or of several, come in any order.
* The data of a segment is visible in host memory before its done is
  presented.

plc_done_ready is low during a core reset and the context sweep after it. It
can also be low while completions wait on the CQE writer or on host-memory
write backpressure. It never waits for a reorder slot or for the descriptor
input.

4.5 AXI4 master
---------------

The AXI4 master reads receive and send WQEs and writes CQEs. Every transfer is one 256-bit
beat at a 32-byte aligned address. The fixed fields are given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - value
   * - m_axi_arlen, m_axi_awlen
     - 0 (one beat)
   * - m_axi_arsize, m_axi_awsize
     - 5 (32 bytes)
   * - m_axi_arburst, m_axi_awburst
     - 1 (INCR)
   * - m_axi_wstrb
     - all ones
   * - m_axi_wlast
     - 1

Up to 16 reads are in flight, each under its own ARID, and the slave may
return them in any order. A WQE read, receive or send, answered with an AXI error is
issued once more, so that the flush has the WQE's WR-ID. If the second read of
a receive WQE also fails, the cache takes the failed beat, and the WQE's
FLUSHED CQE carries its bytes 0 to 7 as wr_id. m_axi_rready is low only while
the block's read data register and its skid register are both full. A read
response with rresp other than OKAY, or with rlast low, is an AXI error. It is
counted, and the QP of the WQE goes to error. A read response that names an
ID with no read in flight is taken, counted as an AXI error and dropped. It
sends no QP to error.

A CQE write raises m_axi_awvalid and m_axi_wvalid in the same cycle. Each
stays high until its own handshake, and the next CQE write starts only after
both. Writes take AWIDs 0 to 15 in turn, with at most 16 in flight, so the
host may complete them in any order. m_axi_bready is high from 1 cycle after
the core reset ends. A write response other than OKAY, or one that names an
ID with no write in flight, is counted as an AXI error and has no other
effect.

4.6 AXI4-Lite slave
-------------------

The slave accepts a write's AW and W transfers in either order and sends its
B response after both. It handles one access at a time. When a read and a
write are both waiting, the order between them is free. The slave never
returns EXOKAY. Its SLVERR cases are given in Section 3.1.

4.7 Pass-through
----------------

pt_out_data and pt_out_ctrl equal pt_in_data and pt_in_ctrl as sampled at the
second rising edge of pt_clk before. The bus has no handshake, and the block
does not look at its contents. Reset acts on the control bits only
(Section 8).

4.8 Scan
--------

In functional mode scan_mode and scan_en are 0. In shift mode both are 1, the
reset synchronizers pass the reset ports straight to the flops, and every
clock gate is open. The chains are 16 in core_clk (scan_core_in and out), 1
in cfg_clk and 2 in pt_clk.


5. Ordering rules
=================

5.1 Receive side
----------------

The rules below give the order and content of what the receive side
produces:

* A Send segment matches when its MSN equals the QP's RQ head index + 1 in
  its low 16 bits (the first Send after reset has MSN 1 and uses RQ index 0).
  It places at the head WQE's address + message offset, and message offset +
  length must not exceed the WQE length. Every segment of one Send carries the
  same MSN, and the head moves on at its last segment.
* The block does not check that the first segment of a Send has message
  offset 0, nor that the segments of a message are contiguous. Each segment
  places at the WQE address + its own message offset, within the WQE length,
  and the CQE's byte count comes from the last segment alone. A first
  segment at offset 100 places at the WQE address + 100 with first = 1.
* The messages of a QP complete in inbound order. A message completes at the
  done of its last segment, once every earlier message of its QP has
  completed.
* A completed Send makes one receive CQE (opcode RECV) with the WQE's WR-ID,
  its RQ index and byte count = message offset + length of the last segment.
  A completed Read Response completes the QP's oldest outstanding Read. A
  completed Write makes no CQE.
* A message with error = 1 on any of its dones completes with status
  PLACEMENT_ERROR, and its QP goes to error. Every later message of that QP
  that completes before the QP returns to normal operation also completes
  with status PLACEMENT_ERROR, even where its own dones carry no error.
* The AXI4 write of a receive CQE starts after the done of its message's last
  segment and the last-segment dones of every earlier inbound message of its
  QP.

5.2 Send side
-------------

The rules below give the order and content of the send-queue CQEs:

* A signalled request makes one CQE (opcode SEND, WRITE or READ) with its
  WR-ID, its SQ index and byte_count 0. An unsignalled request makes none
  outside the send-queue flush (Section 7.1).
* A Send or Write completes when a TCP_ACK of its QP covers its SQ index, or
  when a later Read of its QP completes (Section 4.1). A TCP_ACK never
  completes a Read.
* A Read completes when the last segment of its Read Response completes
  (Section 5.1). A Read whose Response completes with status
  PLACEMENT_ERROR completes with status PLACEMENT_ERROR and moves ack_index
  as any completed Read.
* The CQEs of a QP's signalled requests leave in SQ order. A request that is
  complete waits for every earlier signalled request and every earlier Read
  of its QP, the unsignalled ones included.

5.3 CQE writes
--------------

CQEs of one CQ take consecutive producer indices in the order in which the CQ
lane takes them, and their AXI4 writes start in that order. The order between
CQEs of different QPs, and between a QP's receive and send CQEs, is free. The
phase bit is 1 on the first pass around a CQ ring after its context is zeroed,
and inverts each time the producer index wraps the ring. Because writes may
complete in any order, software finds valid CQEs by their phase bit.

A CQE for a full CQ, (producer - consumer) mod 2^16 = 2^cq_log2, is dropped
and counted, and the CQ goes to error. A CQ in error drops and counts every
later CQE, and each QP whose CQE is dropped goes to error. The CQE writer never
waits on a full CQ. A CQ leaves error only when software rewrites its context.


6. Requests that meet on one resource
=====================================

The table below gives the outcome wherever two requests can meet on one
entry, table or channel.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - Two descriptors that update one QP's context back to back, one every
       2 cycles
     - The second sees the result of the first, forwarded in the lane. The
       outcome is the same as with any gap between them.
   * - A descriptor and a doorbell of one QP
     - They take effect in the order in which the lane takes them. A waiting
       descriptor goes first, and a doorbell waits at most 48 descriptor
       slots. A Send taken before the RQ doorbell that posts its WQE finds no
       posted WQE and sends its QP to error. A Send whose WQE is posted but
       not cached holds the descriptor input until the WQE arrives, and
       doorbells are taken while it waits, so a doorbell accepted before
       the descriptors behind that Send takes effect before them.
   * - A configuration write of a context entry and traffic on that entry
     - They take effect in lane order. The write replaces the whole entry.
       An update taken before it is lost, and an update taken after it
       starts from the written value. Software writes a context only while
       its QP or CQ has no traffic, or is in error with its flush done.
   * - A configuration read of a context entry and traffic on that entry
     - The read returns the entry with every update taken before it.
   * - A QP-to-CQ map write and CQEs of that QP
     - CQE requests built after the write use the new CQ. The order for CQEs
       in flight is free.
   * - A write of a base, ring size or prefetch depth register and traffic
     - The new value applies to addresses computed after the write. The
       order for transfers in flight is free. Software sets these registers
       before any traffic.
   * - A CQ doorbell and a CQE of one CQ
     - They take effect in CQ lane order. The CQE's full check uses the
       consumer index of the doorbells taken before it. A CQE taken before a
       doorbell that would have made room is dropped, and the CQ goes to
       error.
   * - CQEs of two QPs that share one CQ
     - They take producer indices in CQ lane order. The order between the
       QPs is free.
   * - Dones of one QP's messages in any order
     - Allowed. The messages complete in inbound order.
   * - Dones of one message's segments out of order
     - Not allowed (Section 4.4). The outcome is not specified.
   * - A done and a descriptor of one QP in the same cycle
     - The channels are independent. A done never waits on the descriptor
       input, and no slot is lost or taken twice.
   * - A REG_QP_ERROR write and descriptors of that QP
     - Descriptors taken by the lane before the QP is in error are handled
       normally, and later ones are discarded. The order for descriptors in
       flight is free.
   * - A flush and an RQ doorbell of the QP
     - The doorbell moves the RQ tail only. The flush walker reads the tail
       at each lane visit and flushes every WQE posted before its last
       visit. After the flush-done bit is set, a doorbell moves the tail and
       nothing more.
   * - A restore write (REG_QP_ERROR bit 8 = 1) and descriptors of that QP
     - Descriptors taken by the lane before the restore are discarded, and
       later ones are handled normally. The order for descriptors in flight
       is free.
   * - An eviction and a Send of the QP that loses the entry
     - The Send waits until the WQE is fetched again. The QP does not go to
       error.
   * - A request and a full ORT or WR-ID table
     - The request is a protocol error (Section 7). The input does not wait.
   * - A send-queue flush and an SQ doorbell of the QP
     - The doorbell moves the SQ producer index only. The send-queue flush
       reads the index at each step and flushes every request posted by a
       doorbell taken before its last step. After the flush-done bit is
       set, a doorbell moves the index and nothing more, and the SQ
       context's ack_index gives the first request that the flush did not
       complete (Section 7.1).
   * - A TCP_ACK and a QP in error
     - The TCP_ACK moves no ack_index and makes no CQE. Every posted
       request from the ack_index that the QP had when it went to error up
       to the SQ producer index completes as FLUSHED, or as NO_WRID, in the
       send-queue flush (Section 7.1).
   * - A send-queue flush and a full ORT, WR-ID table or CQ
     - The flush takes no table entry, so full tables do not affect it. A
       flush CQE for a full CQ is dropped and counted as any CQE
       (Section 5.3). The flush goes on, frees every entry of the QP and
       returns its credits.
   * - A reset and an access at a port
     - Section 8.


7. Errors, drain and flush
==========================

A QP goes to error for the causes in the table below. The descriptor that
causes an error makes no placement command and no table entry. QP_ERROR counts
each QP that enters error, once.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - cause
     - also counted in
   * - TERMINATE descriptor
     - none
   * - Send with no posted WQE (RQ head = RQ tail)
     - none
   * - protocol error: MSN mismatch, message offset + length over the WQE
       length, op 3, a Read or signalled request that finds its table full
     - PROTOCOL_ERROR
   * - placement done with error = 1
     - PLACEMENT_ERROR
   * - AXI error on a read of the QP's WQE
     - AXI_ERROR
   * - a CQE of the QP dropped for its CQ
     - CQ_OVERFLOW
   * - REG_QP_ERROR write with bit 8 = 0
     - none

A QP in error discards its later RX_SEGMENT and SQ_REQUEST descriptors, which
make no command and no table entry, and return their credits (Section 4.1).
An SQ_REQUEST still moves the SQ producer index. A TCP_ACK has no effect.
TERMINATE has no further effect. An RQ doorbell moves the tail and starts no
prefetch. The QP is then flushed in the steps below:

1. Drain. Every placement command already issued for the QP gets its done,
   and every message that completes makes its CQEs through the normal order.
2. Send queue. Every posted request of the QP that is not finished makes
   exactly one CQE with status FLUSHED or NO_WRID, in SQ order, up to the SQ
   producer index (Section 7.1). The QP's ORT and WR-ID entries free and their
   credits return.
3. Receive queue. Every posted receive WQE from the RQ head to the RQ tail,
   the WQE of a partly received Send included, completes with status FLUSHED
   (opcode RECV) in RQ order.
4. The QP's flush-done bit is set. The order between this bit and the write
   responses of its flush CQEs is free. When the bit is set, the RQ context's
   head is the first RQ index that the flush did not complete.

7.1 Send-queue flush
--------------------

A posted request is finished when it has made its CQE, or, if it is
unsignalled, when it is complete: a Send or Write when a TCP_ACK taken before
the QP went to error covers its SQ index, a Read when the last segment of its
Response completes. A completed Read moves the QP's ack_index to its SQ
index + 1 when that is newer, since the peer received every earlier request
in TCP order. A TCP_ACK of a QP in error moves no ack_index and makes no CQE.
Requests that finish during the drain make their CQEs in the normal way
(Section 5.2).

The send-queue step gives every other request, from the oldest unfinished one
up to the SQ producer index, one CQE, signalled or not, in SQ order. The
producer index is the newest of the SQ doorbell indices and of sq_index + 1
of the QP's SQ_REQUESTs, taken, refused or discarded. The flush reads it at
each step and ends when it reaches it. When the flush-done bit is set, the SQ
context's ack_index is the first SQ index that the flush did not complete.
Software completes the requests from there up to its own producer index,
which it posted after the flush's last step.

The CQE fields are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - value
   * - wr_id
     - a signalled request that holds its WR-ID entry: the SQ_REQUEST's
       wr_id. Otherwise the send WQE's wr_id, read over the AXI4 master
       (Section 2.7). Status NO_WRID: 0.
   * - opcode
     - from the SQ_REQUEST's op or the send WQE's opcode: 0, 1, 2 and 3
       give SEND, WRITE, READ and SEND. Status NO_WRID: SEND.
   * - status
     - FLUSHED. NO_WRID when both reads of the send WQE failed.
   * - wqe_index
     - the request's SQ index
   * - byte_count
     - 0

The cases below follow from these rules:

* A Read whose Response had not completed when the drain ended completes as
  FLUSHED, because later RX_SEGMENTs of the QP are discarded. A signalled
  request that was complete but whose CQE waited for an earlier request
  completes as FLUSHED.
* A request that the offload engine transmits, or the peer acknowledges,
  after the QP went to error completes as FLUSHED. So does a request refused
  for a full table.
* A request with no CQE that lies before a later CQE of its QP finished
  with status OK.
* A send-WQE read answered with an AXI error is counted in AXI_ERROR and
  issued once more. If the second read also fails, the CQE has status
  NO_WRID.
* A flush CQE for a full CQ is dropped and counted as any CQE (Section 5.3).
  The flush goes on, and ack_index still gives its end.
* A core reset during the flush ends it. Section 8 gives the state after the
  reset. No CQE of the flush is written after it.

7.2 Restore
-----------

When the flush-done bit is set, the block has cleared the QP's receive
completion state: no placement command of the QP is outstanding, its failed
state is clear, so later messages complete as OK, and the RQ context's
in-message bit is 0. The QP's ORT and WR-ID chains are empty and their
credits have returned. Before the restore write (REG_QP_ERROR bit 8 = 1),
software writes the contexts given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - context
     - values written
   * - RQ context
     - head and tail at the RQ index of the new connection's first WQE, which
       is 0, because that connection's first MSN is 1 and a Send matches at
       MSN = head + 1. inbound any value, in_message 0, unmatched 0 and
       newest 0.
   * - SQ context
     - producer (bits 14:0) and ack_index at the SQ index of the new
       connection's first request, ack_seen 0, chain fields 0.
   * - CQ context
     - only for a CQ in error (Section 5.3).

After the restore, the first segment of the QP's next message is issued with
first = 1, and a Send with MSN 1 matches RQ index 0 and completes with status
OK.


8. Resets at the ports
======================

Each reset port is active low and is held for at least 4 cycles of its
clock. It passes through a two-flop synchronizer, so it acts 2 rising edges
after it is asserted and releases 2 rising edges after it is removed. No port
accepts a transfer while the logic behind it is in reset. The effect of each
reset alone is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - during the reset
     - after its release
   * - core_rst_n
     - All core_clk state resets, the registers included. desc_ready,
       db_ready, plc_done_ready, plc_cmd_valid, desc_ort_credit,
       desc_wrid_credit and every m_axi valid and ready output are low. The
       AXI4-Lite ready outputs are low. An AXI4-Lite access accepted before
       the reset and not yet answered is answered with SLVERR (read data 0).
     - The three contexts are swept to 0 in 256 cycles, the QP-to-CQ map is
       the identity and the credits restart at 128 and 256. desc_ready,
       db_ready and plc_done_ready stay low until the sweep ends. The offload
       engine, the DMA engine, the host and the AXI4 interconnect are reset
       with the block, and no response to a transfer issued before the
       reset may arrive after it.
   * - cfg_rst_n
     - The AXI4-Lite slave and the cfg_clk half of its clock crossing reset,
       and its ready and valid outputs are low. The core keeps running and the
       registers keep their values. An access accepted before the reset gets
       no response, so the AXI4-Lite master is reset with it.
     - The slave accepts accesses again. A context access that had already
       reached the core completes there, and its result can be read.
   * - pt_rst_n
     - The pass-through control bits reset, and pt_out_ctrl is 0. The data
       bits keep moving.
     - pt_out_ctrl stays 0 for 2 more pt_clk cycles, until the first
       pt_in_ctrl sampled after release reaches it.

desc_ready, m_axi_rready and m_axi_bready are low from the 2nd rising edge
of core_clk after core_rst_n falls at the port, and the other core_clk
outputs listed above from the 3rd. After core_rst_n rises, m_axi_rready and
m_axi_bready are high from the 3rd rising edge, db_ready from the 258th, and
desc_ready and plc_done_ready from the 259th.

An access presented in the first cycle after a reset ends waits with its
valid high until the port's ready rises, and then completes normally. After
a core reset, descriptors, doorbells and dones wait for the end of the sweep,
and a context access waits with REG_CTX_STATUS busy.
