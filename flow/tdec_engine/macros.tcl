# ============================================================
# macros.tcl  Engine macro placement, keep-outs and taps
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir floorplan.odb]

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
# Macros around the edges
# ------------------------------------------------------------
# M1 to M4 are blocked over every macro and M5 runs north-south only, so
# no horizontal wire can cross a macro. The macros therefore stand
# against the core edges with their pins facing inwards, and the logic
# keeps the middle of the engine in one piece.
#
# The three channel buffers and the two seed stores, 16.72 um wide,
# form the west and east walls. West macros are MY and east macros R0,
# so their pins face the middle.
set y $core_y0
foreach channel [lrange $channels 0 1] {
  set y [put $channel $core_x0 $y MY]
}
set east_x [expr {$core_x1 - [on_sites $channel_w]}]
set y $core_y0
foreach macro [list [lindex $channels 2] {*}$siso1_seed {*}$siso2_seed] {
  set y [put $macro $east_x $y R0]
}
if {$y > $core_y1} {
  error "macros: the east wall ends at $y um, above the core"
}

# The register files stand along the north and south edges. Every pin
# edge faces a channel of its own, because two pin edges across one
# 7.4 um channel left 466 of the first routed engine's 758 violations
# there (run R17). The west half of a row is R0 and the east half MY, so
# the two middle macros stand back to back and the end macros face the
# walls. The end channels also take the wall macros' pins in that band,
# about 110 of them, so they are wider. Widths are set so that pins take
# about 27 of the 48 vertical M3 and M5 tracks per um in every channel.
set north_row [lrange $banks 0 7]
set south_row [list {*}$siso1_stacks {*}[lrange $banks 8 11] {*}$siso2_stacks]
set wall_x0   [expr {$core_x0 + [on_sites $channel_w]}]
set wall_x1   $east_x
set row_pins  210
set wall_pins 110
set bank_x    [on_sites $bank_w]

foreach edge {north south} {
  set macros [set ${edge}_row]
  set count  [llength $macros]
  set free   [expr {$wall_x1 - $wall_x0 - $count * $bank_x}]
  set inner  [expr {$free * $row_pins / ($count * $row_pins + 2 * $wall_pins)}]
  set outer  [expr {($free - ($count - 2) * $inner) / 2}]
  if {$inner < 7.4} {
    error "macros: the $edge row leaves $inner um for each inner channel"
  }
  puts [format "macros: %s row channels %.2f um, end channels %.2f um" $edge $inner $outer]

  set x    [expr {$wall_x0 + $outer}]
  set half [expr {$count / 2}]
  foreach macro $macros {
    set index  [lsearch -exact $macros $macro]
    set height [lindex [master_size [[[$block findInst $macro] getMaster] getName]] 1]
    set y [expr {$edge eq "north" ? floor(($core_y1 - $height) / 0.048) * 0.048 : $core_y0}]
    if {$index < $half} {
      put $macro $x $y R0
      set x [expr {$x + $bank_x + ($index < $half - 1 ? $inner : 0)}]
    } else {
      put $macro $x $y MY
      set x [expr {$x + $bank_x + $inner}]
    }
  }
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
