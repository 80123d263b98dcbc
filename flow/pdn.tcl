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

# ----------------------------------------------------------------------------
# Macro stacks: one pin row in pdn(macro_stack_every), in
# pdn(wqe_stack_every) over the WQE pair
# ----------------------------------------------------------------------------
# pdngen puts a stack from M9 down to every M4 supply pin row of a macro,
# 0.768 um apart. Their M5 to M7 pads fill about half the M6 tracks in each
# M9 strap column, and over a macro M6 is the only horizontal signal layer:
# horizontal routes over a macro can cross only where those columns leave
# room, and global routing overflowed there (run11: 6 of 7 tracks, over
# u_wqe_lo and u_sq_ctx). The pin rows of a net are one pin, joined inside
# the macro, so fewer stacks still reach every supply pin. Horizontal
# routes from the WQE pair's channel to the logic west of it cross
# u_wqe_lo, and with a stack on every second row global routing overflowed
# by 1 to 2 tracks at its strap columns (t20, t31); the pair takes fewer.
proc thin_macro_stacks {keep_every wqe_keep_every} {
  set block [ord::get_db_block]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set keep [expr {[regexp {u_wqe_(lo|hi)[./]u_macro$} [$inst getName]] ? $wqe_keep_every : $keep_every}]
      lappend macro_boxes [list [$inst getBBox] $keep]
    }
  }
  set removed 0
  set kept 0
  set pads_removed 0
  foreach net_name {VDD VSS} {
    # Via boxes of each stack inside a macro, by column and row
    set stacks [dict create]
    set stack_macro [dict create]
    set column_keep [dict create]
    set pads {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          lappend pads $sbox
          continue
        }
        lassign [$sbox getViaXY] x y
        set macro_index 0
        foreach macro $macro_boxes {
          lassign $macro box keep
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            dict lappend stacks [list $x $y] $sbox
            dict set column_keep [list $x $macro_index] $keep
            dict set stack_macro [list $x $y] $macro_index
            break
          }
          incr macro_index
        }
      }
    }
    # Keep every n-th row of each column over each macro, the lowest first
    set columns [dict create]
    foreach place [dict keys $stacks] {
      lassign $place x y
      dict lappend columns [list $x [dict get $stack_macro $place]] $y
    }
    set gone {}
    dict for {column rows} $columns {
      set x [lindex $column 0]
      set keep [dict get $column_keep $column]
      set index 0
      foreach y [lsort -integer -unique $rows] {
        if {$index % $keep == 0} {
          incr kept
        } else {
          foreach sbox [dict get $stacks [list $x $y]] {
            odb::dbSBox_destroy $sbox
          }
          lappend gone [list $x $y]
          incr removed
        }
        incr index
      }
    }

    # The stack's pads on M5 to M8 go with it: short wires over its place
    set gone_rows [dict create]
    foreach place $gone {
      lassign $place x y
      dict lappend gone_rows $x $y
    }
    foreach sbox $pads {
      if {[[$sbox getTechLayer] getName] ni {M5 M6 M7 M8}} continue
      if {[$sbox getDX] > 1000 || [$sbox getDY] > 1000} continue
      set hit 0
      dict for {x rows} $gone_rows {
        if {$x < [$sbox xMin] || $x > [$sbox xMax]} continue
        foreach y $rows {
          if {$y >= [$sbox yMin] && $y <= [$sbox yMax]} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
      if {$hit} {
        odb::dbSBox_destroy $sbox
        incr pads_removed
      }
    }
  }
  puts "pdn: macro stacks kept $kept, removed $removed, with $pads_removed pads"
}
thin_macro_stacks $pdn(macro_stack_every) $pdn(wqe_stack_every)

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
