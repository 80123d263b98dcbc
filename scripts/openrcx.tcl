# ============================================================================
# openrcx.tcl : OpenRCX extraction of a routed DEF, for layout trials
# ============================================================================
#
# Reads:  DEF (a routed DEF of qpe), the kit's technology, cell and macro
#         LEFs and its extraction rules under $FLOW_HOME/platforms/asap7
# Writes: SPEF, one corner (the rules hold one model)
# Checks: openroad stops on a missing input
#
# Run with openroad. Requirement 3 fits the layer RC to OpenRCX's
# extraction. Sign-off extracts the final layout of a full run; a layout
# trial has no sign-off run, so its SPEF comes from here, with the same
# LEFs, rules and cut resistances. On run18's final layout this SPEF is
# compared with sign-off's own (record of run18, Section 3).

foreach name {DEF SPEF FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "openrcx: FAIL, $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
               asap7sc7p5t_28_SRAM_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef \
               fakeram7_128x64.lef fakeram7_64x256.lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(DEF)

# Cut resistances in ohms, as sign-off sets them
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
