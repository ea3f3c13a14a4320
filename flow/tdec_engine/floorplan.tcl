# ============================================================
# floorplan.tcl  Engine netlist, scan flops, die and rows
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $block_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design tdec_engine

# Flops become scan flops before the core is sized, because the
# scan twin is a quarter larger than the plain flop.
source [file join $common_dir scan_swap.tcl]

# ------------------------------------------------------------
# Core size
# ------------------------------------------------------------
# Utilization counts cells, taps and macros over the core. Taps add
# about 1% to the cell area at a 25 um tap distance.
set utilization 0.52
set tap_share   0.01
set cell_area   0.0
set macro_area  0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_side [expr {sqrt(($cell_area * (1 + $tap_share) + $macro_area) / $utilization)}]

# The die is a multiple of 3.84 um, so its tracks from M4 to M9 stay
# on the top's grid in either orientation. A margin of four rows is
# left around the core for the supply straps' ends.
set die_grid    3.84
set core_margin 1.08
set die_side    [expr {ceil(($core_side + 2 * $core_margin) / $die_grid) * $die_grid}]
set core_far    [expr {$die_side - $core_margin}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core side %.1f um, die side %.2f um" \
  $cell_area $macro_area $core_side $die_side]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin $core_far $core_far]
source $platform_dir/openRoad/make_tracks.tcl

write_db [file join $build_dir floorplan.odb]
