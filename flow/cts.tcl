# ============================================================================
# cts.tcl : clock trees and timing repair after the tree
# ============================================================================
#
# Reads:  QPE_BUILD/place/qpe.odb, and place/timing.tsv for the setup that
#         hold repair keeps
# Writes: QPE_BUILD/cts/qpe.odb, qpe.def, qpe.v, qpe.sdc, timing.tsv
# Checks: every SRAM clock pin is back on a register tree leaf; cfg_clk's
#         mean arrival within half a chain cell of core_clk's; no SLVT
#         cell in the tree or among the hold buffers; legal placement

source [file join [file dirname [info script]] read_stage.tcl]
read_stage place
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts the SRAMs on a macro tree of their own, clocked far
# from their flops. They come off now and go onto leaf nets after the tree.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      set net_name [[$iterm getNet] getName]
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      lappend sram_clock_pins [list $pin_name $net_name]
      disconnect_pin $net_name $pin_name
    }
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off their nets"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Clock wire RC from flow/layer_rc.tcl

# The skew bound is an option of the tree builder's own, given from tools/
# as CTS_TOOL_OPTIONS with cts(max_skew) in place of SKEW
if {![info exists ::env(CTS_TOOL_OPTIONS)]} {
  puts "cts: CTS_TOOL_OPTIONS is not set, so the skew bound is missing"
  exit 1
}
set cts_tool_options [string map [list SKEW $cts(max_skew)] $::env(CTS_TOOL_OPTIONS)]

# The tree builder also sizes clock gates, and never to SLVT
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set clock_cells  $tech(clock_cells)
set root_buffer  BUFx12f_ASAP7_75t_L
set leaf_buffer  BUFx4_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list $clock_cells \
  -root_buf $root_buffer \
  -sink_clustering_buffer $leaf_buffer \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  {*}$cts_tool_options
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $tech(dont_use)

# ----------------------------------------------------------------------------
# Registers behind a clock gate: at most cts(gate_fanout_max) on its net
# ----------------------------------------------------------------------------
# The tree builder may leave a gate driving its registers with no buffer.
# In run20 one ICGx8DC drove 32 registers of wqe_fetch's read slots, and 8
# of them saw 65.4 ps of clock slew at TT, over the limit of 60 ps; the
# stages time SS and FF only, so none saw it. Such a gate's registers are
# shared out, by place, over leaf buffers of at most the bound each.
proc gate_register_loads {gate} {
  set loads {}
  set gclk [$gate findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
    return $loads
  }
  foreach iterm [[$gclk getNet] getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isClocked]} {
      continue
    }
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set gate_fanout_max $cts(gate_fanout_max)
# GATE_SPLIT_OFF leaves the gates as built, for the bad-input test of the check below
set gate_split_off [expr {[info exists ::env(GATE_SPLIT_OFF)] && $::env(GATE_SPLIT_OFF)}]
set gates_split 0
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [gate_register_loads $inst]
  if {$gate_split_off || [llength $loads] <= $gate_fanout_max} {
    continue
  }
  set located {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend located [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  # Groups of equal size along x, then y
  set groups [expr {int(ceil([llength $located] / double($gate_fanout_max)))}]
  set per_group [expr {int(ceil([llength $located] / double($groups)))}]
  set located [lsort -integer -index 1 [lsort -integer -index 2 $located]]
  for {set first 0} {$first < [llength $located]} {incr first $per_group} {
    set group [lrange $located $first [expr {$first + $per_group - 1}]]
    insert_buffer -buffer_cell $leaf_buffer -load_pins [lmap item $group {lindex $item 0}] \
      -buffer_name gate_leaf -net_name gate_leaf
    incr gate_buffers
  }
  incr gates_split
}
puts "cts: $gates_split clock gates over $gate_fanout_max registers, $gate_buffers leaf buffers below them"
if {$gates_split > 0} {
  detailed_placement
}
set over_bound {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [llength [gate_register_loads $inst]] > $gate_fanout_max} {
    lappend over_bound [$inst getName]
  }
}
if {[llength $over_bound]} {
  puts "cts: FAIL, clock gates still over $gate_fanout_max registers: [join $over_bound {, }]"
  exit 1
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto the nearest leaf of their own tree
# ----------------------------------------------------------------------------
# Tree walk, through clock gates if asked
proc walk_clock_tree {root_name through_gates} {
  set leaves {}
  set cells {}
  set queue [list $root_name]
  while {[llength $queue]} {
    set net [[ord::get_db_block] findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set gate   [string match ICG* $master]
      if {[$iterm isClocked] && !$gate} {
        set drives_register 1
      } elseif {[regexp {^(BUF|INV|CKINVDC)} $master] || ($gate && $through_gates && [$iterm isClocked])} {
        lappend cells $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [[$out getNet] getName]
          }
        }
      }
    }
    if {$drives_register} {
      lappend leaves [$net getName]
    }
  }
  return [list $leaves $cells]
}

