.. ===========================================================================
.. rc16.rst : record of requirement 3 on run16's layout
.. ===========================================================================

==============================================================
Record: requirement 3 on run16, the limit of one value a layer
==============================================================

1. What was run
===============

Requirement 3 asks for two things of the layer RC: each layer's wire
capacitance within 5% of OpenRCX extraction, and global-route slack within
30 ps of extracted slack on the 200 worst setup paths. This record is the
third attempt at both. The first two were six layer-RC and estimate
variants on run11 and a refit to run15 (record *run16, the stage margins
and the release sign-off*, Section 1, trial t1).

Every figure below comes from run16's final database (the release layout
of commit 6fae3ef, ``build/qpe/final``) and sign-off's OpenRCX extraction
of it (``build/signoff/rec16/parasitics/SS.spef``), in the working tree of
the commit that adds this record. The commands are:

* ``make check-layer-rc``: the released layer RC, fitted to run10;
* ``make layer-rc-bound RC_SCALE=1.0``: the layer RC fitted anew to run16's
  extraction, every layer exact;
* ``make layer-rc-bound``: the same fit with every capacitance times
  0.951, so that every layer reads 4.9% below extraction, the lowest
  uniform values that the 5% rule allows;
* ``make layer-rc-macros``: capacitance per um fitted apart for wire over
  the ten macros and for wire elsewhere;
* ``scripts/rc_slack.tcl`` with ``RC_FILE`` set to a file of the layout
  tool's estimate settings named in the table of Section 2 (its commands
  are listed in *Tools of the qpe flow*, Section 3.4).

Each sets ``SIGNOFF_SPEF=build/signoff/rec16/parasitics/SS.spef``. Each
rc_slack run takes about 90 s on four threads.

2. Global-route slack against extraction
========================================

The table below gives, for each layer RC, the capacitance error per layer
and the difference between global-route and extracted slack on the 200
worst setup paths at SS (global route minus extraction).

=================================================  ===============  ===========  =================
layer RC                                           capacitance      outside      difference (ps)
                                                   error            30 ps        lowest, highest
=================================================  ===============  ===========  =================
released, fitted to run10                          M7 +5.40%,       19 of 200    -48.7, +25.7
                                                   others 1.0%
fitted to run16                                    0.00%            53 of 200    -55.3, +20.9
fitted to run16, times 0.951                       -4.90%           3 of 200     -40.4, +28.8
released, then estimates by the kit's              not a layer      126 of 200   -71.7
extraction rules                                   value
the same, with the older extraction engine         not a layer      106 of 200   -72.4
79f63564 or 164eeb49                               value
rules, then layer values marked as fitted, with    not a layer      126 of 200   -71.7
or without crowding factors 0.7 and 1.0            value
=================================================  ===============  ===========  =================

Findings:

* Lower capacitance raises global-route slack on every path. The
  differences spread over 74.4 ps with the released values, 76.2 ps with
  the exact refit and 69.2 ps at the bound: each time more than the 60 ps
  from -30 to +30 ps. A change of scale shifts the differences and narrows
  their spread little. At the bound, 3 paths stay below -30 ps and the
  highest reads +28.8 ps. None of the layer RC values tried meets the
  slack rule, and the spread shows why a change of scale alone cannot.
* Global route is not always the more pessimistic. With the released
  values, the 19 paths outside are all pessimistic (u_wqe_hi's address 8,
  u_wrid's address 3, the WQE pool's walk and retire 4, clockgate$_280 to
  $_283 enables 4), while u_cfg_axil's bit-8 registers read up to 25.7 ps
  optimistic.
* The layout tool's estimate by extraction rules foretells its own
  extractor, which reads 8.6% more wire capacitance than OpenRCX on run16.
  Under rules, layer values marked as fitted and crowding factors left
  every path's slack unchanged.

Excerpts: ``rc16/layer_rc_bound.tsv``, ``rc16/rc_slack_bound_worst.tsv``
and ``rc16/rc_slack_refit_worst.tsv``.

3. What differs on the worst paths
==================================

The paths outside 30 ps are long: about 620 um of wire on the WQE pool's
paths and about 410 um on u_wrid's. On each, the estimate's wire
capacitance, summed over the path's nets, exceeds OpenRCX's by 12 to
21 fF, 12% to 19%. Over the 200 paths this excess goes with the slack
difference (correlation -0.81). On the 1,811 nets of the 200 paths
together, the estimate reads 4,699 fF, OpenRCX 4,296 fF, and the released
layer values times the drawn length on each layer 4,239 fF: the excess
comes from the global routes, which are longer than the drawn wires or lie
on other layers, more than from the values per um. These sums were read
from the estimate's SPEF (``estimate_parasitics -global_routing
-spef_file``), sign-off's SPEF and the final DEF, with a script that is
not in the repository.

