# ============================================================================
# picture.tcl : placement picture drawn from a DEF
# ============================================================================
#
# Reads:  $env(QPE_TECH)/tech.tcl, $env(QPE_DEF)
# Writes: $env(QPE_PNG)
# Checks: nothing

source $env(QPE_TECH)/tech.tcl
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
  read_lef $lef
}
read_def $env(QPE_DEF)

# Cells and macros; the supply nets and the grid above M7 would hide them
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
  lappend hidden -display_option [list $control false]
}
set width [expr {[info exists env(QPE_WIDTH)] ? $env(QPE_WIDTH) : 2400}]
save_image -width $width {*}$hidden $env(QPE_PNG)
