# ============================================================
# check_floorplan.tcl  Placed level against floorplan and scan targets
# ============================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set level       $::env(LEVEL)
set database    [expr {[info exists ::env(ODB)] ? $::env(ODB) : \
  [file join $project_dir build $level placed.odb]}]
read_db $database

source [file join $project_dir flow common checks.tcl]
set block  [ord::get_db_block]
set misses 0

proc verdict {name ok detail} {
  global misses
  puts [format "%-4s  %-24s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} { incr misses }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

set die      [$block getDieArea]
set core     [$block getCoreArea]
set die_w    [um [$die dx]]
set die_h    [um [$die dy]]
set macros   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------
set utilization_target 52.0
set utilization_band   2.0
set keep_out           1.08
set pin_edge_clearance 4.0
set max_channel        12.0
if {$level eq "tdec_engine"} {
  set signal_top   M5
  set clock_target M4-M5
} else {
  set signal_top   M7
  set clock_target M6-M7
}

# ------------------------------------------------------------
# Utilization
# ------------------------------------------------------------
# Cells, taps and macros over the core, fill and decap left out.
if {$level eq "tdec_engine"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set core_area   [expr {[$core dx] * [$core dy] / 1e6}]
  set utilization [expr {100 * $used / $core_area}]
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
    [format "%.1f%% of %.0f um2, target %.0f%% +/- %.0f" $utilization $core_area \
      $utilization_target $utilization_band]
}

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------
if {$level eq "tdec_engine"} {
  verdict square [expr {$die_w == $die_h}] [format "%.2f x %.2f um" $die_w $die_h]
} else {
  verdict aspect [expr {abs($die_w / $die_h - 2.0) < 0.01}] [format "%.2f x %.2f um" $die_w $die_h]
}

# ------------------------------------------------------------
# Macro keep-outs and pin edges
# ------------------------------------------------------------
# No row may come within the keep-out of a macro, and the pin edge of
# every macro must face free space: another macro, or the core edge,
# at least pin_edge_clearance away.
set intruding 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    set gap_x [expr {max([$m xMin] - [$box xMax], [$box xMin] - [$m xMax])}]
    set gap_y [expr {max([$m yMin] - [$box yMax], [$box yMin] - [$m yMax])}]
    if {$gap_x < round($keep_out * 1000) - 1 && $gap_y < round($keep_out * 1000) - 1} {
      incr intruding
    }
  }
}
verdict keep-outs [expr {$intruding == 0}] "$intruding rows within $keep_out um of a macro"

proc pin_edge {inst} {
  set box   [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set sum 0
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set iterm [$inst getITerm $mterm]
    set pin [$iterm getBBox]
    incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr count
  }
  set centre [expr {$sum / max(1, $count)}]
  return [expr {abs($centre - $x0) < abs($centre - $x1) ? "west" : "east"}]
}

