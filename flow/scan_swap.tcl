# ============================================================================
# scan_swap.tcl : every flip-flop becomes a scan flip-flop
# ============================================================================
#
# Reads:  the floorplan in memory, $tech(scan_map)
# Writes: SDFH cells in place of DFFHQN, their SE pins on scan_en; SI
#         pins stay open until the stitch
# Checks: no flip-flop without a scan twin is left; every clock gate's
#         test enable (SE) is on the scan_en port's net, as the RTL's
#         qpe_clock_gate instances connect it

set block [ord::get_db_block]
set db    [ord::get_db]

# scan_en net, made if the RTL leaves the port unread
set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

array set scan_twin {}
foreach pair $tech(scan_map) {
  set scan_twin([lindex $pair 0]) [lindex $pair 1]
}

# The twins have two more pins (SI, SE), so the kit's flops cannot be
# swapped in place. Each is made anew under its old name and place.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    continue
  }
  set name   [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  $scan_flop setOrient $orient
  $scan_flop setOrigin {*}$origin
  if {$status ne "NONE"} {
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

# Clock gates open for shift: the RTL drives each gate's SE from scan_en,
# and this stage only checks it, so a gate on any other net fails the run
set gates 0
set off_scan_en {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $scan_en_net} {
      lappend off_scan_en [$inst getName]
    }
    incr gates
  }
}
if {[llength $off_scan_en] > 0} {
  error "scan_swap: [llength $off_scan_en] of $gates clock gates have SE off scan_en, such as [lindex $off_scan_en 0]"
}

# Every register must now have a scan input
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]]
      && ![string match ICG* [$master getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "scan_swap: [llength $left] registers have no scan twin, such as [lindex $left 0]"
}
puts "scan_swap: $swapped flip-flops swapped, $gates clock gates found with SE on scan_en"
