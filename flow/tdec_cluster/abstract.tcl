# ============================================================
# abstract.tcl  Cluster LEF and timing model for the chip
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir final.odb]
source $rc_script

set views_dir [file join $build_dir views]
file mkdir $views_dir

# The obstructions are written as whole-die rectangles on the implant
# layers and M1 to M6, and on M7 everywhere but one opening per reserved
# track, so the chip can route on the tracks the flow kept free. M8 and
# M9 stay as write_abstract_lef gives them. The reserved tracks are the
# full-height M7 obstructions placed by rules.tcl. Each opening is the
# track's wire and the M7 spacing on both sides (0.096 um).
if {$corner eq "SS"} {
  set lef [file join $views_dir tdec_cluster.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set obs [string first "\n  OBS\n" $text]
  set end [string first "\n  END\nEND tdec_cluster\n" $text $obs]
  if {$obs < 0 || $end < 0} {
    error "abstract: no obstruction section in $lef"
  }

  set block  [ord::get_db_block]
  set m7     [[[ord::get_db] getTech] findLayer M7]
  set die    [$block getDieArea]
  set width  [format %.3f [expr {[$die xMax] / 1000.0}]]
  set height [format %.3f [expr {[$die yMax] / 1000.0}]]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $reserved] == 0} {
    error "abstract: no reserved M7 tracks in [file join $build_dir final.odb]"
  }
  set reserved [lsort -integer -unique $reserved]

  # Whole-die layers
  set whole_layers {LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6}
  set section "\n  OBS\n"
  foreach layer $whole_layers {
    append section "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
  }

  # M7 between the openings
  set half [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set left [$die xMin]
  append section "    LAYER M7 ;\n"
  foreach x $reserved {
    if {$x - $half > $left} {
      append section [format "     RECT  %.3f 0 %.3f %s ;\n" [expr {$left / 1000.0}] \
        [expr {($x - $half) / 1000.0}] $height]
    }
    set left [expr {$x + $half}]
  }
  if {$left < [$die xMax]} {
    append section [format "     RECT  %.3f 0 %s %s ;\n" [expr {$left / 1000.0}] $width $height]
  }

  # Remaining layers as written
  set keep 0
  set kept {}
  foreach line [split [string range $text [expr {$obs + 7}] $end] "\n"] {
    if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
      set keep [expr {$layer ni [concat $whole_layers M7]}]
      if {$keep} { lappend kept $layer }
    }
    if {$keep && $line ne ""} {
      append section "$line\n"
    }
  }
  if {"M8" ni $kept || "M9" ni $kept} {
    error "abstract: no M8 or M9 obstruction in $lef"
  }
  append section "  END\nEND tdec_cluster\nEND LIBRARY\n"

  set channel [open $lef w]
  puts -nonewline $channel "[string range $text 0 [expr {$obs - 1}]]$section"
  close $channel
  puts "abstract: [llength $reserved] M7 openings of [format %.3f [expr {2 * $half / 1000.0}]] um"
}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------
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

# ------------------------------------------------------------
# Timing model
# ------------------------------------------------------------
# One corner per session, from the SDC without port drivers, as for the
# engine.
set ::abstract_views   1
set ::clock_tree_built 1
read_sdc_strictly $func_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name tdec_cluster_$role -cell_name tdec_cluster \
  [file join $views_dir tdec_cluster_$role.lib]
