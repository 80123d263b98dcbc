# ============================================================================
# strip_ports.tcl : a netlist copy without the named output ports
# ============================================================================
#
# Reads:  a flat netlist whose top module declares each port on its own line
# Writes: the copy, in which each named output is an inner wire
# Checks: every named port is found once in the header and once declared
#
# Usage:  tclsh tools/strip_ports.tcl IN.v OUT.v PORT..

lassign $argv in_file out_file
set ports [lrange $argv 2 end]

set channel [open $in_file r]
set text [read $channel]
close $channel

foreach port $ports {
  # header entry, the last one followed by the closing parenthesis
  set header_count [regsub -all "\n    $port,\n" $text "\n" text]
  incr header_count [regsub -all ",\n    $port\\);\n" $text ");\n" text]
  set declaration_count [regsub -all "\n output (\\\[\[0-9:\]+\\\] )?$port;\n" $text "\n wire \\1$port;\n" text]
  if {$header_count != 1 || $declaration_count != 1} {
    puts stderr "strip_ports: $port found $header_count times in the header, $declaration_count times declared"
    exit 1
  }
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
