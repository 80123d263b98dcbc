# ============================================================================
# stage_timing.tcl : worst slack per clock and corner of a stage
# ============================================================================
#
# Reads:  QPE_BUILD/STAGE/qpe.odb, and qpe.spef where the stage is routed
# Writes: QPE_BUILD/STAGE/timing.tsv

source [file join [file dirname [info script]] read_stage.tcl]
set stage $::env(STAGE)
read_stage $stage

# extracted parasitics once routed
set spef $design_dir/$stage/qpe.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_stage_timing $design_dir/$stage
report_worst_slack -max
report_worst_slack -min
