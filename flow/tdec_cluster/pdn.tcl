# ============================================================
# pdn.tcl  Cluster power mesh on M8 and M9
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir macros.odb]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# M9 groups
# ------------------------------------------------------------
# M9 runs in groups of VDD, VSS, VDD and VSS straps, 2.56 um apart, so
# every centre line lies midway between two reserved M7 tracks (every
# fourth from x = 0.016 um, 0.256 um apart). The groups repeat at a
# fifteenth of the engine pitch, and the first pair of a group stands in
# the middle of every channel and of both edge strips, where the short
# rail pieces have no other way up.
set block        [ord::get_db_block]
set core_x0      [expr {[[$block getCoreArea] xMin] / 1000.0}]
set engine_side  [expr {[[[ord::get_db] findMaster tdec_engine] getWidth] / 1000.0}]
set channel      7.68
set strip        11.52
set engine_pitch [expr {$engine_side + $channel}]
set m9_pitch     0
for {set groups 4} {$groups <= 20} {incr groups} {
  set pitch [expr {$engine_pitch / $groups}]
  if {round($engine_pitch * 1000) % ($groups * 256) == 0 && abs($pitch - 12) < abs($m9_pitch - 12)} {
    set m9_pitch $pitch
  }
}
if {$m9_pitch == 0} {
  error "pdn: no M9 group pitch divides the engine pitch of $engine_pitch um on the reserved track grid"
}
set m9_width 1.6
set m9_pair  2.56
set pair_x   [expr {$strip + $engine_side + $channel / 2 + 0.144}]
set vdd_x    [expr {$pair_x - $m9_pair / 2}]
set vdd_x    [expr {$vdd_x - floor(($vdd_x - $core_x0 - $m9_width) / $m9_pitch) * $m9_pitch}]
puts [format "pdn: M9 groups every %.3f um, first VDD strap at x = %.3f um" $m9_pitch $vdd_x]

# ------------------------------------------------------------
# Rails
# ------------------------------------------------------------
# Each rail meets every M9 strap of its net in a stack two cuts wide
# (pdngen gives V5 one cut). With the cuts 0.100 um apart the M6 and M7
# pads are 0.154 and 0.132 um wide, so they keep the M7 spacing to both
# reserved tracks beside the strap's centre line, and the V8 cuts still
# keep theirs.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pair - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$vdd_x - $core_x0}] -nets {VDD VSS VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.100 0.114}