# The SRAM gets a leaf buffer of its own on the net above the nearest leaf,
# so its clock arrives with the registers' and its wire load stays off them
set leaf_cell BUFx4_ASAP7_75t_L
foreach entry $sram_clock_pins {
  lassign $entry pin_name root_name
  set iterm [$block findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_parent ""
  set best_distance 1e12
  foreach leaf [lindex [walk_clock_tree $root_name 0] 0] {
    set driver [[$block findNet $leaf] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    foreach input [$driver_inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && $distance < $best_distance} {
        set best_distance $distance
        set best_parent [[$input getNet] getName]
      }
    }
  }
  if {$best_parent eq ""} {
    puts "cts: no leaf found for $pin_name on $root_name"
    exit 1
  }
  connect_pin $best_parent $pin_name
  set micron [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $leaf_cell -load_pins [list $pin_name] \
    -buffer_name sram_clock_leaf -net_name sram_clock_leaf
  puts [format "cts: %s on a leaf buffer below %s, %.1f um from the nearest leaf" \
          $pin_name $best_parent [expr {$best_distance / double($micron)}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan enable buffer tree
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en by case analysis, so repair leaves its
# net unbuffered. The widest net behind the port and its buffers gets a
# tree here: groups of nearby scan flops, one buffer a group, level by level.
set scan_enable_fanout 32
set scan_enable_cell   BUFx4_ASAP7_75t_R

set widest_net ""
set widest_loads {}
set queue [list [get_nets -of_objects [get_ports scan_en]]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads [get_pins -of_objects $net -filter direction==input]
  if {[llength $loads] > [llength $widest_loads]} {
    set widest_net $net
    set widest_loads $loads
  }
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter direction==output]]
    }
  }
}

set level 0
while {[llength $widest_loads] > $scan_enable_fanout} {
  incr level
  # Columns by x, runs by y
  set located {}
  foreach pin $widest_loads {
    lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
    lappend located [list [get_full_name $pin] $x $y]
  }
  set columns [expr {int(ceil(sqrt([llength $located] / double($scan_enable_fanout))))}]
  set per_column [expr {int(ceil([llength $located] / double($columns)))}]
  set located [lsort -integer -index 1 $located]
  for {set start 0} {$start < [llength $located]} {incr start $per_column} {
    set column [lsort -integer -index 2 [lrange $located $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $scan_enable_fanout} {
      set group [lrange $column $first [expr {$first + $scan_enable_fanout - 1}]]
      insert_buffer -buffer_cell $scan_enable_cell \
        -load_pins [lmap item $group {lindex $item 0}] \
        -buffer_name scan_en_l$level -net_name scan_en_l$level
    }
  }
  set widest_loads [get_pins -of_objects $widest_net -filter direction==input]
}
if {$level > 0} {
  puts "cts: scan_en tree of $level levels built on [get_name $widest_net]"
  detailed_placement
} else {
  puts "cts: scan_en nets drive [llength $widest_loads] loads at most, tree kept"
}

# Slew on the scan_en branches that the tree leaves, such as the long
# wire to the reset synchronizers at the west edge
estimate_parasitics -placement
repair_design -case_ports

# ----------------------------------------------------------------------------
# cfg_clk's tree delayed to core_clk's
# ----------------------------------------------------------------------------
# cfg_clk is core_clk divided outside the block and reaches its pin with
# core_clk. Its tree of 160 sinks is some 230 ps shorter than core_clk's,
# so hold repair padded every path from cfg_clk to core_clk by that much
# (336 hold buffers on u_cfg_axil's paths in run18), and setup paid for
# it: in trial t44 all 79 core_clk endpoints under +50.5 ps after
# routing were u_cfg_axil's. A chain of LVT buffers
# ahead of the tree's root brings cfg_clk's mean arrival at its registers
# to core_clk's, at SS.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    puts "cts: no register of $clock is timed"
    exit 1
  }
  return [expr {$total / $count}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_arrival core_clk]
set cfg_mean  [mean_arrival cfg_clk]
set cfg_port  [$block findBTerm cfg_clk]
set cfg_root  [lindex [lmap iterm [[$cfg_port getNet] getITerms] {$iterm getInst}] 0]
lassign [$cfg_root getLocation] root_x root_y
# CFG_DELAY_CELLS_MAX lowers the limit for the bad-input test of this check
set delay_cells_max [expr {[info exists ::env(CFG_DELAY_CELLS_MAX)] ? $::env(CFG_DELAY_CELLS_MAX) : $cts(cfg_delay_cells_max)}]
set delay_cells 0
set step 0.0
while {$cfg_mean + $step / 2 < $core_mean && $delay_cells < $delay_cells_max} {
  set before $cfg_mean
  insert_buffer -net [get_nets [[$cfg_port getNet] getName]] -buffer_cell $cts(cfg_delay_cell) \
    -location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]] \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delay
  estimate_parasitics -placement
  set cfg_mean [mean_arrival cfg_clk]
  set step [expr {$cfg_mean - $before}]
  incr delay_cells
}
puts [format "cts: %d buffers ahead of cfg_clk's tree; mean arrival %.1f ps, core_clk's %.1f ps" \
  $delay_cells $cfg_mean $core_mean]
