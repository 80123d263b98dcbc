# ============================================================================
# rc_slack.tcl : global-route slack against extracted slack
# ============================================================================
#
# Reads:  QPE_BUILD/STAGE/qpe.odb (RC_STAGE, default route), the SPEF it
#         is held to (RC_SPEF, default the stage's own qpe.spef; sign-off's
#         parasitics/SS.spef for its OpenRCX extraction of the final stage),
#         the layer RC of flow/layer_rc.tcl or of RC_FILE
# Writes: QPE_BUILD/STAGE/rc_slack.tsv, or RC_TABLE
# Checks: the SPEF names every routed net of the database and no other;
#         on the 200 worst setup endpoints at SS, slack on global-route
#         estimates within 30 ps of slack on the extracted parasitics

source [file join [file dirname [file dirname [file normalize [info script]]]] flow read_stage.tcl]
set stage      [expr {[info exists ::env(RC_STAGE)] ? $::env(RC_STAGE) : "route"}]
set spef_file  [expr {[info exists ::env(RC_SPEF)]  ? $::env(RC_SPEF)  : "$design_dir/$stage/qpe.spef"}]
set table_file [expr {[info exists ::env(RC_TABLE)] ? $::env(RC_TABLE) : "$design_dir/$stage/rc_slack.tsv"}]
read_stage $stage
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

# Extractor, from the SPEF's header. A SPEF written by the program that
# runs this script is of the layout tool, which is named by its role here
# and by name in tools/README.rst only.
set channel [open $spef_file r]
set program unknown
while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
  regexp {^\*PROGRAM\s+"(.*)"} $line -> program
}
close $channel
if {[string equal -nocase $program [file tail [info nameofexecutable]]]} {
  set program "of the layout tool"
}

# The SPEF must be of this database. Nets that it leaves out would keep
# their estimates and hide a difference.
set spef_names {}
foreach {key name} [exec grep {^\*[0-9]} $spef_file] {
  dict set spef_names $key [string map {\\ {}} $name]
}
set spef_nets {}
foreach {keyword key total} [exec grep {^\*D_NET} $spef_file] {
  dict set spef_nets [expr {[dict exists $spef_names $key] ? [dict get $spef_names $key] : $key}] 1
}
set missing 0
set routed 0
foreach net [[ord::get_db_block] getNets] {
  set name [string map {\\ {}} [$net getName]]
  set in_spef [dict exists $spef_nets $name]
  dict unset spef_nets $name
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  if {!$in_spef} {
    incr missing
  }
}
set foreign [dict size $spef_nets]
puts "rc_slack: $routed routed nets, $missing of them not in [file tail $spef_file], $foreign of its nets not in the database"
if {$missing || $foreign} {
  puts "rc_slack: FAIL, [file tail $spef_file] is not an extraction of this database"
  exit 1
}

# Extracted parasitics, same endpoints
read_spef $spef_file
set table [open $table_file w]
puts $table "# database: [file normalize $design_dir/$stage/qpe.odb]"
puts $table "# extracted: [file normalize $spef_file] (program $program)"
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
puts [format "rc_slack: %s, %d of %d endpoints outside %.0f ps, largest difference %+.1f ps, against %s (program %s)" \
        $verdict $outside [llength $estimated] $tolerance $largest [file tail $spef_file] $program]
if {$outside} {
  exit 1
}
