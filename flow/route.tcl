# ============================================================================
# route.tcl : global route, repair at global route, detailed route
# ============================================================================
#
# Reads:  QPE_BUILD/cts/qpe.odb
# Writes: QPE_BUILD/groute/timing.tsv, congestion.rpt;
#         QPE_BUILD/route/qpe.odb, qpe.def, qpe.v, qpe.sdc, drc.rpt
# Checks: no global-route overflow before detailed routing, but for edges
#         1 track over with free tracks, after which detailed routing must
#         end with no marker; ROUTE_ALLOW_OVERFLOW lets a diagnostic run on

source [file join [file dirname [info script]] read_stage.tcl]
read_stage cts
file mkdir $design_dir/groute $design_dir/route

# ----------------------------------------------------------------------------
# Room for routes
# ----------------------------------------------------------------------------
# The M2 to M9 via stacks of the grid leave 3 M3 tracks a gcell edge in
# their columns. Where the tree's hold buffers crowd a column's cells, global
# route ended 1 track over on two such edges (run22, x = 107.2 um, a mux of
# the error map). Annealing the legal placement for room for routes, with
# timing as an aim, cleared them.
estimate_parasitics -placement
improve_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Capacity cut on every layer. At 0.25 global routing left about 560
# tracks over the reduced capacity with free tracks on every edge, and the
# detailed router then finished with no marker; 0.10 is what it fills.
set_global_routing_layer_adjustment $tech(signal_layers) 0.10
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

# Overflow stops the stage. The router counts it against the reduced
# capacity, and lists each overfull gcell edge in the congestion report.
proc check_overflow {report} {
  set edges 0
  set tracks 0
  if {[file exists $report]} {
    set channel [open $report r]
    foreach {match amount} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
      incr edges
      incr tracks $amount
    }
    close $channel
  }
  puts "route: global route overflow $tracks tracks in $edges places"
  return $tracks
}
# One exception: an edge 1 track over the adjusted capacity whose usage
# stays below its track count (capacity in the report) has free tracks.
# run23's global route ended so on one M5 edge at x = 53.0 um, in a column of
# the grid's via stacks (capacity 8, usage 6), before and after repair;
# moving every cell out of that column changed nothing, and detailed routing
# ended with no marker. Such edges let detailed routing start, and it must
# then end with no marker.
set ::route_free_track_edges 0
proc stop_on_overflow {report} {
  if {[check_overflow $report] == 0 || [info exists ::env(ROUTE_ALLOW_OVERFLOW)]} {
    return
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set full 0
  set free 0
  foreach {match capacity usage amount} [regexp -all -inline {capacity:(\d+) usage:(\d+) congestion:(\d+)} $text] {
    if {$amount <= 1 && $usage < $capacity} {
      incr free
    } else {
      incr full
    }
  }
  if {$full > 0 || $free == 0} {
    puts "route: global route overflows, detailed routing not started"
    exit 1
  }
  puts "route: $free edges 1 track over with free tracks; detailed routing must end with no marker"
  set ::route_free_track_edges $free
}

# Cells of an overfull gcell edge get free sites beside them. The via
# stacks' columns keep 3 M3 tracks a gcell edge, and a dense cluster of wide
# muxes placed on one of them left 1 track over on two edges after
# improve_placement (run23 trial, x = 107.2 um, cpl_order's queue). The cells
# within 1 um of each overfull edge of the congestion report get 2 sites a
# side, the placement is legalised again and routed again, for at most two
# rounds. The padding stays for the legalisations of this stage.
proc crowded_cells {report margin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
  set names {}
  foreach {match x1 y1 x2 y2} $boxes {
    set low_x [expr {($x1 - $margin) * $dbu}]
    set low_y [expr {($y1 - $margin) * $dbu}]
    set high_x [expr {($x2 + $margin) * $dbu}]
    set high_y [expr {($y2 + $margin) * $dbu}]
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$center_x >= $low_x && $center_x <= $high_x && $center_y >= $low_y && $center_y <= $high_y} {
        lappend names [$inst getName]
      }
    }
  }
  if {[llength $boxes] > 0 && [llength $names] == 0} {
    puts "route: crowded places listed in $report, but no cell parsed inside them"
    exit 1
  }
  return [lsort -unique $names]
}

set congestion_report $design_dir/groute/congestion.rpt
file delete $congestion_report
# The router weighs nets by slack unless told otherwise, and keeps the
# critical ones straight. Where such nets share one column of gcells it can
# end with an edge over its capacity: a trial of run21's tree left one M5
# edge with 7 nets for 6 tracks after all its rounds, and routing again in
# the same session left it too. Routed from the start without timing
# weights, the same database has no overflow. The later incremental routes
# keep that setting; repair at global route answers for timing.
global_route -critical_nets_percentage 0 -verbose -congestion_report_file $congestion_report
for {set round 1} {$round <= 2 && [check_overflow $congestion_report] > 0} {incr round} {
  set names [crowded_cells $congestion_report 1.0]
  puts "route: round $round: [llength $names] cells at overfull edges get 2 free sites a side"
  set_placement_padding -instances [get_cells $names] -left 2 -right 2
  detailed_placement
  check_placement
  file copy -force $congestion_report $design_dir/groute/congestion_$round.rpt
  file delete $congestion_report
  global_route -critical_nets_percentage 0 -verbose -congestion_report_file $congestion_report
}
stop_on_overflow $congestion_report

# ----------------------------------------------------------------------------
# Setup and hold repair at global route
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_limits $route(slew_margin) 0
guard_slvt_share
set setup_keep [hold_setup_keep $route(setup_margin) cts $cts(setup_margin)]
repair_timing -setup -setup_margin [expr {max($route(setup_aim), $setup_keep)}]
repair_hold $route(hold_margin) $setup_keep
# Again after timing repair, whose rebuffered nets broke the slew limit
# once extracted (run7)
repair_limits $route(slew_margin) 0

detailed_placement
file delete $congestion_report
global_route -end_incremental -verbose -congestion_report_file $congestion_report
stop_on_overflow $congestion_report
estimate_parasitics -global_routing
write_stage_timing $design_dir/groute
report_worst_slack -max
report_worst_slack -min

# The kit has no antenna diode, so a violation left here stops the stage
set antenna_count [check_antennas]
if {$antenna_count > 0} {
  puts "route: $antenna_count antenna violations and no diode cell in the kit"
  exit 1
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $design_dir/route/drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1

# Router markers left
set report [open $design_dir/route/drc.rpt r]
set marker_count [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $marker_count router markers, [check_antennas] antenna violations after detailed route"
if {$::route_free_track_edges > 0 && $marker_count > 0} {
  puts "route: router markers after a global route with overfull edges"
  exit 1
}

save_stage route
