# ============================================================================
# check_views.tcl : hand-off views against the routed block
# ============================================================================
#
# Reads:  QPE_TECH/tech.tcl, QPE_BUILD/final/qpe.odb and qpe.def,
#         VIEW_SPEF, VIEW_LIB and VIEW_SDC of VIEW_CORNER, VIEW_LEF if set;
#         VIEW_SPEF is the SPEF that the view was written with (in the
#         hand-off, sign-off's extraction of the corner), so that both
#         sides are timed on the same parasitics
# Writes: CHECK_TABLE, one line a compared arc or pin
# Checks: LEF pins equal the DEF's pins (name, direction, layer and
#         rectangles, to the nm); each port arc of the Liberty within
#         3 ps of the block's own timing at the corner
#
# An output pin of the model carries the port net's own wire as its
# capacitance, and its tables are indexed by the driver's whole load. The
# timer of the level above adds that capacitance to the load at the port
# (scripts/view_top_load.tcl shows it), so the output arcs are looked up
# at the SDC's port load plus the pin's capacitance.
#
# Runs in the layout tool, one corner a session. The model carries no clock
# uncertainty, so the block is timed here with none; the level above
# brings its own.

set tech_dir   $::env(QPE_TECH)
set design_dir $::env(QPE_BUILD)
set corner     $::env(VIEW_CORNER)
set lib_path   $::env(VIEW_LIB)
set sdc_path   $::env(VIEW_SDC)
set spef_path  $::env(VIEW_SPEF)
if {![file isfile $spef_path]} {
  puts "check_views: FAIL, no SPEF $spef_path"
  exit 1
}
set table_path $::env(CHECK_TABLE)
set lef_path   [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : ""}]
set tolerance_ps 3.0
source $tech_dir/tech.tcl
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]

set failures 0
set compared 0
set report [open $table_path w]
puts $report "check\tport\tclock\tview\tblock\tdifference\tresult"

# Times within the tolerance, anything else equal
proc record {check port clock view block {timed 1}} {
  global failures compared report tolerance_ps
  incr compared
  if {$view eq "" || $block eq ""} {
    set difference "-"
    set result FAIL
  } elseif {$timed} {
    set difference [format %.2f [expr {$view - $block}]]
    set result [expr {abs($difference) <= $tolerance_ps ? "pass" : "FAIL"}]
  } else {
    set difference "-"
    set result [expr {$view eq $block ? "pass" : "FAIL"}]
  }
  if {$result eq "FAIL"} {
    incr failures
  }
  puts $report [join [list $check $port $clock $view $block $difference $result] \t]
}

# ----------------------------------------------------------------------------
# LEF pins against the routed DEF
# ----------------------------------------------------------------------------
# Each pin as {direction {layer x1 y1 x2 y2 ...}}, rectangles sorted, in nm
proc def_pins {path} {
  set channel [open $path r]
  set pins {}
  set name ""
  set inside 0
  set nm_per_unit 1.0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^UNITS DISTANCE MICRONS\s+(\d+)} $line match units]} {
        set nm_per_unit [expr {1000.0 / $units}]
      }
      if {[regexp {^PINS\s} $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^END PINS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s.*DIRECTION\s+(\S+)} $line match name direction]} {
      set rects {}
      continue
    }
    if {[regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line \
           match layer x1 y1 x2 y2]} {
      lappend rects [list $layer $x1 $y1 $x2 $y2]
    }
    if {[regexp {(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line match status x y orient]} {
      if {$orient ne "N"} {
        error "check_views: pin $name has orientation $orient, which this check does not read"
      }
      set shapes {}
      foreach rect $rects {
        lassign $rect layer x1 y1 x2 y2
        set corners {}
        foreach offset [list $x1 $y1 $x2 $y2] origin [list $x $y $x $y] {
          lappend corners [expr {round($nm_per_unit * ($origin + $offset))}]
        }
        lappend shapes [list $layer {*}$corners]
      }
      dict set pins $name [list $direction [lsort $shapes]]
    }
  }
  close $channel
  return $pins
}

proc lef_pins {path} {
  set channel [open $path r]
  set pins {}
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line match name]} {
      set direction ""
      set shapes {}
    } elseif {[regexp {^\s*DIRECTION\s+(\S+)} $line match direction]} {
      continue
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line match layer]} {
      continue
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line match x1 y1 x2 y2]} {
      set nm {}
      foreach value [list $x1 $y1 $x2 $y2] {
        lappend nm [expr {round(1000.0 * $value)}]
      }
      lappend shapes [list $layer {*}$nm]
    } elseif {$name ne "" && [string trim $line] eq "END $name"} {
      dict set pins $name [list $direction [lsort $shapes]]
      set name ""
    }
  }
  close $channel
  return $pins
}

