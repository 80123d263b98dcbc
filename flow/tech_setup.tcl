# ============================================================================
# tech_setup.tcl : technology set-up generated from the installed kit
# ============================================================================
#
# Reads:  the ASAP7 platform under $FLOW_HOME/platforms/asap7
# Writes: OUT/lef, OUT/lib, OUT/cells/*.txt, OUT/tech.tcl, OUT/tech.mk,
#         OUT/manifest.tsv
# Checks: every cell named in a list exists in the kit
#
# Usage:  tclsh flow/tech_setup.tcl OUT

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
  puts stderr "usage: tclsh tech_setup.tcl OUT"
  exit 2
}
if {![info exists env(FLOW_HOME)]} {
  puts stderr "tech_setup: FLOW_HOME is not set"
  exit 2
}
set kit_dir  [file join $env(FLOW_HOME) platforms asap7]
set kit_lib  [file join $kit_dir lib NLDM]
set kit_lef  [file join $kit_dir lef]

file delete -force $out_dir
file mkdir $out_dir/lef $out_dir/lib $out_dir/cells

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------
set flavours    {R L SL}
set lib_tag     {R RVT L LVT SL SLVT}
set corners     {SS TT FF}
set macros      {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256}

set manifest [open $out_dir/manifest.tsv w]
puts $manifest "file\tkit_source"

proc copy_from_kit {source target_dir} {
  global manifest
  set target [file join $target_dir [file tail $source]]
  set resolved $source
  while {[file type $resolved] eq "link"} {
    set resolved [file normalize [file join [file dirname $resolved] [file readlink $resolved]]]
  }
  file copy -force $resolved $target
  puts $manifest "$target\t$resolved"
  return $target
}

set tech_lef [copy_from_kit $kit_lef/asap7_tech_1x_201209.lef $out_dir/lef]
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs [copy_from_kit $kit_lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef $out_dir/lef]
}
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs [copy_from_kit $kit_lef/$macro.lef $out_dir/lef]
}

