# ============================================================================
# vt_count.tcl : threshold-voltage shares of the logic instances
# ============================================================================
#
# Reads:  the design in memory, $tech(fill_cells), $tech(tap_cell),
#         $place(slvt_share_max), $place(slvt_share_stop)
# Writes: one row a stage in $out_root/vt_share.tsv (a rerun of a stage
#         replaces its row), and the log
# Checks: the SLVT share of the logic instances stays under the
#         specification's limit; every logic instance has a threshold
#         voltage
#
# Logic instances are all but fill, taps and macros. Fill and taps carry no
# logic, and fill alone more than doubles the count of a filled block
# (run17: 151,529 fill cells beside 118,748 logic instances), so the table
# counts them apart, and the SLVT share is taken over the logic instances.

# ----------------------------------------------------------------------------
# Count of the block in memory: logic by threshold voltage, fill, taps, macros
# ----------------------------------------------------------------------------
proc count_instances {} {
  global tech
  set fill_masters [dict create]
  foreach cell $tech(fill_cells) {
    foreach flavour {R L SL} {
      dict set fill_masters [regsub {_R$} $cell _$flavour] 1
    }
  }
  set count [dict create R 0 L 0 SL 0 other 0 fill 0 taps 0 macros 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    if {[$master isBlock]} {
      dict incr count macros
    } elseif {$type eq "CORE_SPACER" || [dict exists $fill_masters $name]} {
      dict incr count fill
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || $name eq $tech(tap_cell)} {
      dict incr count taps
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name match flavour]} {
      dict incr count $flavour
    } else {
      dict incr count other
    }
  }
  dict set count logic [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL] +
                              [dict get $count other]}]
  return $count
}

# ----------------------------------------------------------------------------
# A stage's row
# ----------------------------------------------------------------------------
proc report_vt_share {stage} {
  global out_root place
  set count [count_instances]
  dict with count {}
  if {$other > 0} {
    error "vt_count: $stage has $other logic instances of no known threshold voltage"
  }
  set share [expr {double($SL) / $logic}]
  set row [format "%s\t%d\t%d\t%d\t%d\t%.4f\t%d\t%d\t%d" $stage $logic $R $L $SL $share $fill $taps $macros]

  # The stage's old row is replaced where it stood; a new stage is added
  set header "stage\tlogic_instances\trvt\tlvt\tslvt\tslvt_share\tfill\ttaps\tmacros"
  set note "# flow/vt_count.tcl: logic instances by threshold voltage, fill, taps and macros apart,\
            of [expr {[info exists ::vt_share_source] ? $::vt_share_source : "each stage's database as the stage saves it"}]"
  set table $out_root/vt_share.tsv
  set rows {}
  if {[file exists $table]} {
    set channel [open $table r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 1] eq $header} {
      set rows [lrange $lines 2 end]
    } else {
      # A table of another layout starts anew; the old one is kept beside
      file rename -force $table $table.old
      puts "vt_count: $table had another header, kept as $table.old"
    }
  }
  set index [lsearch -exact -index 0 [lmap line $rows {split $line \t}] $stage]
  if {$index >= 0} {
    set rows [lreplace $rows $index $index $row]
  } else {
    lappend rows $row
  }
  set channel [open $table.new w]
  puts $channel $note
  puts $channel $header
  puts $channel [join $rows \n]
  close $channel
  file rename -force $table.new $table

  puts [format "vt_count: %s %d logic instances, RVT %d, LVT %d, SLVT %d (%.1f %%); %d fill, %d taps, %d macros apart" \
    $stage $logic $R $L $SL [expr {100.0 * $share}] $fill $taps $macros]
  if {$share > $place(slvt_share_max)} {
    error [format "vt_count: SLVT share %.1f %% of the logic instances, over %.0f %%" [expr {100.0 * $share}] \
      [expr {100.0 * $place(slvt_share_max)}]]
  }
}

# ----------------------------------------------------------------------------
# Setup repair may pick SLVT cells only while the share of the logic
# instances stays below the stop value, which leaves room for the repairs
# of later stages
# ----------------------------------------------------------------------------
proc limit_slvt {} {
  global place
  set count [count_instances]
  set share [expr {double([dict get $count SL]) / [dict get $count logic]}]
  if {$share >= $place(slvt_share_stop)} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    puts "vt_count: SLVT barred from here on at [format %.1f [expr {100.0 * $share}]] % of the logic instances"
  }
}
