# ============================================================================
# final.tcl : fill, taps and supplies of the finished block
# ============================================================================
#
# Reads:  QPE_BUILD/eco/qpe.odb
# Writes: QPE_BUILD/final/qpe.odb, qpe.def, qpe.v, qpe.sdc
# Checks: the taps are all in place and fixed; legal placement

source [file join [file dirname [info script]] read_stage.tcl]
read_stage eco
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers of every threshold voltage
set fill_cells {}
foreach cell $tech(fill_cells) {
  foreach flavour {R L SL} {
    lappend fill_cells [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fill_cells
check_placement

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Taps in place and fixed
set tap_count 0
set loose_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tech(tap_cell)} {
    incr tap_count
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      incr loose_taps
    }
  }
}
puts "final: $tap_count taps, $loose_taps not fixed"
if {$tap_count == 0 || $loose_taps > 0} {
  puts "final: taps missing or movable"
  exit 1
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage final
