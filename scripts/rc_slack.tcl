# ============================================================================
# rc_slack.tcl : global-route slack against extracted slack
# ============================================================================
#
# Reads:  QPE_BUILD/route/qpe.odb and qpe.spef (extracted), the layer RC
#         of flow/layer_rc.tcl or of RC_FILE
# Writes: QPE_BUILD/route/rc_slack.tsv
# Checks: on the 200 worst setup endpoints at SS, slack on global-route
#         estimates within 30 ps of slack on extracted parasitics

source [file join [file dirname [file dirname [file normalize [info script]]]] flow read_stage.tcl]
read_stage route
if {[info exists ::env(RC_FILE)]} {
  source $::env(RC_FILE)
}
set path_count 200
set tolerance  30.0

# Estimate from route guides
estimate_parasitics -global_routing
set worst [find_timing_paths -path_delay max -corner SS \
             -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set estimated {}
foreach path $worst {
  lappend estimated [list [get_property $path endpoint] [get_property $path slack]]
}
set estimated [lrange [lsort -real -index 1 $estimated] 0 [expr {$path_count - 1}]]

# Extracted parasitics, same endpoints
read_spef $design_dir/route/qpe.spef
set table [open $design_dir/route/rc_slack.tsv w]
puts $table "endpoint\tglobal_route_ps\textracted_ps\tdifference_ps"
set outside 0
set largest 0.0
foreach entry $estimated {
  lassign $entry endpoint estimated_slack
  set path [find_timing_paths -to $endpoint -path_delay max -corner SS]
  set extracted_slack [get_property $path slack]
  set difference [expr {$estimated_slack - $extracted_slack}]
  if {abs($difference) > abs($largest)} {
    set largest $difference
  }
  if {abs($difference) > $tolerance} {
    incr outside
  }
  puts $table [format "%s\t%.1f\t%.1f\t%+.1f" [get_full_name $endpoint] \
                 $estimated_slack $extracted_slack $difference]
}
close $table

set verdict [expr {$outside ? "FAIL" : "pass"}]
puts [format "rc_slack: %s, %d of %d endpoints outside %.0f ps, largest difference %+.1f ps" \
        $verdict $outside [llength $estimated] $tolerance $largest]
if {$outside} {
  exit 1
}
