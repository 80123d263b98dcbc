# ============================================================================
# read_design.tcl : libraries and LEF for every stage
# ============================================================================
#
# Reads: $env(QPE_TECH)/tech.tcl, flow/settings.tcl, the LEF and
#        Liberty that tech.tcl names

source $env(QPE_TECH)/tech.tcl
source flow/settings.tcl

# Eight threads, pinned so that runs repeat
set_thread_count 8

# Technology and cells
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
  read_lef $lef
}

# Slow corner, every flavour; the macros' only view
foreach lib [concat $tech(libs_SS) $tech(macro_libs)] {
  read_liberty $lib
}
