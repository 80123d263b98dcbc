# ============================================================================
# views.tcl : hand-off timing view of one corner, and the abstract
# ============================================================================
#
# Reads:  QPE_BUILD/final/qpe.odb, the SPEF (VIEW_SPEF, default
#         QPE_BUILD/final/qpe.spef), the functional SDC, VIEW_CORNER
# Writes: VIEW_DIR/qpe_CORNER.lib and qpe_views_CORNER.sdc; at SS also
#         qpe.lef (VIEW_DIR defaults to QPE_BUILD/views)
# Checks: the SPEF exists; the log names it and the program that wrote it
#
# One corner a session: with several loaded, a fast view takes the slow
# clock-to-output and hides hold at the level above. The hand-off passes
# sign-off's extraction of the corner as VIEW_SPEF, so that the views time
# the block on the parasitics it is signed off on; the default, the
# layout tool's own extraction, serves the flow's views alone.

set root_dir   [file dirname [file dirname [file normalize [info script]]]]
set tech_dir   [expr {[info exists ::env(QPE_TECH)]  ? $::env(QPE_TECH)  : "$root_dir/build/tech"}]
set design_dir [expr {[info exists ::env(QPE_BUILD)] ? $::env(QPE_BUILD) : "$root_dir/build/qpe"}]
set func_sdc   [expr {[info exists ::env(QPE_SDC)]   ? $::env(QPE_SDC)   : "$root_dir/constraints/qpe_func.sdc"}]
set views_dir  [expr {[info exists ::env(VIEW_DIR)]  ? $::env(VIEW_DIR)  : "$design_dir/views"}]
set spef       [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$design_dir/final/qpe.spef"}]
set threads    [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]
set corner     $::env(VIEW_CORNER)
if {![file isfile $spef]} {
  puts "views: FAIL, no SPEF $spef for $corner"
  exit 1
}
source $tech_dir/tech.tcl
file mkdir $views_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# One corner, the finished block, its extracted parasitics
# ----------------------------------------------------------------------------
foreach lib [concat $tech(libs_$corner) $tech(macro_libs)] {
  read_liberty $lib
}
read_db $design_dir/final/qpe.odb

# The driving cell would enter every arc of the model: it is left out
set source [open $func_sdc r]
set view_sdc_path $views_dir/qpe_views_$corner.sdc
set view_sdc [open $view_sdc_path w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc

set ::clock_tree_built 1
read_sdc $view_sdc_path
set_propagated_clock [all_clocks]
read_spef $spef

# Extractor, from the SPEF's header
set channel [open $spef r]
set program unknown
while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
  regexp {^\*PROGRAM\s+"(.*)"} $line -> program
}
close $channel
puts "views: $corner timed on [file normalize $spef] (program $program)"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name qpe_$corner -cell_name qpe $views_dir/qpe_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/qpe.lef
}
