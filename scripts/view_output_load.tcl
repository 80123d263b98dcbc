# ============================================================================
# view_output_load.tcl : output arcs of a view against the driver's load
# ============================================================================
#
# Reads:  QPE_TECH/tech.tcl, QPE_BUILD/final/qpe.odb, VIEW_SPEF and VIEW_SDC
#         of VIEW_CORNER, and CHECK_TABLE, the table that check_views.tcl
#         wrote for the view of that corner
# Writes: LOAD_TABLE, one line an output port and clock
# Checks: every input present and every output row of the check's table
#         parsed; the differences are reported, not judged
#
# Runs in the layout tool, one corner a session. The check of the views
# compares the view at the SDC's port load with the block, whose output
# driver also drives the port net's wire. This script times the block again
# with the port load lowered by that wire's capacitance, so that the driver
# sees the SDC's load in all, and gives the view's difference both ways.
# A port whose wire alone exceeds the port load is listed and not timed.

set tech_dir    $::env(QPE_TECH)
set design_dir  $::env(QPE_BUILD)
set corner      $::env(VIEW_CORNER)
set sdc_path    $::env(VIEW_SDC)
set spef_path   $::env(VIEW_SPEF)
set check_path  $::env(CHECK_TABLE)
set table_path  $::env(LOAD_TABLE)
set port_load   5.0
foreach path [list $spef_path $check_path $sdc_path] {
  if {![file isfile $path]} {
    puts "view_output_load: FAIL, missing input $path"
    exit 1
  }
}
source $tech_dir/tech.tcl
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]

# ----------------------------------------------------------------------------
# The view's output arcs, from the check's table
# ----------------------------------------------------------------------------
set view {}
set channel [open $check_path r]
gets $channel header
if {$header ne "check\tport\tclock\tview\tblock\tdifference\tresult"} {
  puts "view_output_load: FAIL, unexpected header in $check_path"
  exit 1
}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] check port clock view_ps block_ps
  if {$check in {output_late output_early}} {
    if {![string is double -strict $view_ps] || ![string is double -strict $block_ps]} {
      puts "view_output_load: FAIL, unparsed line: $line"
      exit 1
    }
    dict set view $port $clock $check [list $view_ps $block_ps]
  }
}
close $channel
if {[dict size $view] == 0} {
  puts "view_output_load: FAIL, no output arcs in $check_path"
  exit 1
}

# ----------------------------------------------------------------------------
# The block, timed as the check times it
# ----------------------------------------------------------------------------
foreach lib [concat $tech(libs_$corner) $tech(macro_libs)] {
  read_liberty $lib
}
read_db $design_dir/final/qpe.odb
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]
read_spef $spef_path
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
  foreach other [all_clocks] {
    set_clock_uncertainty -from $clock -to $other 0
  }
}
unset_timing_derate

# Wire capacitance of each port's net, from the timer's net report
proc wire_capacitance {port} {
  set net [get_nets -of_objects [get_ports $port]]
  with_output_to_variable text { report_net -digits 4 [get_name $net] }
  if {![regexp {Wire capacitance:\s+([0-9.eE+-]+)} $text -> wire]} {
    puts "view_output_load: FAIL, no wire capacitance for $port"
    exit 1
  }
  return $wire
}

proc output_arrivals {ports} {
  set arrivals {}
  foreach {kind delay} {output_late max output_early min} {
    foreach path [find_timing_paths -to [get_ports $ports] -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set port [get_name [get_property $path endpoint]]
      set clock [get_name [get_property $path startpoint_clock]]
      dict set arrivals $port $clock $kind [get_property $path arrival]
    }
  }
  return $arrivals
}

set ports [dict keys $view]
set wires {}
set timed_ports {}
foreach port $ports {
  set wire [wire_capacitance $port]
  dict set wires $port $wire
  if {$wire < $port_load} {
    set_load [expr {$port_load - $wire}] [get_ports $port]
    lappend timed_ports $port
  }
}
set held [output_arrivals $timed_ports]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set report [open $table_path w]
puts $report "port\tclock\tkind\twire_ff\tview\tblock\tdifference\tblock_held\tdifference_held"
set largest 0.0
set rows 0
foreach port [lsort $ports] {
  set wire [format %.3f [dict get $wires $port]]
  dict for {clock kinds} [dict get $view $port] {
    dict for {kind values} $kinds {
      lassign $values view_ps block_ps
      set block_held "-"
      set held_difference "-"
      if {[dict exists $held $port $clock $kind]} {
        set block_held [format %.2f [dict get $held $port $clock $kind]]
        set held_difference [format %.2f [expr {$view_ps - $block_held}]]
        set largest [expr {max($largest, abs($held_difference))}]
      }
      puts $report [join [list $port $clock $kind $wire $view_ps $block_ps \
        [format %.2f [expr {$view_ps - $block_ps}]] $block_held $held_difference] \t]
      incr rows
    }
  }
}
close $report
puts "view_output_load: $corner, $rows output arcs, [llength $timed_ports] of\
  [llength $ports] ports timed with the driver's load held at $port_load fF,\
  largest difference then [format %.2f $largest] ps"
