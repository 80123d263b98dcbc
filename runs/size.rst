.. ===========================================================================
.. size.rst : record of the size reduction
.. ===========================================================================

=====================================
Record: first synthesis and its size
=====================================

1. What was seen
================

The first synthesis of the complete RTL (commit 4cc3b53, 32 reorder slots,
RVT and LVT at SS, clock gating) gave 193,847 cells, 43,849 of them
registers, and 7,648 clock gates. Placement reached 192,786 instances with
setup missed by 487 ps on core_clk. The plan is about 50,000 placed
instances, and the specification's ceiling is 100,000 cells.

The register banks by name showed where the size went:

.. code-block:: text

   u_rx_path.u_wqe_cache     15,095    u_cpl_path.u_sq_order   9,452
   u_cpl_path.u_cpl_order     8,158    u_cpl_path.u_cqe_writer 2,779
   entry_byte_count           3,584    wrid_sq_index           4,096
   qp_unmatched, qp_oldest, qp_newest, qp_head, entry_next  2,048 each

2. Diagnosis
============

About 4.5 cells went with each register. The cost was the ports of the flop
arrays rather than the registers: an element that several operations write
gets a data multiplexer on every bit, every read of a 256-entry array by
another index is a 256-to-1 selection, and arrays exported whole were
scanned combinationally.

3. Fix
======

Every per-QP and per-entry array got one registered write port and at most
two read ports. The WQE pool's unmatched counts and newest entries moved
into the RQ context, so they change only at lane visits of their QP. The
command count became 6 bits, the WR-ID entry keeps its SQ index modulo
512, and the slot count went to 24, the end of the accepted range nearest
the planned size. The review table gives each change (DR-17 to DR-25).

The table below gives the cell counts of the units synthesized alone.

================  ========  ========
unit              before    after
================  ========  ========
qpe_rx_path       102,502   39,896
qpe_cpl_order     36,151    20,440
qpe_sq_order      36,419    18,564
qpe_cqe_writer    11,698    6,798
whole block       193,847   92,126
================  ========  ========

4. What remains
===============

The block is still about 1.9 times the planned size after synthesis and
2.2 times after placement (108,296 instances in run3). The planned size
is corrected to the measured one; nothing is padded. wqe_cache and
wqe_fetch together stay at 28,927 cells against 20,000 aimed at.
