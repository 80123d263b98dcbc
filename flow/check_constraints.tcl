# ============================================================================
# check_constraints.tcl : constraints match the design and time it all
# ============================================================================
#
# Reads:  $env(QPE_TECH)/tech.tcl, $env(QPE_IN)/qpe.odb, $env(QPE_SDC)
# Writes: one line per failure, and a closing count
# Checks: every object query of the SDC matches something; no endpoint
#         is left unconstrained; every supply pin is on its net

source flow/read_design.tcl
read_db $env(QPE_IN)/qpe.odb

# ----------------------------------------------------------------------------
# Queries that match nothing
# ----------------------------------------------------------------------------

# Each query of the SDC is wrapped so that every pattern in it is tried
# alone, and one that matches nothing is counted
set empty_queries {}
proc patterns_alone {query arguments} {
  set options {}
  set patterns {}
  set takes_value 0
  foreach word $arguments {
    if {$takes_value} {
      lappend options $word
      set takes_value 0
    } elseif {[string match -* $word]} {
      lappend options $word
      set takes_value [expr {$word in {-filter -of_objects}}]
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-of_objects" in $options} {
    return
  }
  foreach pattern $patterns {
    if {[llength [sdc_$query {*}$options $pattern]] == 0} {
      lappend ::empty_queries "$query $pattern"
    }
  }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    patterns_alone QUERY $args
    return [sdc_QUERY {*}$args]
  }]
}
read_sdc $env(QPE_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename sdc_$query $query
}

set failures 0
foreach query $empty_queries {
  puts "FAIL the constraint query '$query' matches nothing"
  incr failures
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# check_setup is silent on a design that is fully constrained
utl::teeStringBegin
check_setup -verbose
set setup_text [string trim [utl::teeStringEnd]]
if {$setup_text ne ""} {
  puts "FAIL check_setup: [lindex [split $setup_text "\n"] 0]"
  incr failures
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set open_supply 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 10} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
if {$open_supply > 0} {
  puts "FAIL $open_supply supply pins open"
  incr failures
}

puts "check_constraints: $failures failures"
if {$failures > 0} {
  exit 1
}
