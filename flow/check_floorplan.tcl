# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a qpe layout
# ============================================================================
#
# Reads:  $env(QPE_TECH)/tech.tcl, $env(QPE_DEF), flow/settings.tcl;
#         $env(QPE_CHAINS) if set (chains.txt of the stitch)
# Writes: one line per failed rule, and a closing count
# Checks: outline aspect, starting utilization (with QPE_STAGE=floorplan),
#         macro set, keep-offs, west band, orientations, pins facing the
#         partner, pair channels, free east middle, pin edges and order,
#         pin and supply layers, taps, scan chain counts

source $env(QPE_TECH)/tech.tcl
source flow/settings.tcl
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
  read_lef $lef
}
read_def $env(QPE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set failures 0
set checks 0

proc rule {ok text} {
  global failures checks
  incr checks
  if {!$ok} {
    incr failures
    puts "FAIL $text"
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set aspect [expr {$die_w / $die_h}]
rule [expr {abs($aspect - $floorplan(aspect)) <= 0.01 * $floorplan(aspect)}] \
  [format "outline aspect %.3f, not %.2f" $aspect $floorplan(aspect)]

set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_floorplan: die %.2f x %.2f um, utilization %.2f %%, %d taps" \
  $die_w $die_h $utilization $taps]
if {[info exists env(QPE_STAGE)] && $env(QPE_STAGE) eq "floorplan"} {
  rule [expr {abs($utilization - 100.0 * $floorplan(utilization)) <= 0.5}] \
    [format "starting utilization %.2f %%, not %.0f %%" $utilization [expr {100.0 * $floorplan(utilization)}]]
}
rule [expr {$taps > 0}] "no tap cells"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set expected {
  u_rq_ctx fakeram_256x64 u_sq_ctx fakeram_256x64 u_wrid fakeram_256x64
  u_ort fakeram7_128x64 u_wqe_lo fakeram_256x128 u_wqe_hi fakeram_256x128
  u_msg_trk0 fakeram_256x64 u_msg_trk1 fakeram_256x64
  u_cq_ctx fakeram_256x64 u_cqe_stage fakeram7_64x256
}
array set macro {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  foreach {leaf master} $expected {
    if {[[$inst getMaster] getName] eq $master
        && [regexp "(^|\[./\])${leaf}\[./\]u_macro$" [$inst getName]]} {
      set macro($leaf) $inst
    }
  }
}
rule [expr {$macro_count == 10}] "$macro_count macros, not 10"
foreach {leaf master} $expected {
  rule [info exists macro($leaf)] "macro $leaf of $master missing"
}

# Side of the die that a macro's signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach iterm [list [$inst findITerm [$term getName]]] {
      set pin_box [$iterm getBBox]
      lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  return [expr {$mean < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set grid [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]
if {$grid <= 0} {
  set grid 1
}
foreach leaf [array names macro] {
  set inst $macro($leaf)
  set box [$inst getBBox]
  set orient [$inst getOrient]
  rule [expr {$orient in {R0 MY MX R180}}] "$leaf turned $orient"
  rule [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$leaf not fixed"
  set keep [expr {$floorplan(edge_keep_off) - 0.001}]
  rule [expr {[um [$box xMin]] >= $floorplan(west_band) - 0.001}] \
    [format "%s at x %.2f um, inside the %.0f um west band" $leaf [um [$box xMin]] $floorplan(west_band)]
  rule [expr {[um [$box yMin]] >= $keep && $die_h - [um [$box yMax]] >= $keep
              && $die_w - [um [$box xMax]] >= $keep}] \
    [format "%s closer than %.0f um to a pin edge" $leaf $floorplan(edge_keep_off)]
  set origin [$inst getOrigin]
  rule [expr {[lindex $origin 0] % $grid == 0 && [lindex $origin 1] % $grid == 0}] \
    "$leaf off the manufacturing grid"
}

# Pairs: west member then east member, pins facing into their channel
set pairs {
  north u_rq_ctx u_sq_ctx north u_wrid u_ort north u_wqe_lo u_wqe_hi
  south u_msg_trk0 u_msg_trk1 south u_cq_ctx u_cqe_stage
}
foreach {edge west east} $pairs {
  if {![info exists macro($west)] || ![info exists macro($east)]} continue
  set west_box [$macro($west) getBBox]
  set east_box [$macro($east) getBBox]
  set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  rule [expr {$channel >= $floorplan(channel_min) - 0.001}] \
    [format "%s and %s share a %.2f um channel" $west $east $channel]
  rule [expr {[pin_side $macro($west)] eq "east" && [pin_side $macro($east)] eq "west"}] \
    "$west and $east do not face their pins into their channel"
  foreach leaf [list $west $east] {
    set box [$macro($leaf) getBBox]
    set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    rule [expr {$edge eq "north" ? $centre > $die_h / 2.0 : $centre < $die_h / 2.0}] \
      "$leaf not on the $edge edge"
  }
}

# Order along the edges, west to east
proc west_x {leaf} {
  global macro
  return [[$macro($leaf) getBBox] xMin]
}
foreach row {{u_rq_ctx u_sq_ctx u_wrid u_ort u_wqe_lo u_wqe_hi} {u_msg_trk0 u_msg_trk1 u_cq_ctx u_cqe_stage}} {
  set present [lmap leaf $row {expr {[info exists macro($leaf)] ? $leaf : [continue]}}]
  set sorted [lsort -command {apply {{a b} {expr {[west_x $a] - [west_x $b]}}}} $present]
  rule [expr {$sorted eq $present}] "macro order west to east is $sorted"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  return $best
}
proc pin_layer {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}

set edge_rules {
  desc_* west s_axil_* west core_clk west cfg_clk west pt_clk west *_rst_n west
  m_axi_* east plc_* east db_* east pt_in_* north pt_out_* south scan_* south
}
set signal_layers {M2 M3 M4 M5 M6 M7}
array set east_y {}
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
    continue
  }
  set edge [pin_edge $bterm]
  set layer [pin_layer $bterm]
  foreach {pattern want} $edge_rules {
    if {[string match $pattern $name]} {
      rule [expr {$edge eq $want}] "pin $name on the $edge edge, not $want"
      break
    }
  }
  rule [expr {$layer in $signal_layers}] "pin $name on $layer"
  if {[string match pt_in_* $name] || [string match pt_out_* $name]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    rule [expr {$layer in {M3 M5 M7} && [um [$box xMax]] <= $floorplan(west_band)}] \
      "pass-through pin $name on $layer at x [um [$box xMin]] um"
  }
  foreach {group pattern} {write {m_axi_aw* m_axi_w* m_axi_b*} done plc_done_* command plc_cmd_* doorbell db_* read {m_axi_ar* m_axi_r*}} {
    foreach item $pattern {
      if {[string match $item $name]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend east_y($group) [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
rule [expr {$unplaced == 0}] "$unplaced pins unplaced"

# East groups from south to north do not interleave
set previous_top -1
foreach group {write done command doorbell read} {
  if {![info exists east_y($group)]} {
    rule 0 "no $group pins on the east edge"
    continue
  }
  set low  [tcl::mathfunc::min {*}$east_y($group)]
  set high [tcl::mathfunc::max {*}$east_y($group)]
  rule [expr {$low > $previous_top}] "east $group pins start below the group before them"
  set previous_top $high
  set range($group) [list $low $high]
}

# The east middle, beside the placement and doorbell pins, stays free
if {[info exists range(done)] && [info exists range(doorbell)]} {
  set low  [lindex $range(done) 0]
  set high [lindex $range(doorbell) 1]
  set strip_x [expr {[$die xMax] - int($floorplan(east_keep_off) * $dbu)}]
  foreach leaf [array names macro] {
    set box [$macro($leaf) getBBox]
    rule [expr {[$box xMax] <= $strip_x || [$box yMax] <= $low || [$box yMin] >= $high}] \
      "$leaf walls off the placement and doorbell pins"
  }
}

# ----------------------------------------------------------------------------
# Supply grid: rails on M1 and M2, straps on M8 and M9, pins on M9
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer [dict keys $layers] {
    rule [expr {$layer in {M1 M2 M8 M9}}] "[$net getName] has straps on $layer"
  }
  rule [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "[$net getName] lacks M8 or M9 straps"
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        rule [expr {[[$box getTechLayer] getName] eq "M9"}] "[$net getName] pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
if {[info exists env(QPE_CHAINS)]} {
  array set chains {core_clk 0 cfg_clk 0 pt_clk 0}
  set channel [open $env(QPE_CHAINS) r]
  gets $channel
  while {[gets $channel line] >= 0} {
    set clock [lindex [split $line "\t"] 1]
    if {[info exists chains($clock)]} {
      incr chains($clock)
    } else {
      rule 0 "chain on clock $clock"
    }
  }
  close $channel
  rule [expr {$chains(core_clk) == $place(core_chains)}] "$chains(core_clk) core_clk chains"
  rule [expr {$chains(cfg_clk) == $place(cfg_chains)}] "$chains(cfg_clk) cfg_clk chains"
  rule [expr {$chains(pt_clk) == $place(pt_chains)}] "$chains(pt_clk) pt_clk chains"
}

puts "check_floorplan: $checks rules, $failures failed"
if {$failures > 0} {
  exit 1
}
