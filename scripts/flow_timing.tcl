# ============================================================================
# flow_timing.tcl : flow's worst slack at one corner beside sign-off's
# ============================================================================
#
# Reads:  QPE_BUILD/STAGE/qpe.odb and qpe.spef (STAGE default final),
#         CORNER (SS or FF), and SIGNOFF_REPORT, sign-off's report.json
# Writes: QPE_BUILD/STAGE/flow_timing_CORNER.tsv
# Checks: nothing is judged; it fails when the database, the SPEF, the
#         report or one of its slack figures is missing
#
# One corner a session, as sign-off times: with both loaded, the fast
# corner takes the slow corner's latency up to a divided clock.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow read_stage.tcl]
# The layout tool does not search tcllib's folder by itself
foreach folder [glob -nocomplain /usr/share/tcltk/tcllib* /usr/lib/tcllib* /usr/share/tcllib*] {
  lappend auto_path $folder
}
package require json

set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set corner $::env(CORNER)
set report_file $::env(SIGNOFF_REPORT)
if {![file exists $report_file]} {
  puts "flow_timing: FAIL, no sign-off report $report_file"
  exit 1
}
read_stage $stage [list $corner]
set spef $design_dir/$stage/qpe.spef
if {![file exists $spef]} {
  puts "flow_timing: FAIL, no SPEF $spef"
  exit 1
}
read_spef $spef

# Sign-off's figures of the func mode at this corner
set channel [open $report_file r]
set report [json::json2dict [read $channel]]
close $channel
set figures [dict get $report checks slack figures]
set signoff_ps {}
foreach check {setup hold} {
  set name ${check}_slack_func_${corner}_ns
  if {![dict exists $figures $name value]} {
    puts "flow_timing: FAIL, sign-off's report has no $name"
    exit 1
  }
  dict set signoff_ps $check [expr {1000.0 * [dict get $figures $name value]}]
}

# Worst slack of every clock, the flow's timer
set table [open $design_dir/$stage/flow_timing_$corner.tsv w]
puts $table "corner\tcheck\tflow_ps\tsignoff_ps\tdifference_ps\tflow_endpoint"
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "flow_timing: FAIL, no $check path at $corner"
    exit 1
  }
  set flow_ps [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set signoff [dict get $signoff_ps $check]
  set line [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%s" $corner $check $flow_ps $signoff \
              [expr {$flow_ps - $signoff}] $endpoint]
  puts $table $line
  puts "flow_timing: $line"
}
close $table
