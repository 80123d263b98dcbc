# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================
#
# Reads:  the globally placed design in memory, flow/settings.tcl
# Writes: SI connections, scan outputs, lockup latches, OUT/chains.txt
# Checks: every scan flop is on exactly one chain; no chain ends on the
#         first stage of a synchronizer

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clock root of each flop, through buffers, inverters and clock gates
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {none {}}
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

array set root_of_net {}
proc clock_root {net} {
  global root_of_net
  if {[info exists root_of_net($net)]} {
    return $root_of_net($net)
  }
  lassign [driver_of $net] kind what
  set root unknown
  if {$kind eq "port"} {
    set root $what
  } elseif {$kind eq "cell"} {
    set inst [$what getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [llength [single_input $inst]] == 1} {
      set root [clock_root [[lindex [single_input $inst] 0] getNet]]
    }
  }
  set root_of_net($net) $root
  return $root
}

# Source of a data net through buffers and inverters: a port, a flop or logic
proc data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind ne "cell"} {
      return [list $kind $what]
    }
    set inst [$what getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list logic $inst]
    }
    set net [[lindex [single_input $inst] 0] getNet]
  }
  return {logic {}}
}

# Flops that a net reaches through buffers and inverters only
proc flop_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        return {}
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Flops by clock domain; synchronizers stay together
# ----------------------------------------------------------------------------
set flops {}
array set domain_of {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {core_clk cfg_clk pt_clk}} {
      error "scan_stitch: [$inst getName] has clock root $root"
    }
    set domain_of($inst) $root
    lappend flops $inst
  }
}

# A first stage takes a reset port or another domain's flop, and feeds
# one flop of its own domain and nothing else. The chain must run from it
# straight into that second stage, never end on it.
array set second_of {}
array set is_second {}
foreach inst $flops {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  set foreign 0
  if {$kind eq "port" && [string match *_rst_n $source]} {
    set foreign 1
  } elseif {$kind eq "flop" && $domain_of($source) ne $domain_of($inst)} {
    set foreign 1
  }
  if {!$foreign} continue
  set loads [flop_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] == 1 && $domain_of([lindex $loads 0]) eq $domain_of($inst)} {
    set second_of($inst) [lindex $loads 0]
    set is_second([lindex $loads 0]) 1
  }
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units: a flop, or a synchronizer's two stages in order
proc units_of {domain} {
  global flops domain_of second_of is_second
  set units {}
  foreach inst $flops {
    if {$domain_of($inst) ne $domain || [info exists is_second($inst)]} continue
    set members [list $inst]
    if {[info exists second_of($inst)]} {
      lappend members $second_of($inst)
    }
    lassign [location $inst] x y
    lappend units [list $x $y $members]
  }
  return $units
}

# Chains cut the domain into bands of equal flop count from west to east.
# Each chain runs north through the west half of its band and back south
# through the east half, so that both ends lie near the scan pins.
proc order_chains {units count} {
  set units [lsort -integer -index 0 $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set band {}
  set in_band 0
  set done 0
  foreach unit $units {
    lappend band $unit
    incr in_band [llength [lindex $unit 2]]
    incr done [llength [lindex $unit 2]]
    if {$done >= $total * ([llength $chains] + 1) / $count && [llength $chains] < $count - 1} {
      lappend chains $band
      set band {}
      set in_band 0
    }
  }
  lappend chains $band

  set ordered {}
  foreach band $chains {
    set half [expr {[llength $band] / 2}]
    set west [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set chain {}
    foreach unit [concat $west $east] {
      lappend chain {*}[lindex $unit 2]
    }
    lappend ordered $chain
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc place_near {inst anchor} {
  lassign [location $anchor] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The RTL drives each scan output with a constant. The port moves to a
# net of its own, driven by a buffer from the chain's last flop; the old
# driver goes if nothing else reads it.
proc drive_scan_out {name last} {
  global db
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach driver $drivers {
        foreach input [single_input $driver] {
          set input_net [$input getNet]
          $input disconnect
          if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
            odb::dbNet_destroy $input_net
          }
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
    }
  }
  set cell_name [string map {[ _ ] {}} $name]
  set net [odb::dbNet_create $block "${cell_name}_chain"]
  $port connect $net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "${cell_name}_chain_buffer"]
  [$buffer findITerm A] connect [[$last findITerm QN] getNet]
  [$buffer findITerm Y] connect $net
  place_near $buffer $last
}

set lockups 0
proc stitch {chain scan_in scan_out} {
  global db domain_of lockups tech
  set block [ord::get_db_block]
  set previous_net [port_net $scan_in]
  set previous {}
  foreach inst $chain {
    if {$previous ne "" && $domain_of($previous) ne $domain_of($inst)} {
      # Lockup latch, open while the launching clock is low
      set latch [odb::dbInst_create $block [$db findMaster $tech(lockup_cell)] "[$inst getName]_lockup"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set latch_net [odb::dbNet_create $block "[$inst getName]_lockup_q"]
      [$latch findITerm Q] connect $latch_net
      place_near $latch $inst
      set previous_net $latch_net
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous $inst
  }
  drive_scan_out $scan_out $previous
}

set report [open $env(QPE_OUT)/chains.txt w]
puts $report "chain\tclock\tflops\tfirst\tlast"
foreach {domain prefix count} [list core_clk scan_core $place(core_chains) \
                                    cfg_clk  scan_cfg  $place(cfg_chains) \
                                    pt_clk   scan_pt   $place(pt_chains)] {
  set chains [order_chains [units_of $domain] $count]
  if {[llength $chains] != $count} {
    error "scan_stitch: $domain gives [llength $chains] chains, not $count"
  }
  for {set i 0} {$i < $count} {incr i} {
    set chain [lindex $chains $i]
    if {[info exists second_of([lindex $chain end])]} {
      error "scan_stitch: chain $prefix $i ends on a synchronizer's first stage"
    }
    stitch $chain "${prefix}_in\[$i\]" "${prefix}_out\[$i\]"
    puts $report "${prefix}\[$i\]\t$domain\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
  }
}
close $report

# Every scan flop has its scan input now
set open 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "scan_stitch: $open scan flops are on no chain"
}
puts "scan_stitch: [llength $flops] flops, [array size second_of] synchronizers kept in order, $lockups lockup latches"
