# ============================================================================
# stage_margins.tcl : setup degradation of each stage against its margin
# ============================================================================
#
# Reads:  flow/settings.tcl, flow/margins.tcl; timing.tsv of the stages
#         place, cts, groute, route and final (route and final on extracted
#         parasitics) under DESIGN_DIR
# Writes: TABLE, when given
# Checks: every stage's worst setup slack at SS meets its margin, no
#         later stage loses more than that margin, and the ECO's loss
#         counted from global route to the final stage stays within the
#         global-route margin
#
# Usage:  tclsh scripts/stage_margins.tcl DESIGN_DIR [TABLE]

set design_dir   [lindex $argv 0]
set table_path [lindex $argv 1]
set flow_dir   [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl
source $flow_dir/margins.tcl

# Worst SS setup slack
proc worst_setup {stage_dir} {
  set channel [open $stage_dir/timing.tsv r]
  set worst ""
  foreach line [lrange [split [read $channel] \n] 1 end] {
    lassign [split $line \t] corner check clock slack
    if {$corner eq "SS" && $check eq "setup" && [string is double -strict $slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  close $channel
  if {$worst eq ""} {
    puts "stage_margins: no setup slack at SS in $stage_dir/timing.tsv"
    exit 1
  }
  return $worst
}

# Margins; routing ends at 0
set stages {place cts groute route}
array set margin [list \
  place  $place(setup_margin) \
  cts    $cts(setup_margin) \
  groute $route(setup_margin) \
  route  $eco(setup_margin)]
set failed 0
set lines [list "stage\tslack_ps\tmargin_ps\tloss_to_next_ps\tresult"]
foreach stage $stages next [concat [lrange $stages 1 end] {{}}] {
  set slack [worst_setup $design_dir/$stage]
  set result pass
  if {$slack < $margin($stage)} {
    set result "FAIL (below margin)"
  }
  set loss "-"
  if {$next ne ""} {
    set loss [format %.1f [expr {$slack - [worst_setup $design_dir/$next]}]]
    if {$loss > $margin($stage)} {
      set result "FAIL (loss over margin)"
    }
  }
  if {$result ne "pass"} {
    set failed 1
  }
  lappend lines [format "%s\t%.1f\t%.1f\t%s\t%s" $stage $slack $margin($stage) $loss $result]
}
# The ECO repairs hold down to the sign-off target, so its loss is held
# within the global-route margin, counted from global route to final
set final_slack [worst_setup $design_dir/final]
set result pass
if {$final_slack < $eco(setup_margin)} {
  set result "FAIL (below margin)"
  set failed 1
}
lappend lines [format "final\t%.1f\t%.1f\t-\t%s" $final_slack $eco(setup_margin) $result]
set span_loss [expr {[worst_setup $design_dir/groute] - $final_slack}]
set result pass
if {$span_loss > $route(setup_margin)} {
  set result "FAIL (loss over margin)"
  set failed 1
}
lappend lines [format "groute_to_final\t-\t%.1f\t%.1f\t%s" $route(setup_margin) $span_loss $result]

puts [join $lines \n]
if {$table_path ne ""} {
  set table [open $table_path w]
  puts $table [join $lines \n]
  close $table
}

if {$failed} {
  puts "stage_margins: FAIL"
  exit 1
}
puts "stage_margins: pass"
