# ============================================================
# abstract.tcl  Engine LEF and timing model for the top
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
# ABSTRACT_SOURCE=placed or cts writes the views from that database, with
# parasitics estimated from placement, so the top's synthesis and early
# checks, or its layout, can start before the engine is routed.
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "final"}]
read_db [file join $build_dir $source.odb]
source $rc_script
source [file join $common_dir clock_tools.tcl]

# The LEF blocks every layer the engine uses, so the top routes over
# it on M6 and M7 only.
file mkdir $engine_dir
# The bloated M5 obstruction also covers the pins on the south edge,
# which the top can then reach only through it, and the top's global
# routing spent its iterations there (run R7). The obstruction is cut back
# to the pins' depth (0.192 um), so the top's M5 wires reach each pin from
# outside the engine. This assumes that the engine has no M5 shape below
# that line but its pins; a clash would show in the top's DRC and LVS of
# the merged GDS.
if {$corner eq "SS"} {
  set lef [file join $engine_dir tdec_engine.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set obs [string first "\n  OBS\n" $text]
  set tail [string range $text $obs end]
  if {$obs < 0 || ![regsub {(LAYER M5 ;\n\s+RECT\s+\S+\s+)0(\s)} $tail {\10.2\2} tail]} {
    error "abstract: no M5 obstruction from y = 0 found in $lef"
  }
  set text "[string range $text 0 [expr {$obs - 1}]]$tail"
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------
if {$source eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  source [file join $common_dir rules.tcl]
  estimate_parasitics -placement
}

# ------------------------------------------------------------
# Timing model
# ------------------------------------------------------------
# One corner per session: with several loaded, every view would get the
# slow clock-to-output. The SDC leaves out the port drivers, which
# write_timing_model would otherwise count into every arc.
set ::abstract_views   1
set ::clock_tree_built 1
read_sdc_strictly $func_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name tdec_engine_$role -cell_name tdec_engine \
  [file join $engine_dir tdec_engine_$role.lib]

# The top delays its own registers by the engine's mean insertion delay
# at the slow corner, so it is written beside the views.
if {$corner eq "SS" && $source ne "placed"} {
  set insertion [mean_register_arrival core_clk $sram_macros]
  set channel [open [file join $engine_dir tdec_engine_clock.txt] w]
  puts $channel [format %.1f $insertion]
  close $channel
  puts "abstract: mean register insertion delay $insertion ps"
}