set blocked {}
if {$level eq "tdec_engine"} {
  foreach macro $macros {
    set box  [$macro getBBox]
    set edge [pin_edge $macro]
    set reach [expr {round($pin_edge_clearance * 1000)}]
    if {$edge eq "west"} {
      set x0 [expr {[$box xMin] - $reach}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $reach}]
    }
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
      lappend blocked [$macro getName]
      continue
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set o [$other getBBox]
      if {[$o xMin] < $x1 && $x0 < [$o xMax] && [$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]} {
        lappend blocked [$macro getName]
        break
      }
    }
  }
  verdict pin-edges [expr {[llength $blocked] == 0}] \
    "[expr {[llength $macros] - [llength $blocked]}] of [llength $macros] macros face $pin_edge_clearance um of free core [lrange $blocked 0 3]"

  # The macros on the core's west edge are MY and those on its east
  # edge R0, so their pins face the logic.
  set wrong {}
  foreach macro $macros {
    set box [$macro getBBox]
    set orientation [$macro getOrient]
    set west [expr {[$box xMin] - [$core xMin] < 2000}]
    set east [expr {[$core xMax] - [$box xMax] < 2000}]
    if {$west && $orientation ne "MY"} { lappend wrong [$macro getName] }
    if {$east && $orientation ne "R0"} { lappend wrong [$macro getName] }
  }
  verdict orientation [expr {[llength $wrong] == 0}] "west edge MY, east edge R0 [lrange $wrong 0 3]"
} else {
  # Engine slots: north row R0 with pins facing the spine, south row MX.
  set wrong {}
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    set north [expr {[$box yMin] > $centre_y}]
    if {$north && [$macro getOrient] ne "R0"} { lappend wrong [$macro getName] }
    if {!$north && [$macro getOrient] ne "MX"} { lappend wrong [$macro getName] }
  }
  verdict orientation [expr {[llength $wrong] == 0}] "north row R0, south row MX [lrange $wrong 0 3]"

  # Channels between neighbouring engines and to the spine.
  set widest 0.0
  foreach macro $macros {
    set box [$macro getBBox]
    set nearest_x 1e9
    set nearest_y 1e9
    foreach other $macros {
      if {$other eq $macro} continue
      set o [$other getBBox]
      if {[$o yMin] < [$box yMax] && [$box yMin] < [$o yMax] && [$o xMin] >= [$box xMax]} {
        set nearest_x [expr {min($nearest_x, [um [expr {[$o xMin] - [$box xMax]}]])}]
      }
      if {[$o xMin] < [$box xMax] && [$box xMin] < [$o xMax] && [$o yMin] >= [$box yMax]} {
        set nearest_y [expr {min($nearest_y, [um [expr {[$o yMin] - [$box yMax]}]])}]
      }
    }
    foreach gap [list $nearest_x $nearest_y] {
      if {$gap < 1e9} { set widest [expr {max($widest, $gap)}] }
    }
  }
  verdict channels [expr {$widest <= $max_channel}] [format "widest %.2f um, limit %.0f" $widest $max_channel]
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set distances [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}]]
  set side ""
  set best 1e12
  foreach {name distance} $distances {
    if {$distance < $best} { set best $distance; set side $name }
  }
  return $side
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {$level eq "tdec_engine"} {
    set expected south
  } elseif {[regexp {^m_axis_hd_} $name]} {
    set expected east
  } elseif {$name eq "core_clk"} {
    set expected [list south west]
  } else {
    set expected west
  }
  if {$side ni $expected} { lappend misplaced "$name:$side" }
}
verdict pin-sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 3]"

set clock [[$block findBTerm core_clk] getBBox]
if {$level eq "tdec_engine"} {
  set offset [um [expr {abs(([$clock xMin] + [$clock xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
  verdict clock-pin [expr {$offset <= 0.2}] [format "core_clk %.3f um from the middle of the south edge" $offset]
} else {
  set corner [um [expr {max([$clock xMin] - [$die xMin], [$clock yMin] - [$die yMin])}]]
  verdict clock-pin [expr {$corner <= 5.0}] [format "core_clk within %.2f um of the southwest corner" $corner]
}

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------
# Pins and supply wires stay within the level's layers, and the flow's
# rule step sets the same signal and clock ranges.
set tech [[ord::get_db] getTech]
set top_routing [[$tech findLayer $signal_top] getRoutingLevel]
set too_high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_routing} {
        lappend too_high [$bterm getName]
      }
    }
  }
}
if {$level eq "tdec_engine"} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[[$wire getTechLayer] getRoutingLevel] > $top_routing} { lappend too_high [$net getName] }
      }
    }
  }
}
verdict layers [expr {[llength $too_high] == 0}] "pins and supply wires up to $signal_top [lrange [lsort -unique $too_high] 0 3]"

source [file join $project_dir flow common rules.tcl]
verdict layer-settings [expr {$signal_layers eq "M2-$signal_top" && $clock_layers eq $clock_target}] \
  "signals $signal_layers, clock trunks $clock_layers"

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------
source [file join $project_dir scripts scan_chains.tcl]

puts "check_floorplan: $level, $misses misses"
if {$misses} {
  exit 1
}
