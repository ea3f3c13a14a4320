# ============================================================
# pdn.tcl  Engine power grid, M1 to M5
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir macros.odb]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------
# The M5 straps are the engine's supply pins. The top reaches them from
# M8 through via stacks whose M7 pad must miss the top's reserved M7
# tracks, which repeat every 0.256 um from x = 0.016 um. Every strap is
# therefore 0.12 um wide, the narrowest strap width above the minimum,
# and centred between two reserved tracks, on a pitch of 20 reserved
# tracks (5.12 um). Every macro, 8.36 um wide or more, is crossed by at
# least one strap of each supply.
set block      [ord::get_db_block]
set core_x0    [expr {[[$block getCoreArea] xMin] / 1000.0}]
set m5_width   0.12
set m5_pitch   5.12
set m5_centre  [expr {0.016 + 0.128}]
set m5_offset  [expr {$m5_centre + ceil(($core_x0 - $m5_centre) / 0.256) * 0.256 - $core_x0}]

# There are no M4 straps in the core. An M4 strap of either net blocks
# the M2 to M5 via stacks of the rails beside it, and pdngen then leaves
# rails unconnected in the channels between macros (PDN-0179). M4 is
# kept for signals and for access to the macros' pins.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------
# The macros' supply pins are M4 bars across their full width. The core
# grid's M5 straps pass over every macro and drop onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_macros \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------
# Channel straps
# ------------------------------------------------------------
# A rail in a channel between macros is cut at both halos, and the strap
# pitch can leave one of its nets fed from one end only. In run R17 the
# worst drop of both nets (1.30% and 0.92%) was at clock leaf buffers
# 4 um from the only strap of their net in such a channel. Every rail run
# longer than half a pitch without a strap of its own net gets one more
# M5 strap near its far end, with the same via stack as the grid's.
set half_pitch [expr {$m5_pitch / 2}]
set dbu        [$block getDbUnitsPerMicron]
set vias {}
foreach pattern {VIA23* VIA34* VIA45*} {
  foreach via [$block getVias] {
    if {[string match $pattern [$via getName]]} { lappend vias $via; break }
  }
}
if {[llength $vias] != 3} {
  error "pdn: the grid's M2 to M5 via stack was not found"
}

proc net_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

set all_straps {}
foreach name {VDD VSS} {
  foreach shape [net_shapes [$block findNet $name] M5] {
    lappend all_straps [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}]
  }
}

set added 0
foreach name {VDD VSS} {
  set net    [$block findNet $name]
  set straps {}
  foreach shape [net_shapes $net M5] {
    lappend straps [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}]
  }

  # Rail runs that need a strap, grouped by their x extent
  set runs {}
  foreach rail [net_shapes $net M2] {
    lassign $rail x0 y0 x1 y1
    set inside {}
    foreach x $straps {
      if {$x > $x0 && $x < $x1} { lappend inside $x }
    }
    set inside [lsort -integer $inside]
    if {![llength $inside]} continue
    foreach {end near} [list $x0 [lindex $inside 0] $x1 [lindex $inside end]] {
      if {abs($near - $end) > $half_pitch * $dbu} {
        dict lappend runs [list $x0 $x1 $end] [expr {($y0 + $y1) / 2}]
      }
    }
  }

  set swire [lindex [$net getSWires] 0]
  set width [expr {round($m5_width * $dbu)}]
  dict for {key rails} $runs {
    lassign $key x0 x1 end
    set grid   [expr {round(0.256 * $dbu)}]
    set origin [expr {round($m5_centre * $dbu)}]
    set target [expr {$end == $x0 ? $x0 + round(0.4 * $dbu) : $x1 - round(0.4 * $dbu)}]
    set x      [expr {$origin + round(double($target - $origin) / $grid) * $grid}]
    set inward [expr {$end == $x0 ? $grid : -$grid}]
    while {[lsearch -exact -integer [lmap strap $all_straps {expr {abs($strap - $x) < 0.36 * $dbu}}] 1] >= 0} {
      set x [expr {$x + $inward}]
    }
    lappend all_straps $x
    set rails  [lsort -integer $rails]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] \
      [expr {$x - $width / 2}] [expr {[lindex $rails 0] - $width / 2}] \
      [expr {$x + $width / 2}] [expr {[lindex $rails end] + $width / 2}] STRIPE
    foreach y $rails {
      foreach via $vias {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
    }
    incr added
  }
}
puts "pdn: $added channel straps added"

# ------------------------------------------------------------
# Straps just in front of a macro's pin edge
# ------------------------------------------------------------
# An M5 strap that runs less than a micron in front of a macro's pin
# edge takes the M5 tracks that the pins' wires leave by. In runs R24
# and R28 the VSS strap at x 111.248 um, 0.34 um in front of the pin
# edges of banks 5 and 11, left four M4 shorts there: the router reached
# those pins from M5 over the macro and ran M4 through the macro's own
# supply bars (four of R24's seven routing violations and its one LVS
# short, unchanged by a rerouting ECO). Such a strap is cut along the
# macro and its keep-out, where no rail crosses it; the rest of it keeps
# its via stacks.
set keepout [expr {round(1.08 * $dbu)}]
set front   [expr {round(1.0 * $dbu)}]
set m5      [[ord::get_db_tech] findLayer M5]
set cuts    0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set xs   {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend xs [[$iterm getBBox] xMin]
  }
  if {![llength $xs]} continue
  # Pins on the west edge face west, pins on the east edge face east.
  set west [expr {abs([tcl::mathfunc::min {*}$xs] - [$box xMin]) < abs([tcl::mathfunc::min {*}$xs] - [$box xMax])}]
  set edge [expr {$west ? [$box xMin] : [$box xMax]}]
  set y0   [expr {[$box yMin] - $keepout}]
  set y1   [expr {[$box yMax] + $keepout}]
  foreach name {VDD VSS} {
    set swire [lindex [[$block findNet $name] getSWires] 0]
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} continue
      set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set ahead [expr {$west ? $edge - $cx : $cx - $edge}]
      if {$ahead <= 0 || $ahead >= $front} continue
      if {[$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} continue
      # No via of the strap may stand on the piece that goes.
      set held 0
      foreach via [$swire getWires] {
        if {![$via isVia]} continue
        lassign [$via getViaXY] vx vy
        if {$vx >= [$sbox xMin] && $vx <= [$sbox xMax] && $vy > $y0 && $vy < $y1} { set held 1; break }
      }
      if {$held} {
        puts "pdn: $name strap at x [expr {$cx / double($dbu)}] um before [$inst getName] keeps a via there, not cut"
        continue
      }
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] sx0 sy0 sx1 sy1
      odb::dbSBox_destroy $sbox
      if {$y0 - $sy0 > 0} { odb::dbSBox_create $swire $m5 $sx0 $sy0 $sx1 $y0 STRIPE }
      if {$sy1 - $y1 > 0} { odb::dbSBox_create $swire $m5 $sx0 $y1 $sx1 $sy1 STRIPE }
      puts [format "pdn: %s strap at x %.3f um cut along %s (%.2f um in front of its pins)" \
        $name [expr {$cx / double($dbu)}] [$inst getName] [expr {$ahead / double($dbu)}]]
      incr cuts
    }
  }
}
puts "pdn: $cuts straps cut in front of macro pin edges"
check_supplies

write_db [file join $build_dir pdn.odb]
