# ============================================================================
# vt_count.tcl : threshold-voltage shares of the placed instances
# ============================================================================
#
# Reads:  the design in memory, $place(slvt_share_max)
# Writes: one line per call to $out_root/vt_share.tsv and the log
# Checks: the SLVT share stays under the specification's limit

proc report_vt_share {stage} {
  global out_root place
  array set count {R 0 L 0 SL 0 other 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] match flavour]} {
      incr count($flavour)
    } else {
      incr count(other)
    }
  }
  set total [expr {$count(R) + $count(L) + $count(SL) + $count(other)}]
  set share [expr {double($count(SL)) / $total}]
  set table $out_root/vt_share.tsv
  if {![file exists $table]} {
    set channel [open $table w]
    puts $channel "stage\tinstances\trvt\tlvt\tslvt\tslvt_share"
    close $channel
  }
  set channel [open $table a]
  puts $channel [format "%s\t%d\t%d\t%d\t%d\t%.4f" $stage $total $count(R) $count(L) $count(SL) $share]
  close $channel
  puts [format "vt_count: %s %d instances, RVT %d, LVT %d, SLVT %d (%.1f %%)" \
    $stage $total $count(R) $count(L) $count(SL) [expr {100.0 * $share}]]
  if {$share > $place(slvt_share_max)} {
    error [format "vt_count: SLVT share %.1f %% over %.0f %%" [expr {100.0 * $share}] \
      [expr {100.0 * $place(slvt_share_max)}]]
  }
}

# Setup repair may pick SLVT cells only while the share stays below the
# stop value, which leaves room for the repairs of later stages
proc limit_slvt {} {
  global place
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {double($slvt) / $total >= $place(slvt_share_stop)} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    puts "vt_count: SLVT barred from here on at [format %.1f [expr {100.0 * $slvt / $total}]] %"
  }
}
