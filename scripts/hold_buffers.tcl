# ============================================================================
# hold_buffers.tcl : hold buffers of the clock-tree stage and of the ECO,
#                    by capture clock and by unit or port group (review R-7)
# ============================================================================
#
# STAGE is cts or eco. Each stage takes two passes of this script, one a
# database, the before pass first:
#   HOLD_PASS=before reads the database before the stage (place for cts,
#     route with its extraction for eco) and writes its instance names and,
#     for eco, the hold slack at FF of every endpoint under 50 ps.
#   HOLD_PASS=after reads the stage's database (cts, estimated wires; for
#     eco the final database, which is the ECO's with fill, and its
#     extraction), takes as hold buffers the instances that are new against
#     the before pass and named as hold repair names them (holdN), and
#     classes each by the worst hold path through it at FF.
#
# Reads:  QPE_BUILD/STAGE/qpe.odb (and qpe.spef) through flow/read_stage.tcl,
#         HOLD_WORK/STAGE_before_*.txt from the before pass
# Writes: HOLD_WORK/STAGE_before_instances.txt, STAGE_before_hold.tsv,
#         HOLD_WORK/STAGE_buffers.tsv (one line a hold buffer), and the
#         STAGE's rows of HOLD_TABLE (rows of other stages are kept)
# Checks: the databases exist; every new holdN instance is a buffer; the
#         worst path's endpoint lies in the buffer's fan-out; the rows add
#         up to the buffers found, by clock and by unit

source [file join [file dirname [file dirname [file normalize [info script]]]] flow read_stage.tcl]

proc fail {message} {
  puts "hold_buffers: $message"
  exit 1
}

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
set pass  [expr {[info exists ::env(HOLD_PASS)] ? $::env(HOLD_PASS) : ""}]
set work  [expr {[info exists ::env(HOLD_WORK)] ? $::env(HOLD_WORK) : "$design_dir/hold_buffers"}]
set table [expr {[info exists ::env(HOLD_TABLE)] ? $::env(HOLD_TABLE) : "$design_dir/hold_buffers.tsv"}]

# The database before the stage, and the one its buffers are timed on:
# the ECO's database has no extraction, the final one is the same netlist
# with fill and has
set stage_dbs {cts {before place after cts} eco {before route after final}}
if {![dict exists $stage_dbs $stage] || $pass ni {before after}} {
  fail "STAGE must be cts or eco and HOLD_PASS before or after, not '$stage' and '$pass'"
}
set db_stage [dict get $stage_dbs $stage $pass]
foreach file [list $design_dir/$db_stage/qpe.odb] {
  if {![file exists $file]} {
    fail "no database $file"
  }
}
file mkdir $work

# Endpoints under this FF hold slack are listed by the before pass
set slack_bound 50.0
# The ECO's hold margin, against which endpoints are counted
set hold_margin $eco(hold_margin)

# ----------------------------------------------------------------------------
# Timing as hold repair sees it: both corners, scan_en free for shift paths
# ----------------------------------------------------------------------------
read_stage $db_stage
set block [ord::get_db_block]
set spef $design_dir/$db_stage/qpe.spef
if {$db_stage in {route final}} {
  if {![file exists $spef]} {
    fail "no extraction $spef"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
unset_case_analysis [get_ports scan_en]

# Bracket escapes differ between the database and the timer
proc plain {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Before pass: instance names and the hold slack of endpoints at FF
# ----------------------------------------------------------------------------
if {$pass eq "before"} {
  set channel [open $work/${stage}_before_instances.txt w]
  foreach inst [$block getInsts] {
    puts $channel [plain [$inst getName]]
  }
  close $channel
  # Placement times ideal clocks, so its hold slack is not what the tree's
  # hold repair saw, and is left out
  set channel [open $work/${stage}_before_hold.tsv w]
  puts $channel "endpoint\thold_slack_ff_ps"
  if {$db_stage ne "place"} {
    foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 10000000 \
                    -endpoint_path_count 1 -slack_max $slack_bound] {
      puts $channel [format "%s\t%.1f" [plain [get_full_name [get_property $path endpoint]]] \
                       [get_property $path slack]]
    }
  }
  close $channel
  puts "hold_buffers: $stage before pass on $db_stage, [llength [$block getInsts]] instances"
  exit 0
}

# ----------------------------------------------------------------------------
# After pass: the hold buffers of the stage
# ----------------------------------------------------------------------------
foreach name {instances hold} {
  if {![file exists $work/${stage}_before_$name[expr {$name eq "hold" ? ".tsv" : ".txt"}]]} {
    fail "no before pass of $stage in $work"
  }
}
set before [dict create]
set channel [open $work/${stage}_before_instances.txt r]
while {[gets $channel line] >= 0} {
  dict set before $line 1
}
close $channel
set before_slack [dict create]
set channel [open $work/${stage}_before_hold.tsv r]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] endpoint slack
  dict set before_slack $endpoint $slack
}
close $channel

