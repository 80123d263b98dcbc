# ============================================================================
# read_crossing.tcl : drawn wire of the AXI4 read data over the WQE pair
# ============================================================================
#
# Reads:  QPE_BUILD/STAGE/qpe.odb (STAGE default final)
# Writes: OUT, one row a net of each set, and a summary on standard output
# Checks: nothing is judged; it fails when a port, macro or net that it
#         traces is missing, or when no routed wire is found
#
# Two sets of nets are measured. "to the pair": nets that lie both ahead
# of the m_axi_rdata ports and behind the write-data pins (wd_in) of
# u_wqe_lo and u_wqe_hi, through up to CONE_DEPTH cells each way (default
# 7), registers included. "from the pins": nets up to PIN_DEPTH cells
# (default 2) ahead of the ports, the port buffers' wires to the read
# registers. Each drawn wire is measured for its length more than 1 um
# inside either macro; OUT has one row a net of the first set, with the
# set's name.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow read_stage.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set depth [expr {[info exists ::env(CONE_DEPTH)] ? $::env(CONE_DEPTH) : 7}]
set pin_depth [expr {[info exists ::env(PIN_DEPTH)] ? $::env(PIN_DEPTH) : 2}]
set out   $::env(OUT)
read_db $design_dir/$stage/qpe.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# The pair
# ----------------------------------------------------------------------------
set pair {}
foreach inst [$block getInsts] {
  if {[regexp {u_wqe_(lo|hi)[./]u_macro$} [$inst getName]]} {
    lappend pair $inst
  }
}
if {[llength $pair] != 2} {
  puts "read_crossing: FAIL, [llength $pair] WQE macros found, not 2"
  exit 1
}
# Each macro's box less 1 um on every side
set inner {}
foreach macro $pair {
  set box [$macro getBBox]
  lappend inner [list [expr {[$box xMin] + $dbu}] [expr {[$box yMin] + $dbu}] \
                      [expr {[$box xMax] - $dbu}] [expr {[$box yMax] - $dbu}]]
}

# ----------------------------------------------------------------------------
# Cones: nets a number of cells ahead of the ports, and behind the pins
# ----------------------------------------------------------------------------
proc cone {start_nets depth forward} {
  set seen [dict create]
  foreach net $start_nets { dict set seen $net 1 }
  set front $start_nets
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        foreach other [$inst getITerms] {
          if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [dict exists $seen $other_net]} continue
          dict set seen $other_net 1
          lappend next $other_net
        }
      }
    }
    set front $next
  }
  return $seen
}

set port_nets {}
foreach bterm [$block getBTerms] {
  if {[string match m_axi_rdata* [$bterm getName]]} {
    lappend port_nets [$bterm getNet]
  }
}
set pin_nets {}
foreach macro $pair {
  foreach iterm [$macro getITerms] {
    if {[string match wd_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pin_nets [$iterm getNet]
    }
  }
}
if {![llength $port_nets] || ![llength $pin_nets]} {
  puts "read_crossing: FAIL, [llength $port_nets] m_axi_rdata nets and [llength $pin_nets] wd_in nets"
  exit 1
}
set ahead  [cone $port_nets $depth 1]
set behind [cone $pin_nets $depth 0]
set to_pair {}
foreach net [dict keys $ahead] {
  if {[dict exists $behind $net]} {
    lappend to_pair $net
  }
}
set from_pins [dict keys [cone $port_nets $pin_depth 1]]

# ----------------------------------------------------------------------------
# Wire over the pair, by layer
# ----------------------------------------------------------------------------
# Length of a wire rectangle inside a box, along its long side
proc inside_length {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  set cx0 [expr {max($x0, $bx0)}]
  set cy0 [expr {max($y0, $by0)}]
  set cx1 [expr {min($x1, $bx1)}]
  set cy1 [expr {min($y1, $by1)}]
  if {$cx1 <= $cx0 || $cy1 <= $cy0} {
    return 0
  }
  return [expr {($x1 - $x0) >= ($y1 - $y0) ? $cx1 - $cx0 : $cy1 - $cy0}]
}

set table [open $out w]
puts $table "set\tnet\twire_um\tover_pair_um\tM5_um\tM6_um\tM7_um"
proc measure {set_name nets table} {
  global dbu inner
  array set layer_total {M2 0 M3 0 M4 0 M5 0 M6 0 M7 0}
  set routed 0
  set over_2um 0
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    array set over {M2 0 M3 0 M4 0 M5 0 M6 0 M7 0}
    set length 0
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
      set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
      foreach box $inner {
        set inside [inside_length $x0 $y0 $x1 $y1 $box]
        if {$inside > 0 && [info exists over($layer)]} {
          set over($layer) [expr {$over($layer) + $inside}]
        }
      }
    }
    set total 0
    foreach layer [array names over] {
      set total [expr {$total + $over($layer)}]
      set layer_total($layer) [expr {$layer_total($layer) + $over($layer)}]
    }
    if {$total > 2 * $dbu} {
      incr over_2um
    }
    puts $table [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $set_name [$net getName] \
      [expr {double($length) / $dbu}] [expr {double($total) / $dbu}] [expr {double($over(M5)) / $dbu}] \
      [expr {double($over(M6)) / $dbu}] [expr {double($over(M7)) / $dbu}]]
  }
  if {$routed == 0} {
    puts "read_crossing: FAIL, none of the [llength $nets] nets $set_name has a routed wire"
    exit 1
  }
  puts [format "read_crossing: %s: %d nets, %d routed, %d with over 2 um of wire over the pair; over the pair M5 %.0f um, M6 %.0f um, M7 %.0f um" \
    $set_name [llength $nets] $routed $over_2um [expr {double($layer_total(M5)) / $dbu}] \
    [expr {double($layer_total(M6)) / $dbu}] [expr {double($layer_total(M7)) / $dbu}]]
}
measure to_pair $to_pair $table
measure from_pins $from_pins $table
close $table
