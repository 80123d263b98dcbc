# ============================================================================
# extract.tcl : OpenRCX extraction of a routed stage to SPEF
# ============================================================================
#
# Reads:  QPE_TECH/tech.tcl, QPE_BUILD/STAGE/qpe.def
# Writes: QPE_BUILD/STAGE/qpe.spef
#
# Runs in OpenROAD itself: the layer RC is fitted to OpenRCX, whose result
# the router's own extractor does not reproduce.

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

# Extraction
set_thread_count 4
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $stage_dir/qpe.spef
