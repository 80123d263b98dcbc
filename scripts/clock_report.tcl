# ============================================================================
# clock_report.tcl : clock insertion delay, skew and utilization of a stage
# ============================================================================
#
# Reads:  QPE_BUILD/STAGE/qpe.odb, and qpe.spef where the stage has one;
#         CORNER (SS or FF)
# Writes: QPE_BUILD/STAGE/clocks_CORNER.tsv, QPE_BUILD/STAGE/utilization.tsv

source [file join [file dirname [file dirname [file normalize [info script]]]] flow read_stage.tcl]
set stage  $::env(STAGE)
set corner $::env(CORNER)
read_stage $stage [list $corner]
set stage_dir $design_dir/$stage

set spef $stage_dir/qpe.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
set table [open $stage_dir/clocks_$corner.tsv w]
puts $table "clock\tsinks\tinsertion_min_ps\tinsertion_mean_ps\tinsertion_max_ps\tskew_ps\tearliest\tlatest"
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    puts "clock_report: no register of [get_name $clock] is timed"
    exit 1
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] low earliest
  lassign [lindex $arrivals end] high latest
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
  set line [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" [get_name $clock] [llength $arrivals] \
              $low $mean $high [expr {$high - $low}] $earliest $latest]
  puts $table $line
  puts "$corner $line"
}
close $table

# ----------------------------------------------------------------------------
# Utilization without fill
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set table [open $stage_dir/utilization.tsv w]
puts $table "cells\tcell_area_um2\tmacro_area_um2\tcore_area_um2\tutilization_pct"
puts $table [format "%d\t%.1f\t%.1f\t%.1f\t%.2f" $cell_count $cell_area $macro_area $core_area \
               [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $table
puts [format "utilization %.2f %%, %d cells" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_count]
