# ============================================================
# floorplan.tcl  Cluster netlist, scan flops, outline and rows
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $block_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design tdec_cluster

source [file join $common_dir scan_swap.tcl]

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------
# Eight engine slots of side E stand in two rows of four about the
# spine. With channels c between the engines of a row, the spine s,
# edge strips w and margins m north and south, the outline is
#   width  = w + 4E + 3c + w
#   height = m + 2E + s + m
# and it is 2:1 when 2w + 3c = 2s + 4m. With c = 7.68, s = 11.52 and
# w = 11.52 um that gives m = 5.76 um. Every value is a multiple of
# 0.96 um, and every x origin of a slot a multiple of 3.84 um, so the
# engines' tracks and supply straps line up with the top's grid.
set engine      [[ord::get_db] findMaster tdec_engine]
set engine_side [expr {[$engine getWidth] / 1000.0}]
set channel     7.68
set spine       11.52
set strip       11.52
set margin      5.76
set die_w       [expr {2 * $strip + 4 * $engine_side + 3 * $channel}]
set die_h       [expr {2 * $margin + 2 * $engine_side + $spine}]
set core_margin 1.08

puts [format "floorplan: engine %.2f um, outline %.2f x %.2f um" $engine_side $die_w $die_h]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

write_db [file join $build_dir floorplan.odb]
