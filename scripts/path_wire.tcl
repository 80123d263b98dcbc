# ============================================================================
# path_wire.tcl : drawn wire of the worst path to each named endpoint
# ============================================================================
#
# Reads:  QPE_BUILD/final/qpe.odb and the SPEF of PATH_SPEF (default the
#         stage's own qpe.spef), the endpoint list PATH_ENDPOINTS (one pin
#         a line, # for comments)
# Writes: PATH_TABLE: a row an endpoint with its startpoint, the data nets
#         of its worst setup path at SS, their drawn wire and the
#         distance from start to end
# Checks: every endpoint is found, has a path, and every data net of the
#         path has drawn wire; otherwise exit 1
#
# Requirement 3's worst paths are long because their cells lie far apart.
# This measures a path's wire on the routed layout, so that a floorplan
# change can be judged path by path against an earlier run.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow read_stage.tcl]
foreach name {PATH_ENDPOINTS PATH_TABLE} {
  if {![info exists ::env($name)]} {
    puts "path_wire: FAIL, $name is not set"
    exit 1
  }
}
if {![file exists $::env(PATH_ENDPOINTS)]} {
  puts "path_wire: FAIL, no endpoint list $::env(PATH_ENDPOINTS)"
  exit 1
}
read_stage final {SS}
set spef_file [expr {[info exists ::env(PATH_SPEF)] ? $::env(PATH_SPEF) : "$design_dir/final/qpe.spef"}]
if {![file exists $spef_file]} {
  puts "path_wire: FAIL, no SPEF $spef_file"
  exit 1
}
read_spef $spef_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_xy {pin} {
  global dbu
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    # A port: the middle of its first pin shape
    set box [[lindex [[sta::sta_to_db_port $pin] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [$db_pin getAvgXY] found x y
  if {!$found} {
    set box [[$db_pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set table [open $::env(PATH_TABLE) w]
puts $table "# database: [file normalize $design_dir/final/qpe.odb]; parasitics: [file normalize $spef_file]"
puts $table "endpoint\tstartpoint\tslack_ps\tdata_nets\twire_um\tdistance_um"
set failures 0
set list_channel [open $::env(PATH_ENDPOINTS) r]
while {[gets $list_channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set pin [get_pins -quiet $line]
  if {[llength $pin] != 1} {
    puts "path_wire: endpoint $line not found"
    incr failures
    continue
  }
  set path [find_timing_paths -to $pin -path_delay max -corner SS]
  if {[llength $path] != 1} {
    puts "path_wire: no setup path to $line"
    incr failures
    continue
  }
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set wire 0
  set nets 0
  foreach point $points {
    set out_pin [get_property $point pin]
    if {[get_property $out_pin direction] ne "output"} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $out_pin]]
    if {[$net getWire] eq "NULL"} {
      puts "path_wire: net [$net getName] on the path to $line has no drawn wire"
      incr failures
      continue
    }
    set wire [expr {$wire + [[$net getWire] getLength]}]
    incr nets
  }
  lassign [pin_xy $start] x0 y0
  lassign [pin_xy $pin] x1 y1
  puts $table [format "%s\t%s\t%.1f\t%d\t%.1f\t%.1f" $line [get_full_name $start] \
    [get_property $path slack] $nets [expr {$wire / double($dbu)}] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}
close $list_channel
close $table
if {$failures} {
  puts "path_wire: FAIL, $failures endpoints or nets could not be measured"
  exit 1
}
puts "path_wire: wrote $::env(PATH_TABLE)"
