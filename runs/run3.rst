.. ===========================================================================
.. run3.rst : record of run3, the first whole sign-off
.. ===========================================================================

==========================================
Record: run3, the first full pass to GDS
==========================================

1. What was run
===============

run3 took the RTL of commit 5314a5e from synthesis to GDS: 92,126 cells
after synthesis, 108,296 placed instances, 115,217 after routing, no router
marker, setup +42.5 ps and hold +9.0 ps on OpenRCX parasitics. The whole
sign-off ran on it with three cores. It was stopped after 76 minutes,
when run7 with the fixes below was ready; drc, routing, power, ir, clocks,
gatesim and the function group had not reported by then.

2. What failed
==============

The lines below are from the sign-off report.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 150 s
     fail constant_output: 61 constant outputs not listed under [[allow]]
     fail unread_input: 79 unread inputs not listed under [[allow]]
   FAIL  crossings    3 of 4 items passed, 2988 s
     fail other/core_rst_n: cfg_rst_n, pt_rst_n: matches no crossing
   FAIL  electrical   10 of 13 items passed, 3796 s
     fail slew/func/SS: 5 pins over; worst u_core_reset.sync_stage2_n/SE
          0.3486 ns (at most 0.32)
     fail port_buffers: 258 ports meet logic with no buffer or pad between
   FAIL  slack        33 of 36 items passed, 3818 s
     fail output_setup/shift/SS: -0.8374 ns, core_rst_n to desc_ready

lock, size, design, placement, grid, lvs, equiv, parasitics, corners and
rtl passed.

3. Diagnosis and fixes
======================

* The constant outputs are the AXI4 burst fields of single-beat transfers
  and bit 0 of the AXI4-Lite responses; the unread inputs are reserved
  bits. Both are listed with their reasons.
* In shift mode the reset inputs are timed as synchronous, so that mode
  has no crossing, and its entry matched nothing. It was removed.
* The scan_en tree left a long branch to the reset synchronizers; the
  clock-tree stage now repairs the scan_en branches after the tree.
* Ports met logic directly; placement now buffers every switching port.
* In shift mode scan_mode routes the reset inputs around the
  synchronizers, so they reach the ready outputs through logic alone. The
  shift constraints carry a false path for these port-to-port paths, with
  its reason.

The fixes went into run7.
