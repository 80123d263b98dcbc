# ============================================================================
# synth.tcl : gatesyn synthesis of qpe
# ============================================================================
#
# Reads:  build/tech/tech.mk lists (Liberty, LEF), build/tech/cells,
#         constraints/qpe_func.sdc, the RTL named on the command line
# Writes: OUT/qpe.v, OUT/cells.txt, OUT/area.txt, OUT/report.txt,
#         OUT/stages, OUT/hints
# Checks: the netlist uses no barred cell (gatesyn refuses it)
#
# Usage:  gatesyn tools/synth.tcl TECH_DIR OUT_DIR SDC RTL_FILES..

set tech_dir [lindex $argv 0]
set out_dir  [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl      [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries: RVT and LVT at SS, macros last
# ----------------------------------------------------------------------------
set lib_files {}
foreach flavour {RVT LVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    lappend lib_files {*}[glob $tech_dir/lib/asap7sc7p5t_${family}_${flavour}_SS_*]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  lappend lib_files $tech_dir/lib/$macro.lib
}
read_liberty {*}$lib_files

read_lef $tech_dir/lef/asap7_tech_1x_201209.lef
read_lef $tech_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef $tech_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef {*}[glob $tech_dir/lef/fakeram*.lef]

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
set channel [open $tech_dir/cells/dont_use_synthesis.txt r]
set dont_use [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use -quiet $dont_use

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top qpe {*}$rtl

# Registers keep their names, polarity and equal or constant twins, so that
# the sign-off comparison with the RTL pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every clock gate is an instance of qpe_clock_gate in the RTL, which
# synthesis keeps; it infers none of its own
set_clock_gating -off

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/qpe.v
report_results          > $out_dir/report.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area      > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Cell count and area for the run table
set channel [open $out_dir/cells.txt r]
set usage [read $channel]
close $channel
if {![regexp {(\d+)\s+([0-9.]+)\s+cells} $usage match cell_count cell_area]} {
  error "synth: no cell count in $out_dir/cells.txt"
}
set summary [open $out_dir/summary.tsv w]
puts $summary "synth_cells\t$cell_count"
puts $summary "synth_area_um2\t$cell_area"
close $summary