# ------------------------------------------------------------
# Engines
# ------------------------------------------------------------
# M8 runs over every engine in straps 0.8 um wide, VDD and VSS
# alternating 1.28 um apart, and drops onto each of the engine's M5
# pins, which sit midway between reserved tracks. The IR analysis loads
# a macro at the midpoint of each supply pin (86.4 um up the engine), so
# a VDD and a VSS strap lie 0.64 um either side of it. The stacks have
# at most eight cuts, 0.078 um apart, so their M6 pads stay under the
# kit's 0.64 um maximum width of M6. M8 meets M9 through cuts 0.114 um
# apart, because pdngen's default array breaks the V8 spacing rule.
#
# The grid has no halo, because a halo takes the vias off the rails of
# the top's rows next to the engines. M8 stays off those rows: lying
# along the rails, an M8 strap would stop every stack of the other
# net's rails under it.
set m8_width 0.8
set m8_pitch 2.56
define_pdn_grid -name engine -voltage_domains CORE -macro -cells tdec_engine -halo {0 0 0 0}
add_pdn_stripe -grid engine -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset 1.28 -starts_with POWER
add_pdn_connect -grid engine -layers {M5 M8} -max_rows 8 -cut_pitch {0.114 0.078}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ------------------------------------------------------------
# M8 links from the strips and channels
# ------------------------------------------------------------
# M8 runs only over the engines, so an M9 strap over a strip or a
# channel reaches the mesh only through the spine's rails unless a bump
# covers it. Run R21's worst drops sat on the west strip (VSS 1.72%,
# VDD 1.19%), whose VSS strap lies 2 um west of the nearest bump and
# 3.5 um west of the nearest engine. Short M8 links therefore join each
# such strap to the nearest strap of its net over an engine, every
# link_pitch along the engine rows. A link is 0.2 um tall and keeps the
# M8 spacing from every shape of the other net: over the top's rows it
# lies on a rail of its own net, between the other net's rail stacks,
# and joins the strap through that rail's stack; over an engine it lies
# in a gap between the engine's M8 straps and gets two of the rail
# stacks' M8-M9 vias, 0.114 um apart, on the strap there.
proc link_supply_boxes {block layer} {
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} { set via [$wire getTechVia] }
          lassign [$wire getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend boxes [list $net_name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[$wire getTechLayer] eq $layer} {
          lappend boxes [list $net_name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  return $boxes
}

proc link_over_engine {x0 x1} {
  global link_engines
  foreach engine $link_engines {
    if {$x1 > [lindex $engine 0] && $x0 < [lindex $engine 2]} { return 1 }
  }
  return 0
}

# A link may not come within the spacing of the other net's shapes, nor
# overlap its own net's straps, nor come near its own net's shapes
# without overlapping them. Of its own net's via pads it must cover one
# on the strap it starts from. The shapes near a link are found in
# bins of 1 um in y.
proc link_bin_boxes {boxes x0 x1} {
  global link_spacing
  set bins {}
  foreach box $boxes {
    lassign $box net_name bx0 by0 bx1 by1
    if {$bx1 + $link_spacing <= $x0 || $bx0 - $link_spacing >= $x1} continue
    for {set bin [expr {($by0 - $link_spacing) / 1000}]} {$bin <= ($by1 + $link_spacing) / 1000} {incr bin} {
      dict lappend bins $bin $box
    }
  }
  return $bins
}

proc link_fits {bins net_name x0 y0 x1 y1 sx0 sx1} {
  global link_spacing
  set joined 0
  set seen {}
  for {set bin [expr {$y0 / 1000}]} {$bin <= $y1 / 1000} {incr bin} {
    if {![dict exists $bins $bin]} continue
    foreach box [dict get $bins $bin] {
      lassign $box other bx0 by0 bx1 by1
      if {$bx1 + $link_spacing <= $x0 || $bx0 - $link_spacing >= $x1 ||
          $by1 + $link_spacing <= $y0 || $by0 - $link_spacing >= $y1} continue
      if {$other ne $net_name} { return 0 }
      # A shape of its own net near the link but apart from it breaks the
      # spacing rule as well (run R22: six M8.S.1 markers where links
      # passed their own net's via pads 40 nm away).
      set overlaps [expr {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1}]
      if {!$overlaps} { return 0 }
      if {$by1 - $by0 > 100} { return 0 }
      if {$by0 >= $y0 && $by1 <= $y1 && $bx0 >= $sx0 && $bx1 <= $sx1} { set joined 1 }
    }
  }
  return $joined
}

set tech         [[ord::get_db] getTech]
set m8           [$tech findLayer M8]
set m9           [$tech findLayer M9]
set link_spacing [$m8 getSpacing]
set link_half    100
set link_pitch   5000
set link_search  2000
set link_via     ""
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] && [$wire getBlockVia] ne "NULL" &&
        [string match via8_9_*_80_1_2_* [[$wire getBlockVia] getName]]} {
      set link_via [$wire getBlockVia]
      break
    }
  }
  if {$link_via ne ""} break
}
if {$link_via eq ""} {
  error "pdn: no rail stack M8-M9 via found for the M8 links"
}

set link_engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdec_engine"} {
    set box [$inst getBBox]
    lappend link_engines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set link_m8_boxes [link_supply_boxes $block $m8]
set m9_straps {}
foreach box [link_supply_boxes $block $m9] {
  lassign $box net_name x0 y0 x1 y1
  if {$y1 - $y0 > 100000} { lappend m9_straps $box }
}

