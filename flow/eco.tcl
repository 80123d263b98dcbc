# ============================================================================
# eco.tcl : timing ECO on the routed block
# ============================================================================
#
# Reads:  QPE_BUILD/route/qpe.odb and qpe.spef (extracted)
# Writes: QPE_BUILD/eco/qpe.odb, qpe.def, qpe.v, qpe.sdc, eco.txt
# Checks: the reroute adds no router marker; no slew or capacitance
#         violation remains on the extracted parasitics

source [file join [file dirname [info script]] read_stage.tcl]
read_stage route
set block [ord::get_db_block]
set eco_dir $design_dir/eco
file mkdir $eco_dir

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
read_spef $design_dir/route/qpe.spef
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
lassign [limit_violations] slew_count cap_count
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations before the ECO" \
        $setup_slack $hold_slack $slew_count $cap_count]

# Clean block saved unchanged
if {$setup_slack >= $eco(setup_margin) && $hold_slack >= $eco(hold_margin) &&
    $slew_count == 0 && $cap_count == 0} {
  set report [open $eco_dir/eco.txt w]
  puts $report "no change: setup $setup_slack ps, hold $hold_slack ps, no slew or capacitance violation"
  close $report
  save_stage eco
  exit 0
}

# ----------------------------------------------------------------------------
# Repair inside an incremental global route
# ----------------------------------------------------------------------------
# Cells are recorded first, so that nets of new, resized or moved cells
# can lose their wires afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
guard_slvt_share
repair_timing -setup -setup_margin $eco(setup_margin)
repair_hold $eco(hold_margin) [hold_setup_keep $eco(hold_setup_margin) groute $route(setup_margin)]

# Slew and load last: timing repair's new buffers can break the limits
# (run7: 18 pins over the 320 ps slew limit at SS on rebuffered nets)
repair_limits $eco(slew_margin) $eco(cap_margin)
lassign [limit_violations] slew_after cap_after
puts "eco: $slew_after slew and $cap_after capacitance violations after repair"

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Wires off every net whose pins changed or moved
# ----------------------------------------------------------------------------
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed_cells cells new, resized or moved; [dict size $touched] nets rerouted"

# ----------------------------------------------------------------------------
# Reroute, fill and supplies
# ----------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
detailed_route \
  -output_drc $eco_dir/drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
set report [open $eco_dir/drc.rpt r]
set marker_count [regexp -all -line {^\s*violation type} [read $report]]
close $report
set report [open $design_dir/route/drc.rpt r]
set route_marker_count [regexp -all -line {^\s*violation type} [read $report]]
close $report

# Fillers of every threshold voltage
set fill_cells {}
foreach cell $tech(fill_cells) {
  foreach flavour {R L SL} {
    lappend fill_cells [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set report [open $eco_dir/eco.txt w]
puts $report "changed cells $changed_cells, rerouted nets [dict size $touched], router markers $marker_count, before $route_marker_count"
puts $report "slew violations $slew_count before, $slew_after after; capacitance violations $cap_count before, $cap_after after"
close $report
save_stage eco
if {$marker_count > $route_marker_count} {
  puts "eco: $marker_count router markers, [expr {$marker_count - $route_marker_count}] more than before"
  exit 1
}
if {$slew_after > 0 || $cap_after > 0} {
  puts "eco: slew or capacitance violations remain"
  exit 1
}
