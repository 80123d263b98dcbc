# ============================================================================
# pdn.tcl : rails on M1 and M2, straps on M8 and M9
# ============================================================================
#
# Reads:  the floorplan in memory, flow/settings.tcl
# Writes: the grid's wires and the M9 supply pins
# Checks: check_power_grid on VDD and VSS

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and M9 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -pitch $pdn(m9_pitch) \
  -offset $pdn(m9_offset) -extend_to_boundary

# Via stacks from the M9 straps down to the rails. Cuts keep the pitch that
# the kit's via spacing rules need above M6. Four columns of cuts at most:
# a stack as wide as the 1.2 um strap leaves 1.17 um landing pads on M7,
# over its 0.64 um width limit (rule M7.W.2, 3,519 markers in run7); four
# columns give 0.37 um pads.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $pdn(cut_pitch) -max_columns 4

# ----------------------------------------------------------------------------
# M8 straps
# ----------------------------------------------------------------------------

# M8 runs along the rails. Each strap lies halfway between two rails and
# is narrower than the gap, so the via stacks from M2 to M9 at the rails
# pass beside it; its own cuts join it to the M9 straps. A strap over a
# rail would put its M8 to M9 cuts beside the stack's cuts and break the
# V8 spacing rule.
define_pdn_grid -name upper
add_pdn_stripe -grid upper -layer M8 -width $pdn(m8_width) -pitch $pdn(m8_pitch) \
  -offset $pdn(m8_offset) -extend_to_boundary
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $pdn(cut_pitch)

# ----------------------------------------------------------------------------
# Macros: their M4 supply pins to the M9 straps above them
# ----------------------------------------------------------------------------
# Four columns at most, as for the rails
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo $floorplan(macro_halo)
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $pdn(cut_pitch) -max_columns 4

pdngen

# The block's supply pins are its M9 straps; pdngen also pins the M8 straps
# where they reach the die edge, and those shapes go
foreach net_name {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