if {$lef_path ne ""} {
  set routed [def_pins $design_dir/final/qpe.def]
  set abstract [lef_pins $lef_path]
  foreach name [lsort -unique [concat [dict keys $routed] [dict keys $abstract]]] {
    set routed_pin   [expr {[dict exists $routed $name]   ? [dict get $routed $name]   : {"" ""}}]
    set abstract_pin [expr {[dict exists $abstract $name] ? [dict get $abstract $name] : {"" ""}}]
    record pin_direction $name - [lindex $abstract_pin 0] [lindex $routed_pin 0] 0

    # First shape that differs, or the shape count
    set view "[llength [lindex $abstract_pin 1]] shapes"
    set block "[llength [lindex $routed_pin 1]] shapes"
    foreach lef_shape [lindex $abstract_pin 1] def_shape [lindex $routed_pin 1] {
      if {$lef_shape ne $def_shape} {
        set view [join $lef_shape :]
        set block [join $def_shape :]
        break
      }
    }
    record pin_shapes $name - $view $block 0
  }
  puts "check_views: [dict size $abstract] LEF pins, [dict size $routed] DEF pins"
}

# ----------------------------------------------------------------------------
# Liberty of the corner: templates and port arcs
# ----------------------------------------------------------------------------
# arcs: {port {clock {type {table values}}}}; type is setup, hold,
# output_late or output_early; tables are cell_rise, rise_constraint, ...
proc read_model {path} {
  global templates unread pin_capacitance
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set templates {}
  foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
    set axes {}
    foreach {whole number variable} [regexp -all -inline {variable_(\d)\s*:\s*(\w+)} $body] {
      regexp "index_$number\\(\"(\[^\"\]*)\"\\)" $body whole values
      lappend axes $variable [split $values ,]
    }
    dict set templates $name $axes
  }
  set arcs {}
  set unread {}
  set pin_capacitance {}
  set port ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("?([^"\)]+)"?\)} $line match port]} {
      continue
    }
    if {$port eq ""} {
      continue
    }
    if {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line match value]} {
      dict set pin_capacitance $port $value
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set clock ""
      set type ""
      set early 0
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line match clock]} {
      continue
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line match type]} {
      continue
    } elseif {[regexp {sdf_cond} $line]} {
      set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line match table template]} {
      set rows {}
      set collecting 1
    } elseif {[info exists collecting] && $collecting && [regexp {"} $line]} {
      foreach row [regexp -all -inline {"[^"]*"} $line] {
        lappend rows [split [string trim $row \"] ,]
      }
      if {[string match *)* $line]} {
        set collecting 0

        # Clock pins' own arcs (tree paths, pulse width, period) are not
        # compared; an arc of any other kind fails the check
        set kinds {setup_rising setup hold_rising hold rising_edge output}
        if {$type in {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}} {
          continue
        }
        if {![dict exists $kinds $type]} {
          lappend unread [list $port $clock $type]
          continue
        }
        set kind [dict get $kinds $type]
        if {$kind eq "output"} {
          set kind [expr {$early ? "output_early" : "output_late"}]
        }
        dict set arcs $port $clock $kind $table [list $template $rows]
      }
    }
  }
  return $arcs
}

# Linear interpolation in one or two axes, at named values
proc lookup {template rows point} {
  global templates
  set axes [dict get $templates $template]
  set weights {}
  foreach {variable index} $axes {
    set value [dict get $point $variable]
    set last [expr {[llength $index] - 2}]
    set low 0
    while {$low < $last && [lindex $index $low+1] < $value} {
      incr low
    }
    if {[llength $index] == 1} {
      lappend weights [list 0 0 0.0]
      continue
    }
    set x0 [lindex $index $low]
    set x1 [lindex $index $low+1]
    lappend weights [list $low [expr {$low + 1}] [expr {($value - $x0) / ($x1 - $x0)}]]
  }
  if {[llength $weights] == 1} {
    lassign [lindex $weights 0] i0 i1 share
    set row [lindex $rows 0]
    return [expr {(1 - $share) * [lindex $row $i0] + $share * [lindex $row $i1]}]
  }
  lassign [lindex $weights 0] i0 i1 a
  lassign [lindex $weights 1] j0 j1 b
  set v00 [lindex $rows $i0 $j0]
  set v01 [lindex $rows $i0 $j1]
  set v10 [lindex $rows $i1 $j0]
  set v11 [lindex $rows $i1 $j1]
  return [expr {(1 - $a) * ((1 - $b) * $v00 + $b * $v01) + $a * ((1 - $b) * $v10 + $b * $v11)}]
}

set model [read_model $lib_path]
foreach arc [lsort -unique $unread] {
  lassign $arc port clock type
  record arc_kind $port $clock $type "not compared" 0
}

# ----------------------------------------------------------------------------
# The block at the corner, timed as the view was written
# ----------------------------------------------------------------------------
foreach lib [concat $tech(libs_$corner) $tech(macro_libs)] {
  read_liberty $lib
}
read_db $design_dir/final/qpe.odb
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]
read_spef $spef_path

