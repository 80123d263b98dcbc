# ============================================================================
# extract.tcl : extraction of a routed stage to SPEF
# ============================================================================
#
# Reads:  QPE_TECH/tech.tcl, QPE_BUILD/STAGE/qpe.odb, the kit's extraction
#         rules
# Writes: QPE_BUILD/STAGE/qpe.spef
# Checks: the extraction finds no open or short (it stops on one)
#
# Runs in the layout tool, as every stage does. Its extractor is not
# OpenRCX: on run11's final block it read 7.5% more wire capacitance than
# sign-off's OpenRCX (M2 +16%, M7 -3%), setup 15.5 ps lower at SS and hold
# 4.4 ps higher at FF. None of its extraction settings reproduced OpenRCX.

source [file join [file dirname [info script]] read_stage.tcl]
read_stage $::env(STAGE)

# The technology LEF gives the cuts no resistance, so the extraction would
# take the rules file's. The kit's layer RC file gives each cut's (17.2 ohm
# on V1 to V3), which sign-off's extraction uses too.
set channel [open $tech(rc_file) r]
foreach {line cut kohm} [regexp -all -inline -line \
    {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $channel]] {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kohm}]
}
close $channel
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $design_dir/$::env(STAGE)/qpe.spef
