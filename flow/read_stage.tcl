# ============================================================================
# read_stage.tcl : corners, libraries and a saved stage for back-end steps
# ============================================================================
#
# Reads:  QPE_TECH/tech.tcl, QPE_BUILD/STAGE/qpe.odb, the SDC,
#         flow/settings.tcl, flow/margins.tcl, flow/layer_rc.tcl
# Writes: nothing; save_stage and write_stage_timing write a stage's files,
#         save_stage adds a row to vt_share.tsv

set flow_dir    [file dirname [file normalize [info script]]]
set root_dir    [file dirname $flow_dir]
set tech_dir    [expr {[info exists ::env(QPE_TECH)]  ? $::env(QPE_TECH)  : "$root_dir/build/tech"}]
set design_dir  [expr {[info exists ::env(QPE_BUILD)] ? $::env(QPE_BUILD) : "$root_dir/build/qpe"}]
set func_sdc    [expr {[info exists ::env(QPE_SDC)]   ? $::env(QPE_SDC)   : "$root_dir/constraints/qpe_func.sdc"}]

source $tech_dir/tech.tcl
source $flow_dir/settings.tcl
source $flow_dir/margins.tcl
source $flow_dir/vt_count.tcl

# ----------------------------------------------------------------------------
# Read the technology, the corners and one saved stage
# ----------------------------------------------------------------------------
proc read_stage {stage {corners {SS FF}}} {
  global tech design_dir func_sdc flow_dir

  # Ten threads, pinned so that runs repeat (runs 7 to 9 used ten); a
  # diagnostic run may set QPE_THREADS
  set_thread_count [expr {[info exists ::env(QPE_THREADS)] ? $::env(QPE_THREADS) : 10}]

  # Slow and fast corners
  set ::stage_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $tech(libs_$corner) $tech(macro_libs)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $design_dir/$stage/qpe.odb

  # Port budgets from clock arrival
  if {$stage ni {floorplan place}} {
    set ::clock_tree_built 1
  }
  read_sdc $func_sdc
  if {$stage ni {floorplan place}} {
    set_propagated_clock [all_clocks]
  }

  # Kit layer RC, then fitted values
  source $tech(rc_file)
  source $flow_dir/layer_rc.tcl

  set_dont_use $tech(dont_use)
  set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
}

# ----------------------------------------------------------------------------
# Slew and capacitance limits with the test ports free
# ----------------------------------------------------------------------------
# The SDC holds scan_en and scan_mode by case analysis, and the timer then
# checks no limit on the nets behind them. Sign-off's electrical check
# reads them (run9: 7 pins behind scan_mode at 373 ps against 320 ps), so
# these two procs free the ports and set them back to the SDC's 0.
proc limit_violations {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  return $counts
}

proc repair_limits {slew_margin cap_margin} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# ----------------------------------------------------------------------------
# SLVT share: barred from repair once it comes within 2 points of the limit
# ----------------------------------------------------------------------------
proc guard_slvt_share {} {
  global place
  # Share of the logic instances, fill, taps and macros apart (vt_count.tcl)
  set count [count_instances]
  set share [expr {double([dict get $count SL]) / [dict get $count logic]}]
  if {$share >= $place(slvt_share_max) - 0.02} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    puts [format "slvt: share %.1f %%, SLVT barred from repair" [expr {100.0 * $share}]]
  }
}

# ----------------------------------------------------------------------------
# Setup that a stage's repairs keep
# ----------------------------------------------------------------------------
# No stage may lose more setup slack than the margin of the stage before it
# (Specification Section 9.8). Setup repair after the tree and at global
# route aims at, and hold repair there and in the ECO keeps, the stage's own
# margin, and no less than the earlier stage's worst SS setup slack less
# that stage's margin, plus the headroom that legalization and rerouting
# take after it.
proc hold_setup_keep {stage_margin earlier_stage earlier_margin} {
  global design_dir margins
  set channel [open $design_dir/$earlier_stage/timing.tsv r]
  set worst ""
  foreach line [lrange [split [read $channel] \n] 1 end] {
    lassign [split $line \t] corner check clock slack
    if {$corner eq "SS" && $check eq "setup" && [string is double -strict $slack] &&
        ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  close $channel
  if {$worst eq ""} {
    error "hold_setup_keep: no SS setup slack in $design_dir/$earlier_stage/timing.tsv"
  }
  set keep [expr {max($stage_margin, $worst - $earlier_margin + $margins(hold_setup_headroom))}]
  puts [format "repair keeps %.1f ps of setup (%s ended at %.1f ps, margin %.0f ps)" \
          $keep $earlier_stage $worst $earlier_margin]
  return $keep
}

# ----------------------------------------------------------------------------
# Hold repair at both corners, for shift paths too
# ----------------------------------------------------------------------------
# scan_en is freed from its case analysis meanwhile, so that the scan paths
# of shift mode get hold buffers as well. Fractional-drive hold buffers are
# allowed here alone, SLVT never. Hold repair keeps the stage's setup margin.
proc repair_hold {hold_margin setup_margin} {
  global tech
  unset_case_analysis [get_ports scan_en]
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  unset_dont_use $tech(hold_cells)
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $tech(dont_use)
  set_case_analysis 0 [get_ports scan_en]
  guard_slvt_share
}

# ----------------------------------------------------------------------------
# Worst setup and hold slack per clock and corner, to STAGE/timing.tsv
# ----------------------------------------------------------------------------
proc write_stage_timing {stage_dir} {
  set channel [open $stage_dir/timing.tsv w]
  puts $channel "corner\tcheck\tclock\tslack_ps\ttns_ps"
  foreach corner $::stage_corners {
    foreach {check delay} {setup max hold min} {
      foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set paths [find_timing_paths -path_delay $delay -corner $corner \
                     -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max 0 -path_group $clock_name]
        set tns 0.0
        foreach path $paths {
          set tns [expr {$tns + [get_property $path slack]}]
        }
        set worst [find_timing_paths -path_delay $delay -corner $corner \
                     -group_path_count 1 -path_group $clock_name]
        set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
        puts $channel [format "%s\t%s\t%s\t%s\t%.1f" $corner $check $clock_name $slack $tns]
      }
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Save a stage: database, DEF, netlist and constraints
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so a stage is saved before it
proc save_stage {stage} {
  global design_dir
  set stage_dir $design_dir/$stage
  file mkdir $stage_dir
  write_db      $stage_dir/qpe.odb
  write_def     $stage_dir/qpe.def
  write_verilog $stage_dir/qpe.v
  write_sdc     $stage_dir/qpe.sdc

  # Threshold-voltage count
  set ::out_root $design_dir
  report_vt_share $stage
}
