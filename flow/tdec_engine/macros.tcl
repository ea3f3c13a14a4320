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
#
# Stacked wall macros stand 0.48 um apart. Abutting, the M4 wire to the
# upper macro's first pin (0.048 um above its lower edge) kept no
# spacing to the lower macro's obstruction, which reaches its upper
# edge: three of run R24's seven routing violations (rdata[0] and
# store_data[0] at y 85.128 and 127.128 um). The gap leaves room for the
# pin's wire and its via to M5 beside the lower macro's edge.
set wall_gap 0.48
set y $core_y0
foreach channel [lrange $channels 0 1] {
  set y [expr {[put $channel $core_x0 $y MY] + $wall_gap}]
}
set east_x [expr {$core_x1 - [on_sites $channel_w]}]
set y $core_y0
foreach macro [list [lindex $channels 2] {*}$siso1_seed {*}$siso2_seed] {
  set y [expr {[put $macro $east_x $y R0] + $wall_gap}]
}
set y [expr {$y - $wall_gap}]
# The M5 straps over the east wall reach the rest of the grid only
# through the rails of the rows above it, past the 1.08 um keep-out: with
# 0.96 um gaps none were left, and the straps over the wall lost their
# supply (PSM-0069).
if {$core_y1 - $y < 1.08 + 2 * 0.27} {
  error "macros: the east wall ends at $y um, leaving no row above it"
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
# Row channels kept free of cells
# ------------------------------------------------------------
# The engine routes on M2 to M5, and M1 to M4 are blocked over every
# macro, so a cell in one channel of a row reaches a cell in the next
# channel only around the row's inner end, 60 to 70 um away. The placer
# sees them 8 to 17 um apart, and in trial R23 it put connected cells in
# neighbouring channels (a driver of bank 8's write data at x 57.5 um, its
# load at 74.6 um): global routing ended with 1,250 of its 1,438 overflow
# edges on M2 and M4 over the rows' macros, and the detailed router left
# 271 shorts there. Every gap of a row, end channels included, is
# therefore a hard placement blockage for global placement, from the
# core's edge to the inner edge of the taller of its two macros (the rows
# stop 1.08 um further in): the logic that drives and reads the pins
# stands in front of the row. detail.tcl removes the blockages once the
# placed cells are legal, so that the clock tree and repair may still
# put buffers beside the pins.
proc row_channels {row edge} {
  global block core_y0 core_y1 wall_x0 wall_x1
  set boxes {}
  foreach name $row {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  # The walls' inner edges close the row at both ends.
  set wall_w [expr {round($wall_x0 * 1000)}]
  set wall_e [expr {round($wall_x1 * 1000)}]
  set last_x1 $wall_w
  set last_box {}
  set count 0
  foreach box [concat $boxes [list [list $wall_e $wall_e {} {}]]] {
    lassign $box x0 x1 y0 y1
    if {$x0 - $last_x1 > 100} {
      set neighbours [lsearch -all -inline -not [list $last_box $box] {}]
      if {$edge eq "south"} {
        set top 0
        foreach n $neighbours { if {[lindex $n 3] ne ""} { set top [expr {max($top, [lindex $n 3])}] } }
        set by0 [expr {round($core_y0 * 1000)}]
        set by1 $top
      } else {
        set bottom [expr {round($core_y1 * 1000)}]
        foreach n $neighbours { if {[lindex $n 2] ne ""} { set bottom [expr {min($bottom, [lindex $n 2])}] } }
        set by0 $bottom
        set by1 [expr {round($core_y1 * 1000)}]
      }
      odb::dbBlockage_create $block $last_x1 $by0 $x0 $by1
      incr count
    }
    set last_x1 $x1
    set last_box $box
  }
  return $count
}
set blocked [expr {[row_channels $north_row north] + [row_channels $south_row south]}]
puts "macros: $blocked row channels blocked for placement"
if {$blocked != 16} {
  error "macros: expected 16 row channels (eight a row), found $blocked"
}


# ------------------------------------------------------------
# Keep-outs and taps
# ------------------------------------------------------------
# Rows stop 1.08 um (20 sites, 4 rows) short of every macro.
set ::env(TAP_CELL_NAME)     TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) 1.08
set ::env(MACRO_ROWS_HALO_Y) 1.08
source $platform_dir/openRoad/tapcell.tcl

write_db [file join $build_dir macros.odb]
