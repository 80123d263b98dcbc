# ============================================================================
# place.tcl : scan, global placement, stitch, repair, legal placement
# ============================================================================
#
# Reads:  $env(QPE_IN)/qpe.odb (floorplan), constraints/qpe_func.sdc
# Writes: $env(QPE_OUT)/<stage>/qpe.odb and qpe.def for scan,
#         global_place, stitch, repair and place; place/qpe.v;
#         reports under $env(QPE_OUT)/place
# Checks: check_placement; every stage's database is written

source flow/read_design.tcl
read_db $env(QPE_IN)/qpe.odb
read_sdc constraints/qpe_func.sdc
# Kit layer RC, then the values fitted to extraction of this block
source $tech(rc_file)
source flow/layer_rc.tcl
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
set_dont_use $tech(dont_use)

set out_root $env(QPE_OUT)
proc save_stage {stage} {
  global out_root

  # New cells take their supply pins from the grid's rules
  global_connect
  file mkdir $out_root/$stage
  write_db  $out_root/$stage/qpe.odb
  write_def $out_root/$stage/qpe.def
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl
save_stage scan
source flow/vt_count.tcl
report_vt_share scan

# ----------------------------------------------------------------------------
# Pass-through stages at the north and south ends of the west band
# ----------------------------------------------------------------------------

# A register of u_passthru whose input cone reaches a pt_in port is
# stage 1; the others are stage 2
proc cone_reaches_port {net prefix} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match $prefix [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return 0
}

set stage1 {}
set stage2 {}
foreach inst [$block getInsts] {
  if {![regexp {(^|[./])u_passthru[./]} [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[cone_reaches_port [[$inst findITerm D] getNet] pt_in_*]} {
    lappend stage1 $inst
  } else {
    lappend stage2 $inst
  }
}
puts "place: pass-through stage 1 has [llength $stage1] registers, stage 2 [llength $stage2]"

# Each stage goes into a box across the band at its edge, three times as
# deep as its registers need at the placement density. At twice, the 576
# wires entering stage 2 and leaving it for the south pins overflowed
# global routing at the box's top edge.
set core [$block getCoreArea]
set band_x0 [$core xMin]
set band_x1 [expr {int($floorplan(west_band) * $dbu)}]
proc stage_depth {insts} {
  global dbu place floorplan
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {$floorplan(west_band) * $dbu}]
  return [expr {int(3.0 * $area / $width / $place(density))}]
}
foreach {stage insts y0 y1} [list \
    stage1 $stage1 [expr {[$core yMax] - [stage_depth $stage1]}] [$core yMax] \
    stage2 $stage2 [$core yMin] [expr {[$core yMin] + [stage_depth $stage2]}]] {
  set region [odb::dbRegion_create $block "passthru_$stage"]
  odb::dbBox_create $region $band_x0 $y0 $band_x1 $y1
  set group [odb::dbGroup_create $region "passthru_$stage"]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "place: %s box %.1f um deep" $stage [expr {($y1 - $y0) / double($dbu)}]]
}
set y_band_low  [expr {[$core yMin] + [stage_depth $stage2]}]
set y_band_high [expr {[$core yMax] - [stage_depth $stage1]}]

# Other logic stays thin in the band between the two boxes, so that the
# 576 pass-through wires keep their vertical tracks. Placed at the core's
# density, it took 53% of the band there in t35 (2,900 um2), and global
# route overflowed on vertical tracks below the north box. The blockage
# steers global placement only: the taps under it would fail the
# placement check, so it goes once the cells have their places.
set band_blockage [create_blockage -region [list 0 [expr {double($y_band_low) / $dbu}] $floorplan(west_band) \
  [expr {double($y_band_high) / $dbu}]] -max_density $place(band_density)]
puts [format "place: band between the boxes held to %d%% density" $place(band_density)]

# The strip between u_wqe_hi and the east edge stays free during global
# placement, so that the AXI4 read registers go to the WQE channel and
# the read data reaches the pair's pins without crossing u_wqe_hi. Left
# open, it took 135 of the 194 r_main_data registers in run18.
set wqe_hi_box {}
foreach inst [$block getInsts] {
  if {[regexp {u_wqe_hi[./]u_macro$} [$inst getName]]} { set wqe_hi_box [$inst getBBox] }
}
set strip_blockage [create_blockage -region [list [expr {[$wqe_hi_box xMax] / double($dbu)}] \
  [expr {[$wqe_hi_box yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
  [expr {[$core yMax] / double($dbu)}]] -max_density 1]

# The mouth of the WQE channel, where the lowest pins of u_wqe_lo's east
# edge and u_wqe_hi's west edge start, is held thin in global placement,
# so that the pins' routes keep their tracks there. At the core's density
# global route overflowed by 1 track on M2 at u_wqe_hi's corner, and with
# that corner alone held, on M4 at u_wqe_lo's. The held box reaches past
# u_wqe_hi's west edge over the grid's via-stack column under the corner:
# ending at the edge, global route of the RTL with the send lane's drain
# overflowed by 1 track on M2 in that column (x = 225.7 um, 2 um below the
# macro), and padding the cells there did not clear it.
set wqe_lo_box {}
foreach inst [$block getInsts] {
  if {[regexp {u_wqe_lo[./]u_macro$} [$inst getName]]} { set wqe_lo_box [$inst getBBox] }
}
set mouth_y [expr {[$wqe_hi_box yMin] / double($dbu)}]
set mouth_blockage [create_blockage -region [list \
  [expr {[$wqe_lo_box xMax] / double($dbu)}] [expr {$mouth_y - $place(wqe_mouth_depth)}] \
  [expr {[$wqe_hi_box xMin] / double($dbu) + $place(wqe_mouth_east)}] [expr {$mouth_y + $place(wqe_mouth_depth)}]] \
  -max_density $place(wqe_mouth_density)]

# The inverters between stage 2's registers, which have only QN, and the
# pt_out ports join stage 2's box. Left outside it, they stood up to 27 um
# from the box in run17, and each pt_out wire ran out and back.
set stage2_group [$block findGroup passthru_stage2]
set joined 0
foreach bterm [$block getBTerms] {
  if {![string match pt_out_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [$inst getGroup] ne "NULL"} continue
    $stage2_group addInst $inst
    incr joined
  }
}
puts "place: $joined pt_out drivers join passthru_stage2"

# ----------------------------------------------------------------------------
# Doorbell ready beside its pin
# ----------------------------------------------------------------------------
# db_ready is a gate of three ctx_pipe registers with no register of its
# own. In run17 its gate stood at x 111 um, by the context lanes, and
# 134 um of wire ran to the pin (37 ps), which the block's timing view
# adds up otherwise than the timer. Its cone goes into a box by the
# doorbell pins; the registers' other loads take the long wire instead,
# inside the cycle.
proc output_cone {port_name} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port_name] getNet]]
  set seen {}
  set cone {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $cone $inst] >= 0} continue
      lappend cone $inst
      if {[[$inst getMaster] isSequential]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $cone
}
set db_cone [output_cone db_ready]
if {[llength $db_cone] == 0 || [llength $db_cone] > $place(port_cone_max)} {
  error "place: db_ready's cone has [llength $db_cone] cells"
}
set db_pin [[lindex [[$block findBTerm db_ready] getBPins] 0] getBBox]
set box_half [expr {int($place(port_box) * $dbu / 2)}]
set box_y [expr {([$db_pin yMin] + [$db_pin yMax]) / 2}]
set region [odb::dbRegion_create $block db_ready_cone]
odb::dbBox_create $region [expr {[$core xMax] - 2 * $box_half}] [expr {$box_y - $box_half}] \
  [$core xMax] [expr {$box_y + $box_half}]
