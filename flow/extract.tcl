# ============================================================================
# extract.tcl : OpenRCX extraction of a routed stage to SPEF
# ============================================================================
#
# Reads:  QPE_TECH/tech.tcl, the kit's layer RC file and extraction rules,
#         QPE_BUILD/STAGE/qpe.def
# Writes: QPE_BUILD/STAGE/qpe.spef
# Checks: the extraction finds no open or short (it stops on one)
#
# Runs in OpenROAD, whose OpenRCX is sign-off's extractor. laypnr's own
# extraction of run11's final block read 7.5% more wire capacitance (M2
# +16%, M7 -3%) and setup slack 15.5 ps lower at SS than OpenRCX on the
# same database; its hold slack at FF read 4.4 ps higher, the unsafe side.

set root_dir   [file dirname [file dirname [file normalize [info script]]]]
set tech_dir   [expr {[info exists ::env(QPE_TECH)]  ? $::env(QPE_TECH)  : "$root_dir/build/tech"}]
set design_dir [expr {[info exists ::env(QPE_BUILD)] ? $::env(QPE_BUILD) : "$root_dir/build/qpe"}]
set stage_dir  $design_dir/$::env(STAGE)
source $tech_dir/tech.tcl

# Technology and the routed stage
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
  read_lef $lef
}
read_def $stage_dir/qpe.def

# The technology LEF gives the cuts no resistance, so the extraction would
# take the rules file's. The kit's layer RC file gives each cut's (17.2 ohm
# on V1 to V3), which sign-off's extraction uses too.
set channel [open $tech(rc_file) r]
set cut_count 0
foreach {line cut kohm} [regexp -all -inline -line \
    {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $channel]] {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kohm}]
  incr cut_count
}
close $channel
if {$cut_count == 0} {
  puts "extract: no cut resistance in $tech(rc_file)"
  exit 1
}

# One model in the rules file serves every corner
set_thread_count 4
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $stage_dir/qpe.spef
