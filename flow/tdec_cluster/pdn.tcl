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
# Mesh
# ------------------------------------------------------------
# The top's rails reach the M9 straps and the engines' M5 straps reach
# the M8 straps by via stacks. Their M7 pads must miss the reserved M7
# tracks, every fourth from x = 0.016 um, 0.256 um apart. The rail
# stacks are one cut wide on the M9 straps' centre lines, which lie
# midway between two reserved tracks; the engines' straps are placed
# the same way inside the engine. Cuts above M5 are 0.114 um apart,
# because pdngen's default arrays break the V6 and V8 spacing rules.
#
# M9 runs in VDD and VSS pairs, 2.56 um apart. The pair pitch is the
# divisor of the engine pitch nearest 20 um that keeps the reserved
# track grid, so a pair stands in the middle of every channel between
# engines and of both edge strips. The short rail pieces there have no
# other way up.
set block        [ord::get_db_block]
set core_x0      [expr {[[$block getCoreArea] xMin] / 1000.0}]
set engine_side  [expr {[[[ord::get_db] findMaster tdec_engine] getWidth] / 1000.0}]
set channel      7.68
set strip        11.52
set engine_pitch [expr {$engine_side + $channel}]
set m9_pitch     0
for {set pairs 4} {$pairs <= 20} {incr pairs} {
  set pitch [expr {$engine_pitch / $pairs}]
  if {round($engine_pitch * 1000) % ($pairs * 256) == 0 && abs($pitch - 20) < abs($m9_pitch - 20)} {
    set m9_pitch $pitch
  }
}
if {$m9_pitch == 0} {
  error "pdn: no M9 pair pitch divides the engine pitch of $engine_pitch um on the reserved track grid"
}
set m9_width  1.6
set m9_pair   2.56
set pair_x    [expr {$strip + $engine_side + $channel / 2 + 0.144}]
set vdd_x     [expr {$pair_x - $m9_pair / 2}]
set vdd_x     [expr {$vdd_x - floor(($vdd_x - $core_x0 - $m9_width) / $m9_pitch) * $m9_pitch}]
set cut_pitch {0.114 0.114}
puts [format "pdn: M9 pairs every %.2f um, first VDD strap at x = %.3f um" $m9_pitch $vdd_x]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pair - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$vdd_x - $core_x0}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -cut_pitch $cut_pitch

# ------------------------------------------------------------
# Engines
# ------------------------------------------------------------
# M8 straps run over every engine only, where they drop onto its M5
# pins and meet the M9 straps. Between the engines, an M8 strap would
# only run along the rails and never cross them.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells tdec_engine \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing [expr {20.16 / 2 - 1.6}] -pitch 20.16 \
  -offset 5.04 -starts_with POWER
add_pdn_connect -grid engine -layers {M5 M8} -cut_pitch $cut_pitch
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch $cut_pitch

pdngen
check_supplies

# ------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------
# No supply shape on M7 may come within the spacing rule of a reserved
# track.
set m7       [[[ord::get_db] getTech] findLayer M7]
set reserved [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set clashes  0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set shapes {}
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} { set via [$wire getTechVia] }
        lassign [$wire getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            lappend shapes [list [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]]
          }
        }
      } elseif {[$wire getTechLayer] eq $m7} {
        lappend shapes [list [$wire xMin] [$wire xMax]]
      }
      foreach shape $shapes {
        lassign $shape x0 x1
        set first [expr {int(ceil(($x0 - $reserved - 16) / 256.0))}]
        set last  [expr {int(floor(($x1 + $reserved - 16) / 256.0))}]
        if {$last >= $first} { incr clashes }
      }
    }
  }
}
if {$clashes} {
  error "pdn: $clashes supply shapes on M7 reach a reserved track"
}
puts "pdn: no supply shape on a reserved M7 track"

write_db [file join $build_dir pdn.odb]