# New instances by kind; hold repair names its buffers holdN
set hold_insts {}
array set new_kind {hold 0 fill 0 other 0}
set fill_masters [dict create]
foreach cell $tech(fill_cells) {
  foreach flavour {R L SL} {
    dict set fill_masters [regsub {_R$} $cell _$flavour] 1
  }
}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[dict exists $before $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    if {![regexp {^(BUF|HB)} $master]} {
      fail "$name is a $master, not a buffer"
    }
    lappend hold_insts $inst
    incr new_kind(hold)
  } elseif {[dict exists $fill_masters $master]} {
    incr new_kind(fill)
  } else {
    incr new_kind(other)
  }
}
set before_stage [dict get $stage_dbs $stage before]
puts "hold_buffers: $stage, $db_stage against $before_stage: $new_kind(hold) new hold buffers,\
      $new_kind(fill) new fill cells, $new_kind(other) other new instances"
if {![llength $hold_insts]} {
  fail "no hold buffer found in $db_stage against $before_stage"
}

# ----------------------------------------------------------------------------
# Endpoints in each buffer's fan-out
# ----------------------------------------------------------------------------
# Register and latch inputs other than the clock, macro pins and output
# ports end the walk; combinational cells pass it on
set net_ends [dict create]
proc fanout_endpoints {net} {
  global net_ends
  set key [$net getName]
  if {[dict exists $net_ends $key]} {
    return [dict get $net_ends $key]
  }
  dict set net_ends $key {}
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![$iterm isClocked])} {
      lappend ends [plain [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {![$master isSequential]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend ends {*}[fanout_endpoints [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [plain [$bterm getName]]
    }
  }
  set ends [lsort -unique $ends]
  dict set net_ends $key $ends
  return $ends
}
interp recursionlimit {} 20000

# ----------------------------------------------------------------------------
# Classes: capture clock, and the endpoint's top-level unit or, for a path
# from an input port, that port's group
# ----------------------------------------------------------------------------
set port_groups {desc_* s_axil_* m_axi_* db_* plc_* pt_in_* pt_out_* scan_* *_rst_n}
proc port_group {port} {
  foreach pattern $::port_groups {
    if {[string match $pattern $port]} {
      return $pattern
    }
  }
  fail "port $port is in no port group"
}
proc unit_of {pin} {
  if {[string first / $pin] < 0} {
    return [port_group $pin]
  }
  set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set dot [string first . $inst]
  return [expr {$dot < 0 ? "qpe" : [string range $inst 0 [expr {$dot - 1}]]}]
}

set micron [$block getDbUnitsPerMicron]
set lines {}
set misplaced {}
foreach inst $hold_insts {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set out_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_pin $name/[[$iterm getMTerm] getName]
      set out_net [$iterm getNet]
    }
  }
  if {$out_net eq "NULL"} {
    fail "$name drives no net"
  }
  set ends [fanout_endpoints $out_net]

  # Worst hold path through the buffer at FF
  set worst ""
  foreach path [find_timing_paths -path_delay min -through [get_pins $out_pin] -corner FF -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    lappend lines [list $name [$master getName] $area none [lsort -unique [lmap end $ends {unit_of $end}]] \
                     - - - - $ends]
    continue
  }
  set start [plain [get_full_name [get_property $worst startpoint]]]
  set end   [plain [get_full_name [get_property $worst endpoint]]]
  set clock [get_name [get_property $worst endpoint_clock]]
  set slack [get_property $worst slack]
  if {$end ni $ends} {
    lappend misplaced "$name: $end"
  }
  set group [expr {[string first / $start] < 0 ? [port_group $start] : [unit_of $end]}]
  # Buffer delay on that path
  set delay -
  set previous ""
  foreach point [get_property $worst points] {
    set arrival [get_property $point arrival]
    if {[plain [get_full_name [get_property $point pin]]] eq $out_pin && $previous ne ""} {
      set delay [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  lappend lines [list $name [$master getName] $area $clock $group $start $end $slack $delay $ends]
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] worst paths end outside the buffer's fan-out: [join [lrange $misplaced 0 4] {; }]"
}

set channel [open $work/${stage}_buffers.tsv w]
puts $channel "buffer\tcell\tarea_um2\tclock\tunit_or_port_group\tstartpoint\tendpoint\thold_ff_ps\tdelay_ff_ps\tfanout_endpoints"
foreach line $lines {
  lassign $line name cell area clock group start end slack delay ends
  puts $channel [format "%s\t%s\t%.4f\t%s\t%s\t%s\t%s\t%s\t%s\t%d" $name $cell $area $clock $group $start $end \
                   [expr {$slack eq "-" ? "-" : [format %.1f $slack]}] \
                   [expr {$delay eq "-" ? "-" : [format %.1f $delay]}] [llength $ends]]
}
close $channel

# ----------------------------------------------------------------------------
# Rows by clock and unit, and totals that must add up to the buffers found
# ----------------------------------------------------------------------------
set rows [dict create]
foreach line $lines {
  lassign $line name cell area clock group start end slack delay ends
  set key [list $clock $group]
  if {![dict exists $rows $key]} {
    dict set rows $key [dict create buffers 0 area 0.0 delay 0.0 ends {} after {}]
  }
  dict with rows $key {
    incr buffers
    set area [expr {$area + [lindex $line 2]}]
    if {[lindex $line 8] ne "-"} {
      set delay [expr {$delay + [lindex $line 8]}]
    }
    lappend ends {*}[lindex $line 9]
    if {[lindex $line 7] ne "-" && ($after eq "" || [lindex $line 7] < $after)} {
      set after [lindex $line 7]
    }
  }
}

set measured_before [expr {$before_stage ne "place"}]
set stage_rows {}
array set by_clock {}
array set by_group {}
set total 0
foreach key [lsort -index 0 [dict keys $rows]] {
  lassign $key clock group
  dict with rows $key {
    set ends [lsort -unique $ends]
    set worst_before -
    set under 0
    if {$measured_before} {
      set worst_before ">=[format %.0f $slack_bound]"
      foreach end $ends {
        if {[dict exists $before_slack $end]} {
          set value [dict get $before_slack $end]
          if {![string is double -strict $worst_before] || $value < $worst_before} {
            set worst_before $value
          }
          if {$value < $hold_margin} {
            incr under
          }
        }
      }
    } else {
      set under -
    }
    lappend stage_rows [format "%s\t%s\t%s\t%d\t%.2f\t%.1f\t%d\t%s\t%s\t%s" $stage $clock $group $buffers \
                          $area $delay [llength $ends] $worst_before $under \
                          [expr {$after eq "" ? "-" : [format %.1f $after]}]]
    set by_clock($clock) [expr {([info exists by_clock($clock)] ? $by_clock($clock) : 0) + $buffers}]
    set by_group($group) [expr {([info exists by_group($group)] ? $by_group($group) : 0) + $buffers}]
    incr total $buffers
  }
}
foreach {title counts} [list clock [array get by_clock] unit [array get by_group]] {
  set sum 0
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "hold_buffers: %s by %s: %-12s %6d" $stage $title $name $count]
    incr sum $count
  }
  if {$sum != [llength $hold_insts]} {
    fail "$stage: the rows by $title add up to $sum, not to the [llength $hold_insts] buffers found"
  }
}
if {$total != [llength $hold_insts]} {
  fail "$stage: the rows add up to $total, not to the [llength $hold_insts] buffers found"
}
puts "hold_buffers: $stage total $total hold buffers, as found"

# ----------------------------------------------------------------------------
# The stage's rows replace its old ones; other stages' rows stay
# ----------------------------------------------------------------------------
set header "stage\tclock\tunit_or_port_group\thold_buffers\tarea_um2\tdelay_ff_ps\tendpoints\tworst_hold_ff_before_ps\tendpoints_under_[format %.0f $hold_margin]ps_before\tworst_hold_ff_after_ps"
set build [file tail [file dirname $design_dir]]/[file tail $design_dir]
set note "# $stage: scripts/hold_buffers.tcl; hold buffers are the holdN instances of $build/$db_stage/qpe.odb\
          that $build/$before_stage/qpe.odb lacks; paths at FF on [expr {$db_stage eq "cts" ? "estimated wires" :
          "$db_stage/qpe.spef"}]; [expr {$measured_before ? "slack before on $before_stage/qpe.spef" :
          "no slack before: $before_stage has ideal clocks"}]"
set kept {}
if {[file exists $table]} {
  set channel [open $table r]
  while {[gets $channel line] >= 0} {
    if {$line eq $header || [string match "# $stage:*" $line] || [lindex [split $line \t] 0] eq $stage} {
      continue
    }
    if {[string match "stage\t*" $line]} {
      fail "$table has another header: $line"
    }
    lappend kept $line
  }
  close $channel
}
set notes [lsort [concat [lsearch -all -inline -glob $kept {#*}] [list $note]]]
set body [lsort -index 0 [lmap line [concat [lsearch -all -inline -not -glob $kept {#*}] $stage_rows] {split $line \t}]]
set channel [open $table w]
puts $channel [join $notes \n]
puts $channel $header
foreach row $body {
  puts $channel [join $row \t]
}
close $channel
puts "hold_buffers: $stage rows written to $table"
