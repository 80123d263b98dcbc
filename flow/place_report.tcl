# ============================================================================
# place_report.tcl : timing, global route and shares of the placement
# ============================================================================
#
# Reads:  $env(QPE_IN)/qpe.odb (placed), constraints/qpe_func.sdc
# Writes: $env(QPE_IN)/summary.tsv, setup_paths.txt, electrical.txt,
#         check_setup.txt, congestion.rpt, route_guides.txt
# Checks: nothing by itself; the figures go to the run table

source flow/read_design.tcl
read_db $env(QPE_IN)/qpe.odb
read_sdc constraints/qpe_func.sdc
# Kit layer RC, then the values fitted to extraction of this block
source $tech(rc_file)
source flow/layer_rc.tcl
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

set report_dir $env(QPE_IN)
set summary [open $report_dir/summary.tsv w]

# ----------------------------------------------------------------------------
# Setup at SS with derates and uncertainty, placement parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach clock {core_clk cfg_clk pt_clk} {
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $summary "setup_slack_${clock}_ps\t$slack"
}
puts $summary "setup_tns_ps\t[sta::time_sta_ui [sta::total_negative_slack_cmd max]]"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
check_setup -verbose > $report_dir/check_setup.txt

# ----------------------------------------------------------------------------
# Utilization and threshold voltages
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
array set flavour {R 0 L 0 SL 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] match vt]} {
    incr flavour($vt)
  } else {
    incr flavour(other)
  }
}
set cells [expr {$flavour(R) + $flavour(L) + $flavour(SL) + $flavour(other)}]
puts $summary [format "utilization_pct\t%.2f" [expr {100.0 * $used / $core_area}]]
puts $summary "instances\t$cells"
puts $summary [format "slvt_share_pct\t%.2f" [expr {100.0 * $flavour(SL) / $cells}]]

# ----------------------------------------------------------------------------
# Global route of the placed design
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $tech(signal_layers) 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
set route_log [utl::teeStringEnd]

# The router's closing table ends with the total overflow
set overflow none
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line match total]} {
    set overflow $total
  }
}
puts $summary "global_route_overflow\t$overflow"
close $summary

# Setup on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $report_dir/setup_global_route.txt

# ----------------------------------------------------------------------------
# Congestion map: gcell edges over capacity in squares of 50 um
# ----------------------------------------------------------------------------
set square 50.0
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / 1000.0 / $square))}]
set rows    [expr {int(ceil([$die dy] / 1000.0 / $square))}]
array set crowded {}
if {[file exists $report_dir/congestion.rpt]} {
  set channel [open $report_dir/congestion.rpt r]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line match x y]} {
      set key [expr {int($x / $square)}],[expr {int($y / $square)}]
      incr crowded($key)
    }
  }
  close $channel
}
set map [open $report_dir/congestion_map.txt w]
puts $map "# gcell edges over capacity; rows north to south, columns west to east, $square um squares"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%4d" [expr {int($row * $square)}]]
  for {set column 0} {$column < $columns} {incr column} {
    set count [expr {[info exists crowded($column,$row)] ? $crowded($column,$row) : 0}]
    append line [format " %6d" $count]
  }
  puts $map $line
}
close $map