set group [odb::dbGroup_create $region db_ready_cone]
foreach inst $db_cone {
  $group addInst $inst
}
puts "place: db_ready's cone of [llength $db_cone] cells in a $place(port_box) um box by its pin"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# SLVT is for setup repair after placement only, not for the sizing that
# timing-driven placement does
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
global_placement -timing_driven -routability_driven -density $place(density)
odb::dbBlockage_destroy $band_blockage
odb::dbBlockage_destroy $strip_blockage
odb::dbBlockage_destroy $mouth_blockage
save_stage global_place
report_vt_share global_place

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set env(QPE_OUT) $out_root/stitch
file mkdir $out_root/stitch
source flow/scan_stitch.tcl
set env(QPE_OUT) $out_root
save_stage stitch
report_vt_share stitch

# Repair gives each buffer its driver's group. The repeaters of the 576
# wires from stage 1 to stage 2 then belong to stage 1's box, and
# legalization packed them into the box's lowest rows: in run18, 474
# repeaters in y 175 to 180 um, where the rails dropped 3.87% of VDD.
# A cell of a box that drives a cell outside it leaves the box, and stands
# at the centre of its driver and loads, along its wire in the band.
proc release_band_repeaters {} {
  set block [ord::get_db_block]
  set released {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach name {passthru_stage1 passthru_stage2} {
      set group [$block findGroup $name]
      foreach inst [$group getInsts] {
        if {[[$inst getMaster] isSequential]} continue
        set leaves 0
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} { set leaves 1 }
          }
        }
        if {$leaves} {
          $group removeInst $inst
          lappend released $inst
          set changed 1
        }
      }
    }
  }
  # Three rounds, so that a chain of repeaters spreads along its wire
  for {set round 0} {$round < 3} {incr round} {
    foreach inst $released {
      set xs 0.0; set ys 0.0; set n 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [[$other getInst] getLocation] x y
          set xs [expr {$xs + $x}]; set ys [expr {$ys + $y}]; incr n
        }
      }
      if {$n > 0} { $inst setLocation [expr {int($xs / $n)}] [expr {int($ys / $n)}] }
    }
  }
  puts "place: [llength $released] cells of the pass-through boxes that drive cells outside them leave the boxes"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# A buffer at every port that switches, as sign-off asks
buffer_ports -inputs -outputs

# The pass-through's port buffers join their stage's box. Left outside it,
# each pt_in wire ran east out of the north box to its buffer and back,
# and global routing overflowed at the box's east edge (exp11).
foreach {pattern group_name} {pt_in_* passthru_stage1 pt_out_* passthru_stage2} {
  set group [$block findGroup $group_name]
  set joined 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [$inst getGroup] ne "NULL"} continue
      $group addInst $inst
      incr joined
    }
  }
  puts "place: $joined port buffers join $group_name"
}

# scan_en is held by case analysis in this mode, so its tree is asked for
repair_design -case_ports
unset_dont_use $slvt_cells
set_dont_use $tech(dont_use)
limit_slvt
repair_timing -setup -setup_margin $place(setup_aim)
release_band_repeaters
save_stage repair
report_vt_share repair

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# Legalizing moves cells off the places that repair timed: in t34 it took
# the worst path from +80.4 to +53.5 ps. A second repair on the legal
# places, and a second legalization of the cells that it changes, win it
# back.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_aim)
release_band_repeaters
detailed_placement
check_placement -verbose
save_stage place
write_verilog -remove_cells [list $tech(tap_cell)] $out_root/place/qpe.v
report_vt_share place
