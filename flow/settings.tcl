# ============================================================================
# settings.tcl : layout settings of qpe by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set floorplan(utilization)     0.52    ;# cells and macros over the core
set floorplan(aspect)          1.2     ;# die width over height
set floorplan(core_margin)     2.16    ;# um, die edge to core, 8 rows
set floorplan(west_band)       40.0    ;# um kept free of macros for the pass-through
set floorplan(edge_keep_off)   12.0    ;# um from any pin edge to a macro
set floorplan(channel_min)     10.0    ;# um between the two macros of a pair
set floorplan(channel_max)     18.0    ;# um, wide enough for rows with taps
set floorplan(east_keep_off)   16.0    ;# um from the east edge to the north row; u_wqe_hi stands at edge_keep_off
set floorplan(south_east_gap)  24.0    ;# um from the east edge to the CQ pair
set floorplan(macro_halo)      2.0     ;# um around a macro kept free of rows
set floorplan(tap_distance)    25.0    ;# um between taps of one row
set floorplan(pin_corner)      2.0     ;# um of each corner kept free of pins
set floorplan(west_pins_low)   0.16    ;# share of the die height: west pins above the south pass-through box
set floorplan(west_pins_high)  0.80    ;# share of the die height: west pins below the north pass-through box

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pdn(m9_width)              1.2     ;# um
set pdn(m9_pitch)              10.8    ;# um between straps of one net
set pdn(m9_offset)             2.7     ;# um
set pdn(m8_width)              0.12    ;# um, between two rails, clear of their via stacks
set pdn(m8_pitch)              11.34   ;# um, 42 rows: VDD straps 21 rows from VSS
set pdn(m8_offset)             1.215   ;# um, strap centre halfway up row 4
set pdn(cut_pitch)             0.114   ;# um, via arrays above M6
set pdn(macro_stack_every)      2       ;# macro pin rows a stack from M9 serves; 8 broke the 3% IR limit (run13), 1 left M6 over u_wqe_lo overfull (t19c)
set pdn(wqe_stack_every)        4       ;# the same over the WQE pair, whose M6 the channel's routes cross (t20, t31)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place(density)             0.58    ;# global placement target; 0.62 overflowed global routing
set place(setup_margin)        70      ;# ps the placed block must keep; the tree took up to 69.1 ps (t36)
# Repair aims at the margin, and runs again after legalization (place.tcl).
# With the AXI4 read pins below the WQE pair, repair to 30 ps left the
# placed block 40.0 to 46.8 ps (t23, t25, t26). The tree's hold repair
# spends setup down to its own 30 ps margin, so the loss to the tree grows
# with what placement leaves: 47.7 to 69.1 ps in t27 to t36
set place(setup_aim)           70      ;# ps aimed at by setup repair after placement
set place(slvt_share_max)      0.28    ;# SLVT instances over all
set place(slvt_share_stop)     0.22    ;# SLVT barred from repair at this share
set place(core_chains)         16
set place(cfg_chains)          1
set place(pt_chains)           2
set place(band_density)        30      ;# % of the west band that other logic may fill between the pass-through boxes
set place(wqe_mouth_depth)     6       ;# um above and below the WQE pair's lower edge held thin across the channel
set place(wqe_mouth_density)   30      ;# % of the channel's mouth that logic may fill in global placement
set place(wqe_mouth_east)      3       ;# um past u_wqe_hi's west edge that the mouth's held box reaches
set place(port_box)            10      ;# um, side of the box that holds db_ready's cone by its pin
set place(port_cone_max)       12      ;# cells that db_ready's cone may have

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts(cfg_delay_cell)        BUFx4_ASAP7_75t_L ;# chain ahead of cfg_clk's tree (cts.tcl)
set cts(cfg_delay_cells_max)   24      ;# cells the chain may take
set cts(gate_fanout_max)       16      ;# registers on one clock gate's net; more take leaf buffers (cts.tcl)
