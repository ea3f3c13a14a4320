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

# Segments of the signal wires on one layer that reach below a height
# (database units), as rectangles {x0 y0 x1 y1} of the layer's width,
# each from its lower end, with room for a via there, to that height.
# Segments on the track of a pin of their own net are left out, since
# the pin is written there; a segment of another net on a pin's track,
# a segment across the layer's direction, a supply wire or a patch in
# the strip stops the script.
proc strip_wire_rects {block layer_name limit} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set half  [expr {[$layer getWidth] / 2}]
  set pin_nets {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name || [$box yMin] >= $limit} continue
        dict set pin_nets [expr {([$box xMin] + [$box xMax]) / 2}] [[$bterm getNet] getName]
      }
    }
  }
  set rects {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box yMin] < $limit} {
            error "abstract: supply wire of [$net getName] on $layer_name in the pin strip"
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    set previous_layer ""
    # Opcodes of dbWireDecoder: 0 path, 1 junction, 2 short, 3 virtual
    # wire, 4 point, 5 point with extension, 6 via, 7 technology via,
    # 8 patch, 12 end.
    while {[set opcode [$decoder next]] != 12} {
      set current [$decoder getLayer]
      set current [expr {$current eq "NULL" ? "" : [$current getName]}]
      switch -- $opcode {
        0 - 2 - 3 {
          set previous {}
          set previous_layer $current
        }
        1 {
          set previous [lrange [$decoder getPoint] 0 1]
          set previous_layer $current
        }
        4 - 5 {
          set point [lrange [$decoder getPoint] 0 1]
          if {$previous ne {} && $current eq $previous_layer && $current eq $layer_name} {
            lassign $previous x0 y0
            lassign $point x1 y1
            # Down to the lower end's via, whose M5 enclosure (VIA45)
            # reaches 0.023 um below the point, against the wire's 0.012.
            set bottom [expr {min($y0, $y1) - 2 * $half}]
            if {$bottom < $limit} {
              if {$x0 != $x1} {
                error "abstract: [$net getName] runs across $layer_name in the pin strip"
              }
              if {[dict exists $pin_nets $x0]} {
                if {[dict get $pin_nets $x0] ne [$net getName]} {
                  error "abstract: [$net getName] on the pin track of [dict get $pin_nets $x0] at x $x0"
                }
              } else {
                lappend rects [list [expr {$x0 - $half}] [expr {max($bottom, 0)}] [expr {$x0 + $half}] $limit]
              }
            }
          }
          set previous $point
          set previous_layer $current
        }
        6 - 7 {
          set previous_layer $current
        }
        8 {
          if {$current eq $layer_name && $previous ne {} && [lindex $previous 1] < $limit + $half} {
            error "abstract: patch on $layer_name of [$net getName] in the pin strip"
          }
        }
      }
    }
    rename $decoder ""
  }
  return [lsort -unique $rects]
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
  set dbu   [[ord::get_db_block] getDefUnits]
  set die   [[ord::get_db_block] getDieArea]
  set width [format %.3f [expr {[$die xMax] / 1000.0}]]
  set height [format %.3f [expr {[$die yMax] / 1000.0}]]
  set section "\n  OBS\n"
  foreach layer {LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5} {
    set bottom [expr {$layer eq "M5" ? "0.2" : "0"}]
    append section "    LAYER $layer ;\n     RECT  0 $bottom $width $height ;\n"
  }
  # The engine's own M5 wires inside that strip. The router of the
  # engine may run a net on M5 below 0.2 um on a track that holds no
  # pin; with the strip open there, run R44's top dropped a via from M6
  # onto such a wire (u_engine_4's ld_data[71], 0.384 um east of its pin)
  # and shorted two nets, which only LVS found. Each such wire is written
  # as an obstruction of its own width and true extent, from its end to
  # the obstruction above, so the top keeps the kit's spacing to it and
  # still reaches every pin on its own track.
  set strip_rects [strip_wire_rects [ord::get_db_block] M5 [expr {int(0.2 * $dbu)}]]
  foreach rect $strip_rects {
    append section [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
  }
  puts "abstract: [llength $strip_rects] engine M5 wires in the south pin strip written as obstructions"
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
