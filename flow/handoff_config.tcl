# ============================================================================
# handoff_config.tcl : cell lists by use and the set-up's manifest
# ============================================================================
#
# Reads:  CONFIG/tech/tech.tcl and CONFIG/tech/cells/*.txt (written by
#         flow/tech_setup.tcl), flow/settings.tcl, flow/margins.tcl
# Writes: CONFIG/cells/*.txt, CONFIG/manifest.tsv
# Checks: every list by use is non-empty, and no list of the layout
#         stages holds a barred cell
#
# Usage:  tclsh flow/handoff_config.tcl CONFIG

set config_dir [lindex $argv 0]
set flow_dir   [file dirname [file normalize [info script]]]
set setup_dir  $config_dir/tech
source $setup_dir/tech.tcl
source $flow_dir/settings.tcl
source $flow_dir/margins.tcl

proc read_list {path} {
  set channel [open $path r]
  set items [lsearch -all -inline -not -exact [split [read $channel] \n] {}]
  close $channel
  return $items
}

proc write_list {path items} {
  set channel [open $path w]
  foreach item $items {
    puts $channel $item
  }
  close $channel
}

proc without {items barred} {
  return [lmap item $items {expr {$item in $barred ? [continue] : $item}}]
}

# ----------------------------------------------------------------------------
# Lists of the set-up
# ----------------------------------------------------------------------------
set kit_cells          [read_list $setup_dir/cells/kit_cells.txt]
set dont_use           [read_list $setup_dir/cells/dont_use.txt]
set dont_use_synthesis [read_list $setup_dir/cells/dont_use_synthesis.txt]
set hold_cells         [read_list $setup_dir/cells/hold.txt]
set clock_cells        [read_list $setup_dir/cells/clock.txt]
set clock_gate_cells   [read_list $setup_dir/cells/clock_gate.txt]
set tap_cells          [read_list $setup_dir/cells/tap.txt]
set fill_cells         [read_list $setup_dir/cells/fill.txt]

# ----------------------------------------------------------------------------
# Lists by use
# ----------------------------------------------------------------------------
# Synthesis takes RVT and LVT whole-drive cells; placement repair adds
# SLVT under the share limit; hold repair frees its own list alone
set synthesis_cells [without $kit_cells $dont_use_synthesis]
set repair_cells    [without $kit_cells $dont_use]
set tie_cells       [lsearch -all -inline -regexp $synthesis_cells {^TIE(HI|LO)x}]
set slvt_cells      [lsearch -all -inline -glob $kit_cells *_ASAP7_75t_SL]
set fractional      [lsearch -all -inline -regexp $kit_cells {x[0-9]*p[0-9]+[A-Za-z]*_ASAP7_75t_(R|L|SL)$}]

file mkdir $config_dir/cells
set lists [list \
  synthesis       $synthesis_cells \
  placement_repair $repair_cells \
  hold_repair     $hold_cells \
  clock_tree      [concat $clock_cells $clock_gate_cells] \
  tap             $tap_cells \
  tie             $tie_cells \
  filler          $fill_cells \
  dont_use        $dont_use \
  dont_use_synthesis $dont_use_synthesis]
set failures 0
foreach {use cells} $lists {
  write_list $config_dir/cells/$use.txt $cells
  if {[llength $cells] == 0} {
    puts "handoff_config: FAIL, no $use cells"
    incr failures
  }
}

# Barred cells stay out of the layout lists
foreach cell [concat $clock_cells $tie_cells] {
  if {$cell in $dont_use} {
    puts "handoff_config: FAIL, $cell is barred but listed"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Manifest: each setting, its value and what it tightens
# ----------------------------------------------------------------------------
set fractional_hold [lsearch -all -inline -regexp $hold_cells {x[0-9]*p[0-9]+}]
set rows [list \
  [list signal_layers $tech(signal_layers) "signal routing; M1 keeps to rails, M8 and M9 to the grid" tech/tech.tcl] \
  [list clock_layers $tech(clock_layers) "clock routing within the signal layers" tech/tech.tcl] \
  [list rail_layers $tech(rail_layers) "standard-cell rails" tech/tech.tcl] \
  [list grid_layers $tech(supply_layers) "power grid straps, above the signal layers" tech/tech.tcl] \
  [list fractional_drive "[llength $fractional] cells barred, [llength $fractional_hold] freed in hold repair" \
     "fractional-drive cells only as hold buffers" cells/dont_use.txt] \
  [list clock_tree "[llength $clock_cells] cells" "LVT buffers and inverters of x4 and up" cells/clock_tree.txt] \
  [list clock_gates "[llength $clock_gate_cells] cells" "the kit's ICG cells, RVT and LVT" cells/clock_tree.txt] \
  [list synthesis "[llength $synthesis_cells] of [llength $kit_cells] cells" \
     "RVT and LVT whole drives, no scan flop or latch" cells/synthesis.txt] \
  [list slvt "[llength $slvt_cells] cells" \
     "setup repair after placement only: barred at a share of $place(slvt_share_stop) in placement,\
      [expr {$place(slvt_share_max) - 0.02}] later, limit $place(slvt_share_max)" \
     cells/placement_repair.txt] \
  [list hold_repair "[llength $hold_cells] cells" "HB and BUFx2 cells, never SLVT" cells/hold_repair.txt] \
  [list tap_distance "$floorplan(tap_distance) um" "taps of one row" flow/settings.tcl] \
  [list place_setup_margin "$place(setup_margin) ps" "setup the placed block must keep" flow/settings.tcl] \
  [list place_setup_aim "$place(setup_aim) ps" "setup aimed at by repair after placement" flow/settings.tcl] \
  [list cts_setup_margin "$cts(setup_margin) ps" "setup kept by repair after the clock tree" margins.tcl] \
  [list cts_hold_margin "$cts(hold_margin) ps" "hold kept at SS and FF after the clock tree" margins.tcl] \
  [list cts_max_skew "$cts(max_skew) ps" "bound on each tree's skew" margins.tcl] \
  [list route_setup_margin "$route(setup_margin) ps" "setup kept at global route" margins.tcl] \
  [list route_setup_aim "$route(setup_aim) ps" "setup aimed at by repair at global route" margins.tcl] \
  [list route_hold_margin "$route(hold_margin) ps" "hold kept at global route" margins.tcl] \
  [list eco_hold_margin "$eco(hold_margin) ps" "extracted hold slack kept by the ECO" margins.tcl] \
  [list eco_hold_setup_margin "$eco(hold_setup_margin) ps" "setup slack that the ECO's hold repair keeps" margins.tcl] \
  [list eco_slew_margin "$eco(slew_margin) %" "slew limit kept by the ECO" margins.tcl] \
  [list eco_cap_margin "$eco(cap_margin) %" "capacitance limit kept by the ECO" margins.tcl] \
  [list hold_setup_headroom "$margins(hold_setup_headroom) ps" "setup that repair after the tree, at global route and in the ECO keeps above the earlier stage's slack less its margin" margins.tcl]]
set channel [open $config_dir/manifest.tsv w]
puts $channel "setting\tvalue\ttightening\tfile"
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

puts "handoff_config: [llength $synthesis_cells] synthesis, [llength $repair_cells] repair,\
  [llength $hold_cells] hold, [llength $clock_cells] clock, [llength $tie_cells] tie cells"
if {$failures > 0} {
  exit 1
}