set links  0
set missed 0
foreach strap $m9_straps {
  lassign $strap net_name sx0 sy0 sx1 sy1
  if {[link_over_engine $sx0 $sx1]} continue
  set best ""
  foreach other $m9_straps {
    lassign $other other_net ox0 oy0 ox1 oy1
    if {$other_net ne $net_name || ![link_over_engine $ox0 $ox1]} continue
    set distance [expr {abs(($ox0 + $ox1) - ($sx0 + $sx1)) / 2}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $ox0 $ox1]
    }
  }
  if {$best eq ""} continue
  lassign $best distance ox0 ox1
  set x0    [expr {min($sx0, $ox0)}]
  set x1    [expr {max($sx1, $ox1)}]
  set via_x [expr {($ox0 + $ox1) / 2}]
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set bins  [link_bin_boxes $link_m8_boxes $x0 $x1]
  foreach engine $link_engines {
    lassign $engine ex0 ey0 ex1 ey1
    if {$via_x < $ex0 || $via_x > $ex1} continue
    for {set target [expr {$ey0 + $link_pitch / 2}]} {$target < $ey1} {incr target $link_pitch} {
      set placed 0
      for {set step 0} {$step <= $link_search && !$placed} {incr step 10} {
        foreach y [list [expr {$target + $step}] [expr {$target - $step}]] {
          set y0 [expr {$y - $link_half}]
          set y1 [expr {$y + $link_half}]
          if {![link_fits $bins $net_name $x0 $y0 $x1 $y1 $sx0 $sx1]} continue
          odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
          odb::dbSBox_create $swire $link_via $via_x [expr {$y - 57}] STRIPE
          odb::dbSBox_create $swire $link_via $via_x [expr {$y + 57}] STRIPE
          set link_box [list $net_name $x0 $y0 $x1 $y1]
          lappend link_m8_boxes $link_box
          for {set bin [expr {($y0 - $link_spacing) / 1000}]} {$bin <= ($y1 + $link_spacing) / 1000} {incr bin} {
            dict lappend bins $bin $link_box
          }
          incr links
          set placed 1
          break
        }
      }
      if {!$placed} { incr missed }
    }
  }
}
puts "pdn: $links M8 links from strip and channel straps to engine straps, $missed places without room"
if {$links == 0} {
  error "pdn: no M8 link placed"
}
check_supplies

# ------------------------------------------------------------
# Reserved M7 tracks and M6 pad height
# ------------------------------------------------------------
# No supply shape on M6 or M7 may come within the M7 spacing rule of a
# reserved track, and no supply shape on M6 may be taller than the
# kit's 0.64 um maximum width of M6.
set m6        [[[ord::get_db] getTech] findLayer M6]
set m7        [[[ord::get_db] getTech] findLayer M7]
set reserved  [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set m6_height 640
set clashes   0
set tall      0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set shapes {}
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} { set via [$wire getTechVia] }
        lassign [$wire getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] in [list $m6 $m7]} {
            lappend shapes [list [$box getTechLayer] [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}] \
              [expr {[$box yMax] - [$box yMin]}]]
          }
        }
      } elseif {[$wire getTechLayer] in [list $m6 $m7]} {
        lappend shapes [list [$wire getTechLayer] [$wire xMin] [$wire xMax] [expr {[$wire yMax] - [$wire yMin]}]]
      }
      foreach shape $shapes {
        lassign $shape layer x0 x1 height
        set first [expr {int(ceil(($x0 - $reserved - 16) / 256.0))}]
        set last  [expr {int(floor(($x1 + $reserved - 16) / 256.0))}]
        if {$last >= $first} { incr clashes }
        if {$layer eq $m6 && $height > $m6_height} { incr tall }
      }
    }
  }
}
if {$clashes} {
  error "pdn: $clashes supply shapes on M6 or M7 reach a reserved track"
}
if {$tall} {
  error "pdn: $tall supply shapes on M6 are taller than [expr {$m6_height / 1000.0}] um"
}
puts "pdn: no supply shape on M6 or M7 near a reserved M7 track, none on M6 too tall"

write_db [file join $build_dir pdn.odb]
