# ============================================================================
# check_tech.tcl : the technology set-up only tightens the kit
# ============================================================================
#
# Reads:  SETUP/manifest.tsv, SETUP/tech.tcl, SETUP/cells/*.txt, and the
#         kit under $FLOW_HOME/platforms/asap7
# Writes: one line per failed rule, and a closing count
# Checks: copies equal the kit; layers within the kit's range; listed
#         cells exist; fractional, no-twin and SLVT cells barred where the
#         set-up says; clock cells LVT x4 and up; hold cells never SLVT
#
# Usage:  tclsh flow/check_tech.tcl SETUP

set setup_dir [lindex $argv 0]
set kit_dir   [file join $env(FLOW_HOME) platforms asap7]
set failures 0
set checks 0

proc rule {ok text} {
  global failures checks
  incr checks
  if {!$ok} {
    incr failures
    puts "FAIL $text"
  }
}

proc read_text {path} {
  set channel [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  return $text
}

proc read_list {path} {
  if {![file exists $path]} {
    rule 0 "missing list $path"
    return {}
  }
  return [lsearch -all -inline -not -exact [split [read_text $path] "\n"] {}]
}

# ----------------------------------------------------------------------------
# Copies equal their kit sources, which lie in the kit
# ----------------------------------------------------------------------------
set manifest [lrange [split [string trim [read_text $setup_dir/manifest.tsv]] "\n"] 1 end]
rule [expr {[llength $manifest] > 0}] "empty manifest"
foreach line $manifest {
  lassign [split $line "\t"] copy source
  rule [string match [file normalize $kit_dir]/* [file normalize $source]] "$copy comes from outside the kit: $source"
  if {![file exists $copy] || ![file exists $source]} {
    rule 0 "$copy or its source is missing"
    continue
  }
  rule [expr {[read_text $copy] eq [read_text $source]}] "$copy differs from $source"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
source $setup_dir/tech.tcl

# The kit's routing range, from its platform settings
set config [read_text $kit_dir/config.mk]
regexp {MIN_ROUTING_LAYER\s*\?=\s*(M\d)} $config match kit_min
regexp {MAX_ROUTING_LAYER\s*\?=\s*(M\d)} $config match kit_max
proc layer_number {name} {
  return [string range $name 1 end]
}
proc layer_range {text} {
  lassign [split $text -] low high
  return [list [layer_number $low] [layer_number $high]]
}
lassign [layer_range $tech(signal_layers)] signal_low signal_high
lassign [layer_range $tech(clock_layers)] clock_low clock_high
rule [expr {$signal_low >= [layer_number $kit_min] && $signal_high <= [layer_number $kit_max]}] \
  "signal layers $tech(signal_layers) leave the kit's $kit_min-$kit_max"
rule [expr {$clock_low >= $signal_low && $clock_high <= $signal_high}] \
  "clock layers $tech(clock_layers) leave the signal layers"
foreach layer $tech(supply_layers) {
  rule [expr {[layer_number $layer] > $signal_high}] "supply layer $layer shares the signal layers"
}
set tech_lef [read_text $kit_dir/lef/asap7_tech_1x_201209.lef]
foreach layer [concat $tech(supply_layers) $tech(rail_layers)] {
  rule [regexp "\nLAYER $layer\\s*\n\\s*TYPE ROUTING" $tech_lef] "$layer is no routing layer of the kit"
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# The standard cells of the three flavours the flow reads; the kit's SRAM
# flavour and multi-bit views are never read
set kit_cells {}
foreach path [glob $kit_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_*] {
  foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
    dict set kit_cells $name 1
  }
}
set cell_lef [read_text $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]

set dont_use      [read_list $setup_dir/cells/dont_use.txt]
set dont_use_syn  [read_list $setup_dir/cells/dont_use_synthesis.txt]
set hold_cells    [read_list $setup_dir/cells/hold.txt]
set clock_cells   [read_list $setup_dir/cells/clock.txt]
set tap_cells     [read_list $setup_dir/cells/tap.txt]
set fill_cells    [read_list $setup_dir/cells/fill.txt]

foreach cell [concat $dont_use $hold_cells $clock_cells] {
  rule [dict exists $kit_cells $cell] "$cell is not a kit cell"
}
foreach cell [concat $tap_cells $fill_cells] {
  rule [regexp "MACRO $cell\\s" $cell_lef] "$cell is not in the kit LEF"
}

foreach cell [dict keys $kit_cells] {
  # Fractional drive only for hold repair, which frees the hold list alone
  if {[regexp {x[0-9]*p[0-9]+[A-Za-z]*_ASAP7_75t_(R|L|SL)$} $cell]} {
    rule [expr {$cell in $dont_use}] "fractional $cell is usable"
  }
  # Flops with no scan twin
  if {[regexp {^(DFFHQx4|DFFLQx4|DFFASRHQNx1)_} $cell]} {
    rule [expr {$cell in $dont_use}] "$cell without a scan twin is usable"
  }
  # Synthesis maps to RVT and LVT only
  if {[string match *_ASAP7_75t_SL $cell]} {
    rule [expr {$cell in $dont_use_syn}] "SLVT $cell is usable in synthesis"
  }
}
foreach cell $dont_use {
  rule [expr {$cell in $dont_use_syn}] "$cell is barred in layout but not in synthesis"
}
foreach cell $tech(dont_use) {
  rule [expr {$cell in $dont_use}] "tech.tcl bars $cell, which the list does not"
}
foreach cell $dont_use {
  rule [expr {$cell in $tech(dont_use)}] "tech.tcl frees $cell"
}

# Clock tree: LVT buffers and inverters of x4 and up
rule [expr {[llength $clock_cells] > 0}] "no clock cells"
foreach cell [concat $clock_cells $tech(clock_cells)] {
  set whole [regexp {^(BUF|INV|CKINVDC)x([0-9]+)f?_ASAP7_75t_L$} $cell match kind drive]
  rule [expr {$whole && $drive >= 4}] "clock cell $cell is not an LVT buffer or inverter of x4 and up"
}

# Hold cells are never SLVT
foreach cell [concat $hold_cells $tech(hold_cells)] {
  rule [expr {![string match *_SL $cell]}] "hold cell $cell is SLVT"
}

puts "check_tech: $checks rules, $failures failed"
if {$failures > 0} {
  exit 1
}
