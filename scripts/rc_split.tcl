# ============================================================================
# rc_split.tcl : global-route slack against extracted slack, split by part
# ============================================================================
#
# Reads:  QPE_BUILD/STAGE/qpe.odb (RC_STAGE, default final), the extracted
#         SPEF of that database (RC_SPEF, required: sign-off's
#         parasitics/SS.spef), the layer RC of flow/layer_rc.tcl
# Writes: RC_SPLIT_TABLE (default QPE_BUILD/STAGE/rc_split.tsv), one row an
#         endpoint; RC_SPLIT_SUMMARY (default rc_split_summary.tsv beside it);
#         RC_SPLIT_NETS (default rc_split_nets.tsv beside it), the clock
#         nets of the paths with their wire capacitance and resistance in
#         the estimate and in the SPEF; RC_SPLIT_PATHS (default
#         rc_split_paths.tsv beside it), the data nets of each path; the
#         estimate's SPEF for a while, in TMPDIR; RC_SPLIT_LENGTHS, if set,
#         the global-route length by layer, from the route guides, and the
#         wire capacitance and resistance of the data nets of the paths
#         outside 30 ps and of the clock nets
# Checks: every input is there; on each of the 200 worst setup endpoints at
#         SS (the set of scripts/rc_slack.tcl) the path timed on the SPEF
#         passes the same pins with the same edges as the path timed on the
#         global-route estimate; the parts add up to the slack difference
#
# The slack difference (global route minus extracted) of one path is split
# into what each part adds to it: data-path wire delay, data-path cell
# delay (the register's clock-to-output arc included), launch-clock arrival
# at the startpoint, capture-clock arrival at the endpoint (with its sign
# for slack), clock reconvergence pessimism, and a residue, which is the
# change of the setup time with slew.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow read_stage.tcl]
set stage       [expr {[info exists ::env(RC_STAGE)] ? $::env(RC_STAGE) : "final"}]
set spef_file   [expr {[info exists ::env(RC_SPEF)]  ? $::env(RC_SPEF)  : ""}]
set table_file  [expr {[info exists ::env(RC_SPLIT_TABLE)] ? $::env(RC_SPLIT_TABLE) : "$design_dir/$stage/rc_split.tsv"}]
set out_dir     [file dirname $table_file]
set summary_file [expr {[info exists ::env(RC_SPLIT_SUMMARY)] ? $::env(RC_SPLIT_SUMMARY) : "$out_dir/rc_split_summary.tsv"}]
set nets_file   [expr {[info exists ::env(RC_SPLIT_NETS)] ? $::env(RC_SPLIT_NETS) : "$out_dir/rc_split_nets.tsv"}]
set paths_file  [expr {[info exists ::env(RC_SPLIT_PATHS)] ? $::env(RC_SPLIT_PATHS) : "$out_dir/rc_split_paths.tsv"}]
set path_count  200
set tolerance   30.0

proc fail {message} {
  puts "rc_split: FAIL, $message"
  if {[info exists ::estimate_base]} {
    file delete {*}[glob -nocomplain ${::estimate_base}_*.spef]
  }
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {$spef_file eq ""} {
  fail "RC_SPEF is not set; give the extracted SPEF of the stage"
}
foreach input [list $design_dir/$stage/qpe.odb $spef_file] {
  if {![file readable $input]} {
    fail "missing input $input"
  }
}
if {![file isdirectory $out_dir]} {
  fail "no folder $out_dir for the table"
}
# Four threads unless QPE_THREADS says otherwise: the machine is shared
if {![info exists ::env(QPE_THREADS)]} {
  set ::env(QPE_THREADS) 4
}
read_stage $stage

# ----------------------------------------------------------------------------
# One path, timed by the timer and read back from its full report
# ----------------------------------------------------------------------------
# The report gives every point of the launch clock, data and capture clock
# paths with its edge and its delay at 0.001 ps; path objects give only the
# data points. A line with an edge mark is a pin: "delay time ^|v pin".
proc pin_is_output {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return [expr {[get_property $pin direction] eq "output"}]
  }
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return [expr {[get_property $port direction] eq "input"}]
  }
  fail "report names $name, which is neither a pin nor a port"
}

