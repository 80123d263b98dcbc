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

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# SLVT is for setup repair after placement only, not for the sizing that
# timing-driven placement does
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
global_placement -timing_driven -routability_driven -density $place(density)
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
save_stage repair
report_vt_share repair

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
save_stage place
write_verilog -remove_cells [list $tech(tap_cell)] $out_root/place/qpe.v
report_vt_share place