if {$cfg_mean + $step / 2 < $core_mean} {
  puts "cts: FAIL, cfg_clk's tree still arrives [format %.1f [expr {$core_mean - $cfg_mean}]] ps before core_clk's"
  exit 1
}

# ----------------------------------------------------------------------------
# Trees kept as built
# ----------------------------------------------------------------------------
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach inst [lindex [walk_clock_tree [get_name [get_nets -of_objects $source]] 1] 1] {
      set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets from clock arrival
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair to the stage margin
# ----------------------------------------------------------------------------
set setup_keep [hold_setup_keep $cts(setup_margin) place $place(setup_margin)]
repair_design
guard_slvt_share
repair_timing -setup -setup_margin $setup_keep

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
set cells_before [lmap inst [$block getInsts] {$inst getName}]
repair_hold $cts(hold_margin) $setup_keep

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------
# No SLVT in trees or hold cells
set checked_cells {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set root [get_name [get_nets -of_objects $source]]
    lappend checked_cells {*}[lindex [walk_clock_tree $root 1] 1]
  }
}
set known [dict create]
foreach name $cells_before {
  dict set known $name 1
}
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    lappend checked_cells $inst
  }
}
set slvt_cells {}
foreach inst $checked_cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    lappend slvt_cells "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $slvt_cells]} {
  puts "cts: [llength $slvt_cells] SLVT cells in the trees or among the hold cells: [join $slvt_cells {, }]"
  exit 1
}
puts "cts: [llength $checked_cells] tree and hold cells checked, none SLVT"

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
save_stage cts
write_stage_timing $design_dir/cts
