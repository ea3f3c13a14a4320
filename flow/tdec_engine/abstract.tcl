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

# The placed views go to a folder of their own, views/placed, which only
# the top's synthesis and CI's early check read. Written into views/
# itself, as before, they replaced the routed engine's views whenever
# they were made after them: run R35 then laid the top out on them, with
# the engine's clock pin loaded by its whole unbuilt tree (engine pins
# 1,690 to 1,890 ps from the corner pin at the tree stage).
if {$source eq "placed"} {
  set engine_dir [file join $engine_dir placed]
}

# The LEF blocks every layer the engine uses, so the top routes over
# it on M6 and M7 only.
file mkdir $engine_dir
# The obstructions are written as whole-die rectangles on every layer up
# to M5, rather than the bloated extent of what each database happens to
# use, so the LEF is the same from the clock-tree and the routed engine.
# The top laid out on one and signed off with the other then sees one LEF
# (run R17's macros check found 9 layers' obstructions changed). The M5
# obstruction starts at the pins' depth (0.192 um), so the top's M5 wires
# reach each pin on the south edge from outside the engine (run R7).
if {$corner eq "SS"} {
  set lef [file join $engine_dir tdec_engine.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set obs [string first "\n  OBS\n" $text]
  if {$obs < 0} {
    error "abstract: no obstruction section in $lef"
  }
  set die   [[ord::get_db_block] getDieArea]
  set width [format %.3f [expr {[$die xMax] / 1000.0}]]
  set height [format %.3f [expr {[$die yMax] / 1000.0}]]
  set section "\n  OBS\n"
  foreach layer {LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5} {
    set bottom [expr {$layer eq "M5" ? "0.2" : "0"}]
    append section "    LAYER $layer ;\n     RECT  0 $bottom $width $height ;\n"
  }
  append section "  END\nEND tdec_engine\nEND LIBRARY\n"
  set text "[string range $text 0 [expr {$obs - 1}]]$section"

  # Supply straps are written as 2.56 um pieces of one pin. The top's IR
  # analysis draws a block's current at the middle of each pin shape, so
  # a full-height strap put each strap's share of 143 mW at one point
  # (the top dropped 5.3% on VDD; with the pieces, 1.2%).
  set lines {}
  set supply 0
  foreach line [split $text "\n"] {
    if {[regexp {^  PIN (VDD|VSS)$} $line]} { set supply 1 }
    if {[regexp {^  END (VDD|VSS)$} $line]} { set supply 0 }
    if {$supply && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
      for {set y $y0} {$y < $y1 - 1e-6} {set y [expr {$y + 2.56}]} {
        lappend lines [format "%s%s %.3f %s %.3f ;" $indent $x0 $y $x1 [expr {min($y + 2.56, $y1)}]]
      }
      continue
    }
    lappend lines $line
  }
  set text [join $lines "\n"]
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
  # extract_parasitics does not annotate the timer by itself: without the
  # SPEF read back, every view and the engine's insertion figure were
  # timed with no wire at all (the engine's mean register arrival read
  # 220.6 ps at SS against 335.1 ps with the SPEF read back, in a probe on run
  # R31's engine; its sign-off reads 329.3 ps).
  set abstract_spef [file join $build_dir abstract_$corner.spef]
  write_spef $abstract_spef
  read_spef $abstract_spef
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
