# ============================================================
# macros.tcl  Engine macro placement, keep-outs and taps
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir pins.odb]

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]

# ------------------------------------------------------------
# Macros by master and instance path
# ------------------------------------------------------------
proc macros_of {master {path .*}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $path [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / 1000.0}] [expr {[$cell getHeight] / 1000.0}]]
}

set banks         [macros_of fakeregfile_128x64]
set channels      [macros_of fakeram_256x128]
set siso1_stacks  [macros_of fakeregfile_64x64 {siso_?1}]
set siso2_stacks  [macros_of fakeregfile_64x64 {siso_?2}]
set siso1_seed    [macros_of fakeram_256x64 {siso_?1}]
set siso2_seed    [macros_of fakeram_256x64 {siso_?2}]
foreach {group count} {banks 12 channels 3 siso1_stacks 2 siso2_stacks 2 siso1_seed 1 siso2_seed 1} {
  if {[llength [set $group]] != $count} {
    error "macros: found [llength [set $group]] $group, expected $count"
  }
}
lassign [master_size fakeregfile_128x64] bank_w bank_h
lassign [master_size fakeram_256x128]    channel_w channel_h
lassign [master_size fakeregfile_64x64]  stack_w stack_h
lassign [master_size fakeram_256x64]     seed_w seed_h

# Coordinates are on the site grid in x, and on a 0.048 um grid in y
# so the macros' M4 pins stay on M4 tracks.
proc on_sites {x} {
  return [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
}

proc put {name x y orientation} {
  set x [on_sites $x]
  set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  return [expr {[[[[ord::get_db_block] findInst $name] getBBox] yMax] / 1000.0}]
}

# ------------------------------------------------------------
# Extrinsic banks and channel buffers in the middle
# ------------------------------------------------------------
# Three columns, each one bank pair wide. A pair stands back to back,
# R0 on the west and MY on the east, so every pin edge faces either a
# SISO or one of the two channels between the columns. A channel holds
# the pins of two columns, their hold buffers and the store's logic.
# The channel buffers stand at the north end of the columns, since
# they see one access in eight steps.
set channel_gap  8.0
set south_gap    6.0
set pair_step    [on_sites $bank_w]
set column_w     [expr {2 * $pair_step}]
set middle_w     [expr {3 * $column_w + 2 * $channel_gap}]
set middle_x0    [expr {($core_x0 + $core_x1 - $middle_w) / 2}]
set bank_y0      [expr {$core_y0 + $south_gap}]
set channel_y0   [expr {floor(($core_y1 - $channel_h) / 0.048) * 0.048}]
set crossing     [expr {$channel_y0 - $bank_y0 - 2 * $bank_h}]
if {$crossing < 4.0} {
  error "macros: only $crossing um between the banks and the channel buffers"
}

foreach bank $banks {
  if {![regexp {\[(\d+)\\?\]} $bank -> index] && ![regexp {bank_?(\d+)} $bank -> index]} {
    error "macros: cannot number bank $bank"
  }
  set column [expr {$index / 4}]
  set row    [expr {($index % 4) / 2}]
  set side   [expr {$index % 2}]
  set x [expr {[on_sites [expr {$middle_x0 + $column * ($column_w + $channel_gap)}]] + $side * $pair_step}]
  set y [expr {$bank_y0 + $row * [expr {ceil($bank_h / 0.048) * 0.048}]}]
  put $bank $x $y [expr {$side ? "MY" : "R0"}]
}

foreach channel $channels orientation {R0 R0 MY} column {0 1 2} {
  set x [expr {$middle_x0 + $column * ($column_w + $channel_gap)}]
  put $channel $x $channel_y0 $orientation
}

# ------------------------------------------------------------
# Stacks and seed stores on the outer edges
# ------------------------------------------------------------
# Each SISO writes and reads its stack pair every cycle, so the pair
# lies in the middle of its edge with the seed store above it. All of
# them stand against the core edge, which leaves no pocket behind a
# narrow stack. West macros are MY and east macros R0, so their pins
# face the SISO.
set edge_h  [expr {2 * $stack_h + $seed_h}]
set edge_y0 [expr {($core_y0 + $core_y1 - $edge_h) / 2}]

foreach {stacks seed x orientation} [list \
    $siso1_stacks $siso1_seed $core_x0 MY \
    $siso2_stacks $siso2_seed [expr {$core_x1 - [on_sites $seed_w]}] R0] {
  set y $edge_y0
  foreach stack $stacks {
    set stack_x [expr {$orientation eq "MY" ? $x : $core_x1 - [on_sites $stack_w]}]
    set y [put $stack $stack_x $y $orientation]
  }
  put $seed $x $y $orientation
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# ------------------------------------------------------------
# Keep-outs and taps
# ------------------------------------------------------------
# Rows stop 1.08 um (20 sites, 4 rows) short of every macro.
set ::env(TAP_CELL_NAME)     TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) 1.08
set ::env(MACRO_ROWS_HALO_Y) 1.08
source $platform_dir/openRoad/tapcell.tcl

write_db [file join $build_dir macros.odb]
