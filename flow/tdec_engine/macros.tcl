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

# The register files stand along the north and south edges, each with a
# pin channel of its own on its pin edge, where its pin registers and hold
# buffers go. Its rows, 7.4 um less the keep-outs, are wider than the
# 5.12 um strap pitch, so a VDD and a VSS strap cross every one of them.
# The west half is MY and the east half R0, so every pin edge
# faces the middle, and the two middle channels join. Eight banks stand
# along the north edge; the four other banks and the SISOs' stacks,
# SISO1's on the west and SISO2's on the east, along the south edge. Two
# pin edges facing one narrow channel left more than 290 nets to leave it
# through 6 to 8 um of vertical tracks, which global routing overflowed.
set pin_channel 7.4
set north_row   [lrange $banks 0 7]
set south_row   [list {*}$siso1_stacks {*}[lrange $banks 8 11] {*}$siso2_stacks]
set wall_x0     [expr {$core_x0 + [on_sites $channel_w]}]
set wall_x1     $east_x

# The two middle channels join into one of the same width, which leaves
# the strips between the rows and the walls wide enough for both straps.
proc row_channels {count width} {
  set channels {}
  for {set index 0} {$index < $count} {incr index} {
    set middle [expr {$index == $count / 2 - 1 || $index == $count / 2}]
    lappend channels [on_sites [expr {$middle ? $width / 2 : $width}]]
  }
  return $channels
}

foreach edge {north south} {
  set macros   [set ${edge}_row]
  set channels [row_channels [llength $macros] $pin_channel]
  set row_w    [expr {[llength $macros] * [on_sites $bank_w] + [tcl::mathop::+ {*}$channels]}]
  set margin   [expr {($wall_x1 - $wall_x0 - $row_w) / 2}]
  if {$margin < 2 * 1.08 + 5.12} {
    error "macros: the $edge row leaves $margin um to the walls, too little for a strap of each supply"
  }
  set x    [expr {$wall_x0 + $margin}]
  set half [expr {[llength $macros] / 2}]
  foreach macro $macros channel $channels {
    set height [lindex [master_size [[[$block findInst $macro] getMaster] getName]] 1]
    set y [expr {$edge eq "north" ? floor(($core_y1 - $height) / 0.048) * 0.048 : $core_y0}]
    if {[lsearch -exact $macros $macro] < $half} {
      put $macro $x $y MY
    } else {
      put $macro [expr {$x + $channel}] $y R0
    }
    set x [expr {$x + [on_sites $bank_w] + $channel}]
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