# Liberty by corner and threshold voltage
array set libs {}
foreach corner $corners {
  foreach flavour $flavours {
    set vt [dict get $lib_tag $flavour]
    set files [glob -nocomplain \
      $kit_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $kit_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    if {[llength $files] != 5} {
      puts stderr "tech_setup: kit Liberty incomplete for $vt $corner"
      exit 1
    }
    set libs($corner,$flavour) {}
    foreach file [lsort $files] {
      lappend libs($corner,$flavour) [copy_from_kit $file $out_dir/lib]
    }
  }
}

# The macros have one typical view, used at every corner with a derate
set macro_libs {}
foreach macro $macros {
  lappend macro_libs [copy_from_kit $kit_lib/$macro.lib $out_dir/lib]
}

set rc_file     [copy_from_kit $kit_dir/setRC.tcl $out_dir]
set tracks_file [copy_from_kit $kit_dir/openRoad/make_tracks.tcl $out_dir]
set rcx_rules   [copy_from_kit $kit_dir/rcx_patterns.rules $out_dir]
close $manifest

# ----------------------------------------------------------------------------
# Cell names of the kit
# ----------------------------------------------------------------------------
proc read_text {path} {
  set channel [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

set kit_cells {}
foreach key [array names libs] {
  foreach file $libs($key) {
    foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $file]] {
      dict set kit_cells $name 1
    }
  }
}
set kit_cells [lsort [dict keys $kit_cells]]

proc cells_matching {pattern} {
  global kit_cells
  return [lsearch -all -inline -regexp $kit_cells $pattern]
}

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------

# Fractional drive: a drive strength with a fraction, such as xp33 or x1p5
set fractional   [cells_matching {x[0-9]*p[0-9]+[A-Za-z]*_ASAP7_75t_(R|L|SL)$}]

# Flops without a scan twin, and the kit's multi-bit views
set no_scan_twin [cells_matching {^(DFFHQx4|DFFLQx4|DFFASRHQNx1|DFFHQN[VH][0-9]*X)}]

# Hold buffers: the kit's HB cells and BUFx2, never SLVT
set hold_cells   [cells_matching {^(HB[1-4]xp67|BUFx2)_ASAP7_75t_(R|L)$}]

set dont_use [lsort -unique [concat $fractional $no_scan_twin]]
set dont_use [lsearch -all -inline -not -exact $dont_use {}]

# Synthesis bars scan flops and latches too, and every SLVT cell
set slvt_cells   [cells_matching {_ASAP7_75t_SL$}]
set scan_flops   [cells_matching {^SDF}]
set latches      [cells_matching {^(DHL|DLL)}]
set dont_use_synthesis [lsort -unique [concat $dont_use $slvt_cells $scan_flops $latches]]

# Clock tree: LVT buffers and inverters of x4 and up, whole drives only
set clock_cells {}
foreach cell [cells_matching {^(BUF|INV|CKINVDC)x[0-9]+f?_ASAP7_75t_L$}] {
  regexp {x([0-9]+)} $cell match drive
  if {$drive >= 4} {
    lappend clock_cells $cell
  }
}

set clock_gate_cells [cells_matching {^ICGx[0-9]+_ASAP7_75t_(R|L)$}]
set lockup_cells     [cells_matching {^DLLx1_ASAP7_75t_(R|L)$}]
set tap_cells        [cells_matching {^TAPCELL_ASAP7_75t_R$}]
set fill_cells       {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R
                      DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R
                      DECAPx10_ASAP7_75t_R}

# Tap and fill cells have no Liberty timing: take them from the LEF
set lef_text [read_text [lindex $cell_lefs 0]]
foreach cell [concat TAPCELL_ASAP7_75t_R $fill_cells] {
  if {![regexp "MACRO $cell\\s" $lef_text]} {
    puts stderr "tech_setup: $cell is not in the kit LEF"
    exit 1
  }
}
set tap_cells TAPCELL_ASAP7_75t_R

# Scan twins: each plain positive-edge flop and its scan flop of like drive
set scan_map {}
foreach flavour $flavours {
  foreach drive {1 2 3} {
    set plain DFFHQNx${drive}_ASAP7_75t_$flavour
    set scan  SDFHx${drive}_ASAP7_75t_$flavour
    if {[lsearch -exact $kit_cells $plain] >= 0 && [lsearch -exact $kit_cells $scan] >= 0} {
      lappend scan_map "$plain $scan"
    }
  }
}

proc write_list {path items} {
  set channel [open $path w]
  foreach item $items {
    puts $channel $item
  }
  close $channel
}

write_list $out_dir/cells/dont_use.txt           $dont_use
write_list $out_dir/cells/dont_use_synthesis.txt $dont_use_synthesis
write_list $out_dir/cells/hold.txt               $hold_cells
write_list $out_dir/cells/clock.txt              $clock_cells
write_list $out_dir/cells/clock_gate.txt         $clock_gate_cells
write_list $out_dir/cells/lockup.txt             $lockup_cells
write_list $out_dir/cells/tap.txt                $tap_cells
write_list $out_dir/cells/fill.txt               $fill_cells
write_list $out_dir/cells/scan_map.txt           $scan_map
write_list $out_dir/cells/kit_cells.txt          $kit_cells

# ----------------------------------------------------------------------------
# Settings for the layout stages
# ----------------------------------------------------------------------------
set settings [open $out_dir/tech.tcl w]
puts $settings "# generated by tech_setup.tcl from $kit_dir"
puts $settings "set tech(dir)            [list $out_dir]"
puts $settings "set tech(tech_lef)       [list $tech_lef]"
puts $settings "set tech(cell_lefs)      [list $cell_lefs]"
puts $settings "set tech(macro_lefs)     [list $macro_lefs]"
foreach corner $corners {
  set corner_libs {}
  foreach flavour $flavours {
    set corner_libs [concat $corner_libs $libs($corner,$flavour)]
  }
  puts $settings "set tech(libs_$corner)        [list $corner_libs]"
}
puts $settings "set tech(macro_libs)     [list $macro_libs]"
puts $settings "set tech(rc_file)        [list $rc_file]"
puts $settings "set tech(tracks_file)    [list $tracks_file]"
puts $settings "set tech(rcx_rules)      [list $rcx_rules]"
puts $settings "set tech(site)           asap7sc7p5t"
puts $settings "set tech(signal_layers)  M2-M7"
puts $settings "set tech(clock_layers)   M4-M7"
puts $settings "set tech(rail_layers)    {M1 M2}"
puts $settings "set tech(supply_layers)  {M8 M9}"
puts $settings "set tech(dont_use)       [list $dont_use]"
puts $settings "set tech(hold_cells)     [list $hold_cells]"
puts $settings "set tech(clock_cells)    [list $clock_cells]"
puts $settings "set tech(clock_gate)     ICGx1_ASAP7_75t_R"
puts $settings "set tech(lockup_cell)    DLLx1_ASAP7_75t_R"
puts $settings "set tech(tap_cell)       TAPCELL_ASAP7_75t_R"
puts $settings "set tech(fill_cells)     [list $fill_cells]"
puts $settings "set tech(scan_map)       [list $scan_map]"
close $settings

# Synthesis reads RVT and LVT at the slow corner, the macros last
set synthesis_libs {}
foreach flavour {R L} {
  set synthesis_libs [concat $synthesis_libs $libs(SS,$flavour)]
}
set make_settings [open $out_dir/tech.mk w]
puts $make_settings "# generated by tech_setup.tcl"
puts $make_settings "TECH_SYNTH_LIBS := $synthesis_libs $macro_libs"
puts $make_settings "TECH_LEFS := $tech_lef $cell_lefs $macro_lefs"
close $make_settings

puts "tech_setup: [llength $kit_cells] kit cells, [llength $dont_use] barred,\
  [llength $dont_use_synthesis] barred in synthesis, [llength $clock_cells] clock cells,\
  [llength $hold_cells] hold cells"
