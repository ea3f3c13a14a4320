# ============================================================
# macros.tcl  Engine slots about the spine, keep-outs and taps
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir pins.odb]

set block       [ord::get_db_block]
set engine_side [expr {[[[ord::get_db] findMaster tdec_engine] getWidth] / 1000.0}]
set channel     7.68
set spine       11.52
set strip       11.52
set margin      5.76

# Engines 2k and 2k+1 share column k, north and south of the spine, so
# one spine pipeline stage serves the pair. The north engine is R0 and
# the south engine MX, so both have their pins on the spine.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tdec_engine"} continue
  if {![regexp {u_engine_(\d+)} [$inst getName] -> index]} {
    error "macros: cannot number engine [$inst getName]"
  }
  set column [expr {$index / 2}]
  set x [expr {$strip + $column * ($engine_side + $channel)}]
  if {$index % 2 == 0} {
    set y [expr {$margin + $engine_side + $spine}]
    set orientation R0
  } else {
    set y $margin
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
puts "macros: $placed engines placed"
check_macros

# ------------------------------------------------------------
# Keep-outs and taps
# ------------------------------------------------------------
set ::env(TAP_CELL_NAME)     TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) 1.08
set ::env(MACRO_ROWS_HALO_Y) 1.08
source $platform_dir/openRoad/tapcell.tcl

write_db [file join $build_dir macros.odb]
