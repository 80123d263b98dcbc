# ============================================================================
# strip_ports.tcl : a netlist copy without the named output ports
# ============================================================================
#
# Reads:  a flat netlist, as gatesyn or laypnr writes it
# Writes: the copy, in which each named output is an inner wire
# Checks: every named port is found once in the header and once declared
#
# Usage:  tclsh tools/strip_ports.tcl IN.v OUT.v PORT..

lassign $argv in_file out_file
set ports [lrange $argv 2 end]

set channel [open $in_file r]
set text [read $channel]
close $channel

# Module header: the port list up to the first ");"
if {![regexp -indices {module\s+[A-Za-z_][A-Za-z0-9_$]*\s*\(([^;]*)\);} $text match list_range]} {
  puts stderr "strip_ports: no module header in $in_file"
  exit 1
}
lassign $list_range list_start list_end
set header_ports {}
foreach entry [split [string range $text $list_start $list_end] ","] {
  lappend header_ports [string trim $entry]
}

foreach port $ports {
  # header entry
  set header_count [llength [lsearch -all -exact $header_ports $port]]
  set header_ports [lsearch -all -inline -not -exact $header_ports $port]
  # declaration, with or without a range
  set declaration_count [regsub -all "\n(\[ \t\]*)output\[ \t\]+(\\\[\[0-9:\]+\\\]\[ \t\]+)?$port;" \
    $text "\n\\1wire \\2$port;" text]
  if {$header_count != 1 || $declaration_count != 1} {
    puts stderr "strip_ports: $port found $header_count times in the header, $declaration_count times declared"
    exit 1
  }
}

# New header, one port a line
regexp -indices {module\s+[A-Za-z_][A-Za-z0-9_$]*\s*\(([^;]*)\);} $text match list_range
lassign $list_range list_start list_end
set text [string replace $text $list_start $list_end \
  "[join $header_ports ",\n    "]"]

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