Single long nets differ most. Net _093119_ (110 um, 76 um of it on M6)
reads 19.5 fF in the estimate and 14.9 fF in OpenRCX; net9408 18.3 fF
against 14.4 fF. Part of it is wire over the macros: OpenRCX reads much
less capacitance there, where no wire of the block lies beneath. The
table below gives the fit of ``make layer-rc-macros`` (excerpt
``rc16/layer_rc_macros.tsv``).

=====  ===========  ==============  ==================  ==================  =====
layer  length (um)  over macros     elsewhere           over macros         ratio
                    (um)            (fF/um)             (fF/um)
=====  ===========  ==============  ==================  ==================  =====
M5     208,970      12,438          0.1640              0.1037              0.63
M6     148,963      29,968          0.1703              0.1396              0.82
M7     110,011      6,673           0.1818              0.0976              0.54
=====  ===========  ==============  ==================  ==================  =====

M2 to M4 have no wire over a macro. One value a layer is a mean over both
kinds of wire. On the paths to u_wrid's address, net _096531_ has
93.8 um of drawn wire, 58 um of it over a macro: the estimate reads
15.3 fF, OpenRCX 10.7 fF. Most of the paths outside, though, have little
or no wire over a macro: none on the retire and walk registers' paths,
none or 34 um of about 620 um on u_wqe_hi's address paths. A price for
wire over macros alone would not close the rule.

Global route also reads some paths optimistic. u_cfg_axil's bit-8
registers read up to 25.7 ps above extraction with their nets'
capacitance within 1 fF of OpenRCX's; the cause was not traced.

The layout tool's estimate has no value for wire over a macro: its
crowding factors act only under extraction rules, whose forecast follows
its extractor (Section 2).

4. A new layout with the refit
==============================

A refit must hold on the layout that it makes. Five trials ran the flow of
commit c4baeb5 in a separate working tree, from run16's synthesis and
floorplan. The table below gives their global-route overflow.

=======  ================================================  =======================
trial    change                                            overflow (tracks)
=======  ================================================  =======================
t17a     layer RC fitted to run16                          2, at the south
                                                           pass-through box's east
                                                           edge (x 37 um, y 6 um)
t17b     the pass-through inverters in their box           79, over and below
         (``rc16/trial_passthru_inverters.patch``)         u_wqe_lo (x 187 to 194
                                                           um, y 98 to 138 um)
t17c     both                                              30, in the same place
t17d     t17a, with the inverters joining the box after    4, two of them over
         global placement, as the port buffers do          u_wqe_lo's north-west
                                                           corner
t17e     t17d, with the stage stopping only on the         3 after repair: the
         overflow after repair                             incremental route does
                                                           not reroute the nets
                                                           of an overflow that it
                                                           inherits
=======  ================================================  =======================

In t17a, the nets at the overflow run from stage-2 registers (SDFHx1, which
has only QN) to the inverters that restore each pt_out bit, which stand
outside the box in a column at its east edge, and back to the port
buffers inside it. t17b puts those 576 inverters into the box; placement
then changed elsewhere too, and the horizontal capacity over and below
u_wqe_lo overflowed, where the nets of the WQE pool's logic cross. t17d
joins them after global placement and clears that spot. What is left
lies where four-pin nets from the AXI4 read pins, on the east edge beside
u_wqe_hi, cross both WQE macros westward on M6, the only horizontal layer
over them, and at a column of cells 7 um east of u_cqe_stage. None of
these changes is in the flow: each moved the layout into overflow. The
pin plan that puts the AXI4 read channels beside the WQE pair makes their
wires cross the macros; that cause has to go before a refit can hold.

5. Conclusion
=============

Requirement 3 stays open in ``signoff/pending``, with run16's figures:
M7 +5.40% and 19 of 200 paths outside 30 ps (48.7 ps at most). Three
attempts have missed it. On run16's layout no layer RC of one value a
layer meets the slack rule at the capacitance values tried, down to the
lowest that the 5% rule allows. The estimate's excess comes from the
global routes on long nets and from nets whose capacitance per um lies
far from their layer's mean. What would meet it:

* an estimate that prices wire by its surroundings, over macros or with
  few neighbours, which the layout tool does not offer; or
* global routes on the long paths that keep closer to the drawn wires,
  which needs room where they detour: around the WQE pair, whose AXI4
  read wires cross it (Section 4).