proc read_path {report_args startpoint} {
  set channel [file tempfile report_file]
  close $channel
  report_checks {*}$report_args -path_delay max -corner SS \
    -format full_clock_expanded -fields {input_pin} -digits 3 -no_line_splits > $report_file
  set channel [open $report_file r]
  set lines [split [read $channel] \n]
  close $channel
  file delete $report_file

  set side launch
  set edges {}
  set launch_pins {}
  set capture_pins {}
  set crpr 0.0
  set setup 0.0
  set slack ""
  foreach line $lines {
    set tokens [regexp -inline -all {\S+} $line]
    set mark [lsearch -exact $tokens ^]
    if {$mark < 0} {
      set mark [lsearch -exact $tokens v]
    }
    if {$mark >= 2 && [string is double -strict [lindex $tokens $mark-1]]} {
      set entry [list [lindex $tokens $mark+1] [lindex $tokens $mark] \
                   [lindex $tokens $mark-2] [lindex $tokens $mark-1]]
      if {$side eq "launch"} {
        lappend launch_pins $entry
      } else {
        lappend capture_pins $entry
      }
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time clock]} {
      lappend edges [list $clock $time]
    } elseif {$side eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      set arrival $time
      set side capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      set crpr $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+.*(setup|external delay)} $line -> delay]} {
      set setup [expr {$setup + $delay}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
      set required $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
    }
  }
  if {$slack eq "" || [llength $edges] != 2 || ![llength $launch_pins]} {
    fail "no path for report_checks $report_args"
  }

  # Launch clock: the last time before the startpoint's own line
  set start [lsearch -exact -index 0 $launch_pins $startpoint]
  if {$start < 0} {
    fail "startpoint $startpoint is not on the reported path ($report_args)"
  }
  set launch_edge [lindex $edges 0 1]
  set capture_edge [lindex $edges 1 1]
  set launch [expr {$start > 0 ? [lindex $launch_pins $start-1 3] : $launch_edge}]
  set wire 0.0
  set cell 0.0
  set clock_to_output [lindex $launch_pins $start 2]
  set data_pins [lrange $launch_pins $start end]
  foreach entry [lrange $data_pins 1 end] {
    lassign $entry pin edge delay
    if {[pin_is_output $pin]} {
      set cell [expr {$cell + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  set cell [expr {$cell + $clock_to_output}]
  set capture [expr {[llength $capture_pins] ? [lindex $capture_pins end 3] : $capture_edge}]
  set clock_pins [concat [lrange $launch_pins 0 [expr {$start - 1}]] $capture_pins]

  # The parts must give the data arrival again
  if {abs($launch + $cell + $wire - $arrival) > 0.01} {
    fail [format "parts of %s add up to %.3f ps, report says %.3f ps" $startpoint \
            [expr {$launch + $cell + $wire}] $arrival]
  }
  return [dict create slack $slack arrival $arrival required $required \
            launch_clock [lindex $edges 0 0] capture_clock [lindex $edges 1 0] \
            launch [expr {$launch - $launch_edge}] capture [expr {$capture - $capture_edge}] \
            wire $wire cell $cell clock_to_output $clock_to_output crpr $crpr setup $setup \
            data_pins $data_pins clock_pins $clock_pins]
}

# A path point by name: a pin, or a port of the block
proc pin_or_port {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    fail "no pin or port $name"
  }
  return $object
}

# Options that hold the timer to one path: every data pin with its edge
proc path_options {data_pins} {
  set options {}
  foreach entry [lrange $data_pins 0 end-1] {
    lassign $entry pin edge
    lappend options [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [pin_or_port $pin]
  }
  lassign [lindex $data_pins end] pin edge
  lappend options [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] [pin_or_port $pin]
  return $options
}

# Nets of a path's pins, each once
proc path_nets {entries} {
  set nets {}
  foreach entry $entries {
    set pin [get_pins -quiet [lindex $entry 0]]
    if {![llength $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}

# ----------------------------------------------------------------------------
# Wire capacitance (fF) and resistance (kohm, summed over segments) of
# named nets, from a SPEF
# ----------------------------------------------------------------------------
proc spef_net_rc {spef_file wanted} {
  set wanted_names {}
  foreach name $wanted {
    dict set wanted_names [string map {\\ {}} $name] 1
  }
  set channel [open $spef_file r]
  set keys {}
  set c_scale 1.0
  set r_scale 1.0
  set result {}
  set net ""
  set in_res 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set c_scale [expr {$value * [dict get {FF 1.0 PF 1000.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set r_scale [expr {$value * [dict get {OHM 0.001 KOHM 1.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*([0-9]+)\s+(\S+)$} $line -> key name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted_names $name]} {
        dict set keys "*$key" $name
      }
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key total]} {
      set name [expr {[dict exists $keys $key] ? [dict get $keys $key] : [string map {\\ {}} $key]}]
      if {[dict exists $wanted_names $name]} {
        set net $name
        dict set result $net [list [expr {$total * $c_scale}] 0.0]
      } else {
        set net ""
      }
    } elseif {$net ne "" && [regexp {^\s*[0-9]+\s+\S+\s+\S+\s+(\S+)\s*$} $line -> ohms] && $in_res} {
      lassign [dict get $result $net] cap res
      dict set result $net [list $cap [expr {$res + $ohms * $r_scale}]]
    }
    if {[string match {\*RES*} $line]} {
      set in_res 1
    } elseif {[string match {\*END*} $line] || [string match {\*CAP*} $line] || [string match {\*CONN*} $line]} {
      set in_res 0
    }
  }
  close $channel
  return $result
}

# ----------------------------------------------------------------------------
# Global-route estimate: the 200 worst endpoints and their worst paths
# ----------------------------------------------------------------------------
# The estimate is written once a corner, as NAME_CORNER.spef
set estimate_base [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] rc_split_[pid]]
estimate_parasitics -global_routing -spef_file $estimate_base.spef
set estimate_spef ${estimate_base}_SS.spef
if {![file readable $estimate_spef]} {
  fail "the estimate's SPEF $estimate_spef was not written"
}
set worst [find_timing_paths -path_delay max -corner SS \
             -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set estimated {}
foreach path $worst {
  lappend estimated [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                       [get_full_name [get_property $path startpoint]]]
}
set estimated [lrange [lsort -real -index 1 $estimated] 0 [expr {$path_count - 1}]]
if {[llength $estimated] < $path_count} {
  fail "only [llength $estimated] setup endpoints at SS"
}

set global_paths {}
set all_nets {}
foreach entry $estimated {
  lassign $entry endpoint slack startpoint
  set path [read_path [list -to [pin_or_port $endpoint]] $startpoint]
  if {abs([dict get $path slack] - $slack) > 0.01} {
    fail "worst path to $endpoint reads [dict get $path slack] ps in the report, $slack ps as a path object"
  }
  dict set path clock_nets [path_nets [dict get $path clock_pins]]
  dict set path data_nets [path_nets [dict get $path data_pins]]
  foreach net [concat [dict get $path clock_nets] [dict get $path data_nets]] {
    dict set all_nets $net 1
  }
  dict set global_paths $endpoint $path
}

# ----------------------------------------------------------------------------
# Extracted parasitics: the same paths, pin for pin and edge for edge
# ----------------------------------------------------------------------------
read_spef $spef_file
set extracted_paths {}
foreach entry $estimated {
  lassign $entry endpoint slack startpoint
  set global [dict get $global_paths $endpoint]
  set path [read_path [path_options [dict get $global data_pins]] $startpoint]
  set global_trace [lmap pin [dict get $global data_pins] {lrange $pin 0 1}]
  set extracted_trace [lmap pin [dict get $path data_pins] {lrange $pin 0 1}]
  if {$global_trace ne $extracted_trace} {
    fail "path to $endpoint on the SPEF does not pass the pins and edges of its global-route path"
  }
  set worst_extracted [find_timing_paths -to [pin_or_port $endpoint] -path_delay max -corner SS]
  dict set path worst_slack [get_property $worst_extracted slack]
  dict set extracted_paths $endpoint $path
}

# ----------------------------------------------------------------------------
# Nets: wire RC of each path's clock and data nets, estimate against SPEF
# ----------------------------------------------------------------------------
set net_names [dict keys $all_nets]
set estimate_rc [spef_net_rc $estimate_spef $net_names]
set extracted_rc [spef_net_rc $spef_file $net_names]
file delete {*}[glob -nocomplain ${estimate_base}_*.spef]
foreach net $net_names {
  if {![dict exists $estimate_rc $net] || ![dict exists $extracted_rc $net]} {
    fail "net $net of a path is not in both SPEFs"
  }
}

# Wire capacitance summed over a list of nets, in one SPEF's reading
proc net_cap_sum {rc nets} {
  set sum 0.0
  foreach net $nets {
    set sum [expr {$sum + [lindex [dict get $rc $net] 0]}]
  }
  return $sum
}

# Clock nets, one row a net; data nets, one row a path
set paths_of {}
set outside_of {}
foreach entry $estimated {
  set endpoint [lindex $entry 0]
  set outside [expr {abs([dict get $global_paths $endpoint slack] - [dict get $extracted_paths $endpoint slack]) > $tolerance}]
  foreach net [dict get $global_paths $endpoint clock_nets] {
    dict incr paths_of $net
    dict incr outside_of $net $outside
  }
}
set nets [open $nets_file w]
puts $nets "# clock nets of the paths: wire capacitance (fF) and resistance (ohm, sum over segments), global-route estimate and [file tail $spef_file]"
puts $nets [join {net paths outside cap_gr_ff cap_ex_ff res_gr_ohm res_ex_ohm} \t]
foreach net [dict keys $paths_of] {
  lassign [dict get $estimate_rc $net] cap_gr res_gr
  lassign [dict get $extracted_rc $net] cap_ex res_ex
  puts $nets [join [list $net [dict get $paths_of $net] [dict get $outside_of $net] \
    [format %.2f $cap_gr] [format %.2f $cap_ex] [format %.1f [expr {1000 * $res_gr}]] [format %.1f [expr {1000 * $res_ex}]]] \t]
}
close $nets
set paths [open $paths_file w]
puts $paths "# data nets of each path, from startpoint to endpoint"
puts $paths [join {endpoint nets} \t]
foreach entry $estimated {
  set endpoint [lindex $entry 0]
  puts $paths [join [list $endpoint [join [dict get $global_paths $endpoint data_nets] " "]] \t]
}
close $paths

# Global-route length by layer of the data nets of the paths outside the
# tolerance and of the clock nets, when RC_SPLIT_LENGTHS names a file for
# them. The length is read from the saved route guides: a guide one gcell
# wide and longer than one gcell is a wire from gcell centre to gcell
# centre; a guide of one gcell holds a via or a pin. report_wire_length
# adds one gcell to each wire, which overstates short nets.
proc guide_lengths {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the database"
  }
  set unit [$block getDbUnitsPerMicron]
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set gcell [expr {min($width, $height)}]
    dict incr lengths [[$guide getLayer] getName] [expr {max($width, $height) - $gcell}]
  }
  if {![dict size $lengths]} {
    fail "net $name has no route guides"
  }
  return [dict map {layer length} $lengths {expr {double($length) / $unit}}]
}

if {[info exists ::env(RC_SPLIT_LENGTHS)]} {
  set length_nets {}
  foreach entry $estimated {
    set endpoint [lindex $entry 0]
    if {abs([dict get $global_paths $endpoint slack] - [dict get $extracted_paths $endpoint slack]) > $tolerance} {
      foreach net [dict get $global_paths $endpoint data_nets] {
        dict set length_nets $net data
      }
    }
    foreach net [dict get $global_paths $endpoint clock_nets] {
      dict set length_nets $net clock
    }
  }
  set channel [open $::env(RC_SPLIT_LENGTHS) w]
  puts $channel [join {net kind total_um M2 M3 M4 M5 M6 M7 cap_gr_ff cap_ex_ff res_gr_ohm res_ex_ohm} \t]
  dict for {net kind} $length_nets {
    set lengths [guide_lengths $net]
    set total 0.0
    set row {}
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
      set total [expr {$total + $length}]
      lappend row [format %.2f $length]
    }
    lassign [dict get $estimate_rc $net] cap_gr res_gr
    lassign [dict get $extracted_rc $net] cap_ex res_ex
    lappend row [format %.2f $cap_gr] [format %.2f $cap_ex] [format %.1f [expr {1000 * $res_gr}]] [format %.1f [expr {1000 * $res_ex}]]
    puts $channel [join [concat [list $net $kind [format %.2f $total]] $row] \t]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Table: one row an endpoint, parts as added to the slack difference
# ----------------------------------------------------------------------------
set table [open $table_file w]
puts $table "# database: [file normalize $design_dir/$stage/qpe.odb]; extracted: [file normalize $spef_file]; corner SS"
puts $table "# parts add up to difference_ps; each is global route minus extraction, signed as it adds to slack"
puts $table [join {endpoint startpoint launch_clock capture_clock global_route_ps extracted_ps
  extracted_worst_ps difference_ps data_wire_ps data_cell_ps launch_clock_ps capture_clock_ps
  crpr_ps residue_ps launch_gr_ps launch_ex_ps capture_gr_ps capture_ex_ps
  wire_gr_ps wire_ex_ps cell_gr_ps cell_ex_ps setup_gr_ps setup_ex_ps
  data_cap_gr_ff data_cap_ex_ff clock_cap_gr_ff clock_cap_ex_ff} \t]
set rows {}
foreach entry $estimated {
  lassign $entry endpoint slack startpoint
  set g [dict get $global_paths $endpoint]
  set e [dict get $extracted_paths $endpoint]
  set difference [expr {[dict get $g slack] - [dict get $e slack]}]
  set wire    [expr {-([dict get $g wire] - [dict get $e wire])}]
  set cell    [expr {-([dict get $g cell] - [dict get $e cell])}]
  set launch  [expr {-([dict get $g launch] - [dict get $e launch])}]
  set capture [expr {[dict get $g capture] - [dict get $e capture]}]
  set crpr    [expr {[dict get $g crpr] - [dict get $e crpr]}]
  set residue [expr {$difference - $wire - $cell - $launch - $capture - $crpr}]
  if {abs($residue - ([dict get $g setup] - [dict get $e setup])) > 0.02} {
    fail [format "residue of %s is %.3f ps, the setup time moved by %.3f ps" $endpoint $residue \
            [expr {[dict get $g setup] - [dict get $e setup]}]]
  }
  lappend rows [list $difference $wire $cell $launch $capture $crpr $residue]
  set pairs {}
  foreach key {launch capture wire cell setup} {
    lappend pairs [format %.1f [dict get $g $key]] [format %.1f [dict get $e $key]]
  }
  foreach kind {data clock} {
    foreach rc [list $estimate_rc $extracted_rc] {
      lappend pairs [format %.1f [net_cap_sum $rc [dict get $g ${kind}_nets]]]
    }
  }
  puts $table [join [concat [list $endpoint $startpoint \
    [dict get $g launch_clock] [dict get $g capture_clock] \
    [format %.1f [dict get $g slack]] [format %.1f [dict get $e slack]] [format %.1f [dict get $e worst_slack]]] \
    [lmap value [list $difference $wire $cell $launch $capture $crpr $residue] {format %+.2f $value}] \
    $pairs] \t]
}
close $table

# ----------------------------------------------------------------------------
# Summary: mean of each part, and its share of the spread (covariance with
# the difference over the variance of the difference; the shares add to 1)
# ----------------------------------------------------------------------------
proc summary_row {label rows} {
  set count [llength $rows]
  set means {}
  foreach column {0 1 2 3 4 5 6} {
    set sum 0.0
    foreach row $rows {
      set sum [expr {$sum + [lindex $row $column]}]
    }
    lappend means [expr {$sum / $count}]
  }
  set variance 0.0
  foreach row $rows {
    set variance [expr {$variance + ([lindex $row 0] - [lindex $means 0]) ** 2}]
  }
  set shares {}
  foreach column {1 2 3 4 5 6} {
    set covariance 0.0
    foreach row $rows {
      set covariance [expr {$covariance + ([lindex $row 0] - [lindex $means 0]) * ([lindex $row $column] - [lindex $means $column])}]
    }
    lappend shares [expr {$variance > 0 ? $covariance / $variance : 0.0}]
  }
  set differences [lsort -real [lmap row $rows {lindex $row 0}]]
  return [join [list $label $count [format %+.1f [lindex $differences 0]] [format %+.1f [lindex $differences end]] \
    {*}[lmap value $means {format %+.2f $value}] {*}[lmap value $shares {format %.2f $value}]] \t]
}
set outside_rows {}
foreach row $rows {
  if {abs([lindex $row 0]) > $tolerance} {
    lappend outside_rows $row
  }
}
set summary [open $summary_file w]
puts $summary "# database: [file normalize $design_dir/$stage/qpe.odb]; extracted: [file normalize $spef_file]; corner SS"
puts $summary "# mean_*: mean part (ps) as added to the slack difference; share_*: covariance of the part with the difference over its variance"
puts $summary [join {set paths lowest_ps highest_ps mean_difference mean_wire mean_cell mean_launch mean_capture mean_crpr mean_residue
  share_wire share_cell share_launch share_capture share_crpr share_residue} \t]
puts $summary [summary_row "all" $rows]
if {[llength $outside_rows]} {
  puts $summary [summary_row "outside_${tolerance}_ps" $outside_rows]
}
close $summary

puts [format "rc_split: %d paths matched pin for pin, %d outside %.0f ps; table %s" \
        [llength $rows] [llength $outside_rows] $tolerance $table_file]
