# ============================================================
# pins.tcl  Engine pins on the spine edge, over the south row's macros
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir pdn.odb]

# Every pin is on the south edge, which faces the spine in the north
# row and, mirrored, in the south row. core_clk takes the M5 track
# nearest the middle of the edge.
#
# Pins stand only over the south row's macros, never over a channel and
# never under an M5 supply strap, so each pin's net runs straight north
# on its own M5 track over the macro and leaves the macros' M4 pin edges
# and the channels to the macros' own nets. In run R21 the pin column
# (x 57 to 115 um at 0.192 um pitch) crossed three channels and some
# pins lay under straps (ctl_iter_max[1] at 93.5 um below the VDD strap
# at 93.27 to 93.39 um): their nets jogged on M4 below the macros, and
# 484 M4 shorts remained there at sign-off. The pins therefore follow
# the supply grid and the macros, and this stage runs after the grid.
set block      [ord::get_db_block]
set die_side   [expr {[[$block getDieArea] xMax] / 1000.0}]
set core       [$block getCoreArea]
set core_x0    [expr {[$core xMin] / 1000.0}]
set core_x1    [expr {[$core xMax] / 1000.0}]
set core_y0    [expr {[$core yMin] / 1000.0}]
set track0     0.012
set track      0.048
# Three M5 tracks a pin: two free tracks between neighbours.
set slot_pitch 0.144
set pin_size   {0.024 0.192}
# A pin's centre stays this far from a macro's outer edge and from a
# supply strap's centre (half the strap, half the pin, the spacing and one
# free track). The edge that holds a macro's M4 pins needs more: in trial
# R23, with 0.5 um, the nets of the pins 0.5 to 1.3 um west of bank 10's
# pin edge (x 94.76 um) met the bank's own pin access on M4 and M2 below
# the bank, and left 40 of the router's 351 violations and most of the
# LVS shorts there. 2.0 um keeps about 40 M5 tracks beside each pin edge
# for the bank's own wires.
set edge_margin     0.5
set pin_edge_margin 2.0
set strap_margin    0.144

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# ------------------------------------------------------------
# Free M5 tracks over the south row
# ------------------------------------------------------------
# Macros that touch the core's south edge, merged where they abut (the
# middle pair stands back to back with no channel between).
# Each span keeps the margin of its two ends: the wider one where the
# end macro's signal pins are on that edge.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} { error "pins: [$inst getName] has no signal pin" }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] / 1000.0 > $core_y0 + 0.1} continue
  set side [pin_side $inst]
  lappend spans [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] \
    [expr {$side eq "west" ? $pin_edge_margin : $edge_margin}] \
    [expr {$side eq "east" ? $pin_edge_margin : $edge_margin}]]
}
set spans  [lsort -real -index 0 $spans]
set merged {}
foreach span $spans {
  lassign $span x0 x1 m0 m1
  if {[llength $merged] && $x0 <= [lindex $merged end 1] + 0.05} {
    lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    lset merged end 3 $m1
  } else {
    lappend merged [list $x0 $x1 $m0 $m1]
  }
}
if {[llength $merged] == 0} {
  error "pins: no macro on the south edge"
}

# M5 supply straps that reach the south part of the core.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      if {[$wire yMin] / 1000.0 > $core_y0 + 40} continue
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2000.0}]
    }
  }
}
if {[llength $straps] == 0} {
  error "pins: no M5 supply strap found; this stage runs after the grid"
}

proc usable {x} {
  global merged straps strap_margin
  set inside 0
  foreach span $merged {
    lassign $span x0 x1 m0 m1
    if {$x >= $x0 + $m0 && $x <= $x1 - $m1} {
      set inside 1
      break
    }
  }
  if {!$inside} { return 0 }
  foreach strap $straps {
    if {abs($x - $strap) < $strap_margin} { return 0 }
  }
  return 1
}

# Slots are chosen outwards from the clock's track, each at least one
# slot pitch from the last.
set clock_x [expr {$track0 + round(($die_side / 2 - $track0) / $track) * $track}]
if {![usable $clock_x]} {
  error "pins: the middle track at x = $clock_x um is not over a macro or is under a strap"
}
set tracks_total [expr {int($die_side / $track)}]
proc slots_from {start direction} {
  global track0 track slot_pitch tracks_total
  set slots {}
  set last $start
  set index [expr {round(($start - $track0) / $track) + $direction}]
  for {} {$index >= 0 && $index < $tracks_total} {incr index $direction} {
    set x [expr {$track0 + $index * $track}]
    if {abs($x - $last) < $slot_pitch - 1e-6} continue
    if {![usable $x]} continue
    lappend slots $x
    set last $x
  }
  return $slots
}
set west_slots [slots_from $clock_x -1]
set east_slots [slots_from $clock_x 1]

set taken {}
proc place_at {pin x} {
  global pin_size taken
  set y [expr {[lindex $pin_size 1] / 2}]
  place_pin -pin_name $pin -layer M5 -pin_size $pin_size -location [list $x $y] \
    -force_to_die_boundary
  dict set taken [format %.3f $x] $pin
}

# ------------------------------------------------------------
# Functional pins around the clock
# ------------------------------------------------------------
# The load stream comes from the west along the spine and the frame
# stream leaves to the east, so loads sit west of the clock and
# frames east of it, in the same order as before: the first load pin
# farthest west.
set west_of_clock [concat \
  [ports ld_data*] ld_valid ld_desc ld_last ld_err core_rst_n test_mode scan_en]
set east_of_clock [concat \
  ctl_busy ctl_stat_clear [ports ctl_iter_max*] \
  hd_req hd_grant hd_credit hd_valid hd_last [ports hd_keep*] [ports hd_user*] [ports hd_data*]]
if {[llength $west_of_clock] > [llength $west_slots] ||
    [llength $east_of_clock] > [llength $east_slots]} {
  error "pins: [llength $west_slots] slots west and [llength $east_slots] east of the clock for [llength $west_of_clock] and [llength $east_of_clock] pins"
}

place_at core_clk $clock_x
set count [llength $west_of_clock]
for {set i 0} {$i < $count} {incr i} {
  place_at [lindex $west_of_clock $i] [lindex $west_slots [expr {$count - 1 - $i}]]
}
set count [llength $east_of_clock]
for {set i 0} {$i < $count} {incr i} {
  place_at [lindex $east_of_clock $i] [lindex $east_slots $i]
}

# ------------------------------------------------------------
# Scan pins
# ------------------------------------------------------------
# Chain i runs in the i-th strip from west to east, so its two pins go
# to the free slots nearest the strip's middle.
set free [lsort -real [concat \
  [lrange $west_slots [llength $west_of_clock] end] \
  [lrange $east_slots [llength $east_of_clock] end]]]
set chains [llength [ports scan_in*]]
set strip  [expr {($core_x1 - $core_x0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {$core_x0 + ($chain + 0.5) * $strip}]
  foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[llength $free] == 0} {
      error "pins: no free slot left for $pin"
    }
    set best 0
    for {set i 1} {$i < [llength $free]} {incr i} {
      if {abs([lindex $free $i] - $target) < abs([lindex $free $best] - $target)} { set best $i }
    }
    place_at $pin [lindex $free $best]
    set free [lreplace $free $best $best]
  }
}

# ------------------------------------------------------------
# Check
# ------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: not placed: $unplaced"
}
set xs [lsort -real [dict keys $taken]]
puts "pins: [dict size $taken] pins over [llength $merged] south macro spans from x = [lindex $xs 0] to [lindex $xs end] um, core_clk at x = $clock_x um"

write_db [file join $build_dir pins.odb]
