# ============================================================================
# view_top_load.tcl : load that the level above puts on a view's output
# ============================================================================
#
# Reads:  VIEW_LIB, the Liberty view of one corner; TOP_DIR, a scratch folder
# Writes: TOP_DIR/view_top.v, a top with one instance of the view
# Checks: at the top, the timer loads the view's output pin with the port
#         load plus the pin's own capacitance, within 0.01 fF
#
# Runs in the layout tool. check_views.tcl looks up the view's output arcs
# at the SDC's port load plus the pin's capacitance; this script shows that
# the timer of a level above does the same. It takes the scalar output pin
# with the largest capacitance and the clock of its first arc.

set lib_path $::env(VIEW_LIB)
set top_dir  $::env(TOP_DIR)
set port_load 5.0
if {![file isfile $lib_path]} {
  puts "view_top_load: FAIL, no view $lib_path"
  exit 1
}

# Scalar output pins: capacitance and clock
set channel [open $lib_path r]
set pin ""
set pins {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*pin\("?([^"\)\[]+)"?\)} $line match name]} {
    set pin $name
    set direction ""
  } elseif {[regexp {^\s*pin\(} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line match direction]} {
    continue
  } elseif {$pin ne "" && $direction eq "output" && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line match value]} {
    dict set pins $pin capacitance $value
  } elseif {$pin ne "" && [dict exists $pins $pin] && ![dict exists $pins $pin clock] &&
            [regexp {related_pin\s*:\s*"([^"]+)"} $line match clock]} {
    dict set pins $pin clock $clock
  }
}
close $channel
set chosen ""
set largest -1.0
dict for {name values} $pins {
  if {[dict exists $values clock] && [dict get $values capacitance] > $largest} {
    set chosen $name
    set largest [dict get $values capacitance]
  }
}
if {$chosen eq ""} {
  puts "view_top_load: FAIL, no clocked scalar output pin in $lib_path"
  exit 1
}
set clock [dict get $pins $chosen clock]

# One instance of the view, clocked and loaded at the top
file mkdir $top_dir
set netlist [open $top_dir/view_top.v w]
puts $netlist "module view_top(clock, data);"
puts $netlist "  input clock;"
puts $netlist "  output data;"
puts $netlist "  qpe u_qpe(.$clock\(clock), .$chosen\(data));"
puts $netlist "endmodule"
close $netlist
read_liberty $lib_path
read_verilog $top_dir/view_top.v
link_design view_top
create_clock -name $clock -period 1250 [get_ports clock]
set_load $port_load [get_ports data]
with_output_to_variable text {
  report_dcalc -from [get_pins u_qpe/$clock] -to [get_pins u_qpe/$chosen] -digits 4
}
if {![regexp {total_output_net_capacitance = ([0-9.eE+-]+)} $text match seen]} {
  puts "view_top_load: FAIL, the timer's report gives no load"
  exit 1
}

set expected [expr {$port_load + $largest}]
set verdict [expr {abs($seen - $expected) <= 0.01 ? "pass" : "FAIL"}]
puts [format "view_top_load: %s, %s of %s: load %.4f fF at the top, port load %.1f fF plus pin %.4f fF" \
        $verdict $chosen [file tail $lib_path] $seen $port_load $largest]
if {$verdict ne "pass"} {
  exit 1
}
