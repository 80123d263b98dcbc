.. ===========================================================================
.. README.rst : table of the qpe runs
.. ===========================================================================

=============
Runs of qpe
=============

Each row below is one run of the flow on the whole block. Slacks are the
worst at the slow corner (SS) for core_clk, after the stage reached, with
OCV derates and uncertainty; hold is the worst at the fast corner (FF).
Overflow is global-route overflow against the capacity left after the
25% layer adjustment. A record of each run that decided something follows
the table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (tracks)
     - DRC markers
     - cells after synthesis
     - placed instances
   * - first
     - 4cc3b53
     - clock tree
     - -487 (placement)
     - not kept
     - not kept
     - not kept
     - not routed
     - 193,847
     - 192,786
   * - run1
     - 2774022
     - detailed route
     - +38.4 (global route)
     - 0
     - +10.2
     - 699
     - 12,776
     - 92,639
     - 109,175
   * - run2
     - 2774022, grid fix
     - GDS
     - +42.5 (extracted)
     - 0
     - +8.7
     - 699
     - 0
     - 92,639
     - 109,175
   * - run3
     - 5314a5e
     - GDS, whole sign-off
     - +42.5 (extracted)
     - 0
     - +9.0
     - 563
     - 0
     - 92,126
     - 108,296
   * - run7
     - 4a4f9b2
     - GDS, whole sign-off
     - +42.0 (extracted)
     - 0
     - +8.7
     - 67
     - 0
     - 92,126
     - 109,342
   * - run8
     - 4a4f9b2, M8 straps
     - detailed route
     - +37.2 (global route)
     - 0
     - +10.0
     - 67
     - 0
     - 92,126
     - 109,342

Records:

* ``size.rst``: the first synthesis at four times the planned size, and the
  reduction.
* ``run1.rst``: the power grid's V8 cut-spacing markers.
* ``run3.rst``: the first full pass and its sign-off.
* ``run7.rst``: the fixes from run3, and the second sign-off.
