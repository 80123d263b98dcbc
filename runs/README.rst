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
layer adjustment (25% up to run3, 10% from run7). A record of each run
that decided something follows the table.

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
   * - run9
     - 4a4f9b2, grid stacks, the layout tool's extraction
     - GDS, slack and electrical
     - +37.7 (extracted)
     - 0
     - +3.4 before the ECO
     - 67
     - 0
     - 92,126
     - 109,475
   * - run10
     - 4a4f9b2, slew repair with the test ports free
     - GDS, sign-off stopped
     - +34.7 (extracted)
     - 0
     - +8.2
     - 67
     - 0
     - 92,126
     - 109,475
   * - run11
     - 4a4f9b2, west pins, port buffers, layer RC
     - GDS, whole sign-off
     - +69.4 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 7
     - 0
     - 92,126
     - 108,942
   * - run12
     - 51a1712 (send flush), one macro stack in four
     - GDS
     - +17.9 (router's own extraction)
     - 0
     - +6.5 (global route)
     - 1
     - 0
     - 94,563
     - not kept
   * - exp12f
     - 4a4f9b2, clock gates of 5 to 16 registers, one macro stack in four
     - GDS
     - +3.9 (router's own extraction)
     - 0
     - +7.3
     - 2
     - 0
     - 88,738
     - not kept
   * - exp12g
     - 51a1712, one macro stack in eight
     - detailed route
     - not kept
     - 0
     - not kept
     - 0
     - 0
     - 94,563
     - not kept
   * - run13
     - 8f1c57e, OpenRCX extraction, one macro stack in eight
     - GDS, sign-off by parts
     - +34.5 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 1
     - 0
     - 96,714
     - 113,821
   * - run14
     - 8f1c57e, a stack on every macro pin row
     - GDS, sign-off by parts
     - +47.6 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0
     - 96,714
     - 113,761
   * - run15
     - 8f1c57e, run14 to routing, then extraction in the layout tool
     - GDS, sign-off by parts
     - +51.7 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - 0
     - 96,714
     - 113,761
   * - run16
     - 8f1c57e, stage margins 50/30/30, global-route repair aim 35 ps
     - GDS, whole sign-off from a fresh clone
     - +28.3 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 96,714
     - 113,761
   * - run17
     - 8f1c57e, run16 with the ECO's hold repair keeping 30 ps of setup
     - GDS, whole sign-off from a fresh clone
     - +59.8 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 96,714
     - 113,761
   * - run18
     - 8f1c57e, AXI4 read pins below the WQE pair, placement margin 70 ps,
       layer RC fitted to trial t33
     - GDS, whole sign-off from a fresh clone (fails on IR drop)
     - +63.4 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0
     - 96,714
     - 114,357
   * - run19
     - 8f1c57e, pass-through repeaters out of the boxes, cfg_clk delay
       chain, M6 closed over u_wqe_hi, WQE channel 21.9 um
     - GDS, whole sign-off from a fresh clone (passes)
     - +71.8 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 96,704
     - 114,357
   * - run20
     - 3b622b5, repairs F-1 to F-11 with clock gates through
       qpe_clock_gate; the WQE channel's mouth held thin; hold repair
       kept to the earlier stage's margin
     - GDS, whole sign-off in the working tree (fails gatesim, rtl, clocks
       and record)
     - +97.8 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - 95,978
     - 112,587
   * - run21
     - ced91a1, run20's RTL with 14 arrays packed; clock gates bounded at
       16 registers; global route without timing weights
     - GDS, whole sign-off from a fresh clone (SIGNOFF PASS)
     - +49.4 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 95,978
     - 112,450
   * - run22
     - f39e3a5, the order between the lanes at one descriptor every 2
       cycles; repair after the tree and at global route keeps the earlier
       slack less its margin; placement annealed before global route
     - GDS, whole sign-off from a fresh clone (SIGNOFF PASS)
     - +84.2 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 95,596
     - 111,830
   * - run23
     - 03a143a, TCP_ACKs, doorbells and visits complete a chain head at the
       lane op (F-13); route stage pads cells at overfull edges and lets
       edges 1 track over with free tracks pass
     - GDS, whole sign-off from a fresh clone (SIGNOFF PASS)
     - +86.8 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 1 (free tracks)
     - 0
     - 98,393
     - 115,588
   * - run24
     - 5233029, a drain takes the completions after a TCP_ACK's first and
       a Read Response applies in its op's cycle (F-14); the WQE channel's
       mouth held 3 um further east
     - GDS, whole sign-off from a fresh clone (SIGNOFF FAIL: goals,
       die_area_um2 53,644 um2)
     - +81.1 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 105,790
     - 123,875

Records:

* ``size.rst``: the first synthesis at four times the planned size, and the
  reduction.
* ``run1.rst``: the power grid's V8 cut-spacing markers.
* ``run3.rst``: the first full pass and its sign-off.
* ``run7.rst``: the fixes from run3, and the second sign-off.
* ``run11.rst``: the fixes from run7 in runs 9 to 11, and the whole
  sign-off of run11.
* ``run15.rst``: the send-queue flush RTL, the grid and extraction changes
  of runs 12 to 15, and the sign-off of runs 13 to 15 by parts.
* ``run16.rst``: the stage margins from measured losses, the trials of
  layer RC and repair aims, and the whole sign-off of release 1.0.
* ``run17.rst``: the ECO's hold repair held to the global-route margin,
  and the whole sign-off of release 1.1.
* ``rc16.rst``: requirement 3 on run16's layout, the bound of a layer RC
  of one value a layer, the capacitance over macros, and the trials of a
  refit (t17a to t17c).
* ``run18.rst``: the diagnosis of requirement 3 on run17, the floorplan
  that keeps the AXI4 read data off the WQE pair (trials t19a to t36), two
  rounds of the layer RC fit, the review findings R-6 to R-8, and the
  whole sign-off of run18 from a fresh clone.
* ``run19.rst``: the pass-through repeaters that caused run18's IR drop,
  cfg_clk's tree delayed to core_clk's, the read data off the WQE pair
  (trials t40 to t52), requirement 3 on the new layout, the whole
  sign-off of run19 from a fresh clone, its rebuild on a replaced machine,
  and the cause of the views' output offsets.
* ``run20.rst``: the layout of the RTL that repairs the faults found at the
  ports (trials t53 to t56), its whole sign-off, requirement 3 on it, and
  the causes of the four failed checks.
* ``run21.rst``: the mends of run20's four failed checks (trials t57 and
  t58), the whole sign-off of run21 from a fresh clone, and requirement 3
  on it.
* ``run22.rst``: the order between the lanes at full rate, the repair
  margins after the tree and the anneal before global route (trials t59 to
  t60), the whole sign-off of run22 from a fresh clone, and requirement 3
  and the views on it.
* ``run23.rst``: the send lane's completions at the lane op (F-13), its
  bench figures and hand mutants, the overfull edge in a via-stack column
  (trials t61 to t64), the whole sign-off of run23 from a fresh clone, and
  requirement 3 and the views on it.
* ``run24.rst``: the send lane's drain of completions and the Read
  Responses in one cycle (F-14), its bench figures against RTL 03a143a,
  the overfull M2 edge under u_wqe_hi's corner (trials t65 to t69), the
  whole sign-off of run24 from a fresh clone, and requirement 3 and the
  views on it.
