# ============================================================================
# floorplan.tcl : outline, macros, rows, taps, pins and power grid
# ============================================================================
#
# Reads:  $env(QPE_NETLIST), constraints/qpe_func.sdc
# Writes: $env(QPE_OUT)/qpe.odb, qpe.def, floorplan.txt
# Checks: the outline meets the cell and macro area at the planned
#         utilization; every macro is found once

source flow/read_design.tcl
read_verilog $env(QPE_NETLIST)
link_design qpe
read_sdc constraints/qpe_func.sdc

set out_dir $env(QPE_OUT)
file mkdir $out_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the netlist's areas
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core of area A and die of aspect k with a margin m on each side:
# (Wc + 2m) = k (Hc + 2m) and Wc Hc = A
set core_target [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set margin      $floorplan(core_margin)
set aspect      $floorplan(aspect)
set row_height  0.270
set site_width  0.054
set shift       [expr {2.0 * $margin * ($aspect - 1.0)}]
set core_height [expr {(-$shift + sqrt($shift * $shift + 4.0 * $aspect * $core_target)) / (2.0 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width  [expr {round($core_target / $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]

initialize_floorplan -site $tech(site) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tech(tracks_file)
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f %%" \
  $cell_area $macro_area [expr {100.0 * $utilization}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A macro by its wrapper's instance name, the last level above u_macro
proc find_macro {leaf master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name
        && [regexp "(^|\[./\])${leaf}\[./\]u_macro$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros named $leaf of $master_name"
  }
  return [lindex $found 0]
}

# Pins of the kit's macros lie on their west edge in R0, on M4 tracks
# 48 nm apart. A flip about x (MX, R180) moves them by the macro's height,
# so y is chosen to put every pin back on an M4 track: rounded down on the
# north row and up on the south row, to keep the edge keep-off.
proc macro_y {y master orient} {
  set height [expr {[$master getHeight] / 1000.0}]
  set pitch 0.048
  if {$orient in {MX R180}} {
    set phase [expr {fmod(0.072 - $height, $pitch)}]
    set steps [expr {ceil(($y - $phase) / $pitch - 1e-6)}]
  } else {
    set phase 0.0
    set steps [expr {floor(($y - $phase) / $pitch + 1e-6)}]
  }
  return [expr {$steps * $pitch + $phase}]
}

proc place_macro_at {inst x y orient} {
  set master [$inst getMaster]
  set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
  set y [macro_y $y $master $orient]
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
}

set rq_ctx    [find_macro u_rq_ctx    fakeram_256x64]
set sq_ctx    [find_macro u_sq_ctx    fakeram_256x64]
set wrid      [find_macro u_wrid      fakeram_256x64]
set ort       [find_macro u_ort       fakeram7_128x64]
set wqe_lo    [find_macro u_wqe_lo    fakeram_256x128]
set wqe_hi    [find_macro u_wqe_hi    fakeram_256x128]
set msg_trk0  [find_macro u_msg_trk0  fakeram_256x64]
set msg_trk1  [find_macro u_msg_trk1  fakeram_256x64]
set cq_ctx    [find_macro u_cq_ctx    fakeram_256x64]
set cqe_stage [find_macro u_cqe_stage fakeram7_64x256]

proc width_of {inst}  { return [expr {[[$inst getMaster] getWidth] / 1000.0}] }
proc height_of {inst} { return [expr {[[$inst getMaster] getHeight] / 1000.0}] }

# Each pair faces its pins into a shared channel: the west macro is
# mirrored (pins east), the east one keeps its pins west. The north row
# shares its free width out to the three channels first, up to the width
# at which channel rows get taps, and leaves the rest between the pairs.
set keep $floorplan(edge_keep_off)
set north_pairs [list [list $rq_ctx $sq_ctx] [list $wrid $ort] [list $wqe_lo $wqe_hi]]
set macros_width 0.0
foreach pair $north_pairs {
  foreach inst $pair {
    set macros_width [expr {$macros_width + [width_of $inst]}]
  }
}
set north_start $floorplan(west_band)
set north_end   [expr {$die_width - $floorplan(east_keep_off)}]
set north_free  [expr {$north_end - $north_start - $macros_width}]
set channel     [expr {min($floorplan(channel_max), $north_free / 3.0)}]
if {$channel < $floorplan(channel_min)} {
  error [format "floorplan: the north macro row leaves %.1f um channels" $channel]
}
set north_gap [expr {($north_free - 3.0 * $channel) / 2.0}]
set x $north_start
foreach pair $north_pairs {
  set west [lindex $pair 0]
  set east [lindex $pair 1]
  place_macro_at $west $x [expr {$die_height - $keep - [height_of $west]}] MY
  set x [expr {$x + [width_of $west] + $channel}]
  if {$east eq $wqe_hi} {
    # u_wqe_hi stands at the pin-edge keep-off from the east edge, and the
    # rest of the east keep-off widens the WQE channel to 21.9 um, for the
    # read data that runs up it (Specification, Section 9.3)
    set x [expr {floor(($die_width - $keep - [width_of $east]) / 0.054 + 1e-6) * 0.054}]
  }
  place_macro_at $east $x [expr {$die_height - $keep - [height_of $east]}] R0
  set x [expr {$x + [width_of $east] + $north_gap}]
}
puts [format "floorplan: pair channels %.2f um, gaps between north pairs %.2f um" $channel $north_gap]

# South edge: CQ context and CQE staging west of the south-east corner,
# the tracker pair below the centre, where the reorder slots sit, or west
# of it where the row is short. Two channels and the gap between the pairs
# share the free width.
set south_macros  [expr {[width_of $cq_ctx] + [width_of $cqe_stage] + [width_of $msg_trk0] + [width_of $msg_trk1]}]
set south_free    [expr {$die_width - $floorplan(south_east_gap) - $floorplan(west_band) - $south_macros}]
set south_channel [expr {min($floorplan(channel_max), $south_free / 3.0)}]
if {$south_channel < $floorplan(channel_min)} {
  error [format "floorplan: the south macro row leaves %.1f um channels" $south_channel]
}
set cq_pair_width [expr {[width_of $cq_ctx] + $south_channel + [width_of $cqe_stage]}]
set cq_pair_x     [expr {$die_width - $floorplan(south_east_gap) - $cq_pair_width}]
set trk_width     [expr {[width_of $msg_trk0] + $south_channel + [width_of $msg_trk1]}]
set trk_x         [expr {($die_width - $trk_width) / 2.0}]
set trk_x         [expr {min($trk_x, $cq_pair_x - $south_channel - $trk_width)}]
if {$trk_x < $floorplan(west_band)} {
  error "floorplan: the south macro row does not fit east of the band"
}
place_macro_at $msg_trk0 $trk_x $keep R180
place_macro_at $msg_trk1 [expr {$trk_x + [width_of $msg_trk0] + $south_channel}] $keep MX
place_macro_at $cq_ctx    $cq_pair_x $keep R180
place_macro_at $cqe_stage [expr {$cq_pair_x + [width_of $cq_ctx] + $south_channel}] $keep MX

foreach inst [list $rq_ctx $sq_ctx $wrid $ort $wqe_lo $wqe_hi $msg_trk0 $msg_trk1 $cq_ctx $cqe_stage] {
  set box [$inst getBBox]
  puts [format "floorplan: %-48s %-16s %-4s %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Row pieces too short for a tap of their own are dropped with the taps
tapcell -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
  -distance $floorplan(tap_distance) \
  -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set band  $floorplan(west_band)
set edge0 $floorplan(pin_corner)
set top_y [expr {$die_height - $floorplan(pin_corner)}]

# Pass-through inside the west band, north in and south out
set_io_pin_constraint -pin_names [ports_like {pt_in_*}]  -region top:$edge0-$band
set_io_pin_constraint -pin_names [ports_like {pt_out_*}] -region bottom:$edge0-$band

# Scan south, east of the band: one slot of the edge for each chain's
# input and output, in the chains' order from west to east
set scan_slots [list [ports_like [list {scan_pt_in\[0\]} {scan_pt_out\[0\]}]] \
                     [ports_like [list {scan_pt_in\[1\]} {scan_pt_out\[1\]}]] \
                     [ports_like {scan_cfg_*}] \
                     [ports_like {scan_en scan_mode}]]
for {set chain 0} {$chain < $place(core_chains)} {incr chain} {
  lappend scan_slots [ports_like [list "scan_core_in\\\[$chain\\\]" "scan_core_out\\\[$chain\\\]"]]
}
set slot_x     [expr {$band + 4.0}]
set slot_width [expr {($die_width - $edge0 - $slot_x) / [llength $scan_slots]}]
foreach slot $scan_slots {
  set_io_pin_constraint -pin_names $slot \
    -region bottom:[format %.3f $slot_x]-[format %.3f [expr {$slot_x + $slot_width}]]
  set slot_x [expr {$slot_x + $slot_width}]
}

# West: AXI4-Lite south, clocks and resets in the middle, descriptors north.
# All lie between the pass-through boxes at the band's ends (place.tcl):
# descriptor wires that crossed the north box overflowed global routing
# at its south and east edges (run8 to run10).
set west_low        [expr {$floorplan(west_pins_low) * $die_height}]
set west_split_low  [expr {0.40 * $die_height}]
set west_split_high [expr {0.50 * $die_height}]
set west_high       [expr {$floorplan(west_pins_high) * $die_height}]
set_io_pin_constraint -pin_names [ports_like {s_axil_*}] -region left:$west_low-$west_split_low
set_io_pin_constraint -pin_names [ports_like {core_clk cfg_clk pt_clk *_rst_n}] \
  -region left:$west_split_low-$west_split_high
set_io_pin_constraint -pin_names [ports_like {desc_*}] -region left:$west_split_high-$west_high

# East, south to north: AXI4 write channels beside the CQ pair, then
# placement done, placement commands, doorbells and AXI4 read channels
# between the CQ pair and the WQE pair. The WQE pair's pins face its
# channel, so pins beside the pair reach them only across u_wqe_hi on M6:
# in run17 the AXI4 read data crossed it there. Just below the pair, the
# read data runs west under u_wqe_hi and enters the channel from its south
# end. Groups other than the AXI4 write channels stay off the CQ pair's
# side, where their wires would cross u_cqe_stage (trial t19a: 2 tracks
# of overflow at its north-west corner). Each group gets a share of its
# stretch by its pin count.
set wqe_bottom [expr {[[$wqe_lo getBBox] yMin] / 1000.0}]
set cq_top     [expr {[[$cqe_stage getBBox] yMax] / 1000.0}]
set east_stretches [list \
  [list $edge0 $cq_top [list [ports_like {m_axi_aw* m_axi_w* m_axi_b*}]]] \
  [list $cq_top [expr {$wqe_bottom - $floorplan(pin_corner)}] [list \
    [ports_like {plc_done_*}] \
    [ports_like {plc_cmd_*}] \
    [ports_like {db_*}] \
    [ports_like {m_axi_ar* m_axi_r*}]]]]
foreach stretch $east_stretches {
  lassign $stretch y y_end groups
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  foreach group $groups {
    set y_next [expr {$y + ($y_end - [lindex $stretch 0]) * [llength $group] / $count}]
    set_io_pin_constraint -pin_names $group -region right:[format %.3f $y]-[format %.3f $y_next]
    puts [format "floorplan: east pins %s and %d more at y %.1f to %.1f um" \
      [lindex $group 0] [expr {[llength $group] - 1}] $y $y_next]
    set y $y_next
  }
}

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5 M7} \
  -corner_avoidance $floorplan(pin_corner) -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# No signal wire on M6 over u_wqe_hi
# ----------------------------------------------------------------------------
# The AXI4 read pins stand below the WQE pair, and the read registers in
# its channel. From a pin to a register, a route over u_wqe_hi is no
# longer than one under it and up the channel, and the router took it:
# 166 of the port buffers' wires crossed u_wqe_hi, 2,334 um on M6 and
# 434 um on M7 (make read-crossing on commit cc2fdb3). M6 is the only
# horizontal layer over the macro, so with M6 closed there the wires turn
# west under it and run up the channel. Closing M5 to M7 as well, or M6
# on an 18 um channel, overflowed global routing at u_wqe_hi's south-west
# corner (trials t46, t48).
set hi_box [$wqe_hi getBBox]
foreach layer {M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$hi_box xMin] [$hi_box yMin] [$hi_box xMax] [$hi_box yMax]
}
puts "floorplan: M6 closed to signal wires over u_wqe_hi"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set report [open $out_dir/floorplan.txt w]
puts $report [format "die_width_um     %.3f" $die_width]
puts $report [format "die_height_um    %.3f" $die_height]
puts $report [format "core_width_um    %.3f" $core_width]
puts $report [format "core_height_um   %.3f" $core_height]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "utilization_pct  %.2f" [expr {100.0 * $utilization}]]
close $report

write_db  $out_dir/qpe.odb
write_def $out_dir/qpe.def
