.. ===========================================================================
.. run1.rst : record of run1, the grid's via markers
.. ===========================================================================

======================================
Record: run1, markers in the power grid
======================================

1. What was seen
================

run1 placed and routed the lean RTL (commit 2774022) with setup met at
global route (+38.4 ps core_clk). Detailed routing left 12,776 markers,
every one a V8 cut-spacing fault on VDD or VSS:

.. code-block:: text

   violation type: Cut Spacing
           srcs: net:VSS
           bbox = (4.2700, 3.2030) - (4.3100, 3.2200) on Layer V8

Signal nets had no marker.

2. Diagnosis
============

The core grid stacks vias from the M2 rails to the M9 straps, and each
stack crosses an M8 strap of its own net. The separate M8 grid added its
own M8-to-M9 via array at the same crossings, 17 nm from the stack's cuts
where the rule asks for 57 nm.

3. Fix and result
=================

The M8 grid keeps its straps and drops its own via array; the stacks join
the straps. check_power_grid finds every shape of VDD and VSS connected.
run2, the same netlist and placement with this grid, routed with 0
markers.