# Extractor, from the SPEF's header, for the summary line
set channel [open $spef_path r]
set program unknown
while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
  regexp {^\*PROGRAM\s+"(.*)"} $line -> program
}
close $channel

# No uncertainty
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
  foreach other [all_clocks] {
    set_clock_uncertainty -from $clock -to $other 0
  }
}

# Ideal input slews without a driving cell; the SDC's output load
set slew_zero {related_pin_transition 0 constrained_pin_transition 0 input_net_transition 0}
set output_load 5.0

# ----------------------------------------------------------------------------
# Inputs: setup and hold against the capturing clock at its pin
# ----------------------------------------------------------------------------
# Port delays are set on the port's own clock, whose rising edge is at 0,
# so the latest arrival that meets setup is the capture edge less the
# required margin, and hold is the earliest arrival that meets it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
foreach port [lsort [lmap input [all_inputs] {get_name $input}]] {
  if {$port in $clock_ports} {
    continue
  }
  set block {}
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1] {
      set clock [get_name [get_property $path endpoint_clock]]
      set start [lindex [get_property $path points] 0]
      set launch [get_property $start arrival]
      set slack [get_property $path slack]
      if {[get_name [get_property $path startpoint_clock]] ne $clock} {
        record $check $port $clock "" "launched by another clock"
        continue
      }
      if {$check eq "setup"} {
        set value [expr {[get_property [get_clocks $clock] period] - $launch - $slack}]
      } else {
        set value [expr {$launch - $slack}]
      }
      if {![dict exists $block $check $clock] || $value > [dict get $block $check $clock]} {
        dict set block $check $clock $value
      }
    }
  }
  foreach check {setup hold} {
    set clocks [expr {[dict exists $block $check] ? [dict keys [dict get $block $check]] : {}}]
    if {[dict exists $model $port]} {
      dict for {clock arcs} [dict get $model $port] {
        if {[dict exists $arcs $check]} {
          lappend clocks $clock
        }
      }
    }
    set clocks [lsort -unique $clocks]
    foreach clock $clocks {
      set view ""
      if {[dict exists $model $port $clock $check]} {
        set values {}
        dict for {name arc_table} [dict get $model $port $clock $check] {
          lappend values [lookup {*}$arc_table $slew_zero]
        }
        set view [format %.2f [tcl::mathfunc::max {*}$values]]
      }
      set timed [expr {[dict exists $block $check $clock] ? [format %.2f [dict get $block $check $clock]] : ""}]
      record $check $port $clock $view $timed
    }
  }
}

# ----------------------------------------------------------------------------
# Outputs: clock to output, late and early, at the SDC's load
# ----------------------------------------------------------------------------
# The model's delay arcs carry no derate, because the level above derates
# them as cell delays; its setup and hold checks keep the block's derates,
# which are not applied to a check there. Outputs are timed without them.
unset_timing_derate
set block {}
foreach {kind delay} {output_late max output_early min} {
  foreach path [find_timing_paths -to [all_outputs] -path_delay $delay \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set port [get_name [get_property $path endpoint]]
    set clock [get_name [get_property $path startpoint_clock]]
    dict set block $port $clock $kind [get_property $path arrival]
  }
}
foreach port [lsort [lmap output [all_outputs] {get_name $output}]] {
  set pin_load [expr {[dict exists $pin_capacitance $port] ? [dict get $pin_capacitance $port] : 0.0}]
  set point [concat $slew_zero [list total_output_net_capacitance [expr {$output_load + $pin_load}]]]
  set clocks [lsort -unique [concat \
    [expr {[dict exists $block $port] ? [dict keys [dict get $block $port]] : {}}] \
    [expr {[dict exists $model $port] ? [dict keys [dict get $model $port]] : {}}]]]
  foreach clock $clocks {
    foreach kind {output_late output_early} {
      set view ""
      if {[dict exists $model $port $clock $kind]} {
        set values {}
        foreach name {cell_rise cell_fall} {
          lappend values [lookup {*}[dict get $model $port $clock $kind $name] $point]
        }
        set pick [expr {$kind eq "output_late" ? "max" : "min"}]
        set view [format %.2f [tcl::mathfunc::$pick {*}$values]]
      }
      set timed [expr {[dict exists $block $port $clock $kind] ? [format %.2f [dict get $block $port $clock $kind]] : ""}]
      record $kind $port $clock $view $timed
    }
  }
}

close $report
puts "check_views: $corner, $compared compared, $failures failed, tolerance $tolerance_ps ps,\
  on [file tail $spef_path] (program $program)"
if {$failures > 0} {
  exit 1
}
