# ============================================================================
# cross_clock_paths.tcl : paths between core_clk and cfg_clk at one corner
# ============================================================================
#
# Reads:  QPE_BUILD/final/qpe.odb and qpe.spef; CORNER (SS or FF); the func
#         SDC, whose inter-clock uncertainty carries the 30 ps pin offset
#         between the two clocks (review DR-7)
# Writes: QPE_BUILD/final/cross_clock_CORNER.txt (or REPORT): the three
#         worst setup and hold paths in each direction, and a summary line
#         per direction
# Checks: paths exist in both directions and none has negative slack

source [file join [file dirname [file dirname [file normalize [info script]]]] flow read_stage.tcl]
set corner $::env(CORNER)
read_stage final [list $corner]
read_spef $design_dir/final/qpe.spef

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$design_dir/final/cross_clock_$corner.txt"}]
set out [open $report w]
set failed 0
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                 -path_delay $delay -group_path_count 3 -sort_by_slack]
    if {![llength $paths]} {
      puts $out "$from to $to $kind: no path"
      set failed 1
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    puts $out [format "%s to %s %s at %s: %d paths reported, worst slack %.1f ps" \
                 $from $to $kind $corner [llength $paths] $worst]
    if {$worst < 0} {
      set failed 1
    }
  }
}
puts $out ""
close $out
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  foreach delay {max min} {
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 3 -digits 1 -format end >> $report
  }
}
puts "cross_clock_paths: [expr {$failed ? {FAIL} : {pass}}] at $corner"
exit $failed
