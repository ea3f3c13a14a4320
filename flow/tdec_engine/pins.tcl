# ============================================================
# pins.tcl  Engine pins on the spine edge
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir floorplan.odb]

# Every pin is on the south edge, which faces the spine in the north
# row and, mirrored, in the south row. Pins sit on M5 tracks in slots
# of four tracks counted from core_clk, which takes the track nearest
# the middle of the edge.
set block      [ord::get_db_block]
set die_side   [expr {[[$block getDieArea] xMax] / 1000.0}]
set core       [$block getCoreArea]
set core_x0    [expr {[$core xMin] / 1000.0}]
set core_x1    [expr {[$core xMax] / 1000.0}]
set track0     0.012
set track      0.048
set slot_pitch 0.192
set pin_size   {0.024 0.192}
set clock_x    [expr {$track0 + round(($die_side / 2 - $track0) / $track) * $track}]
set taken      {}

proc place_in_slot {pin slot} {
  global clock_x slot_pitch pin_size taken
  set x [expr {$clock_x + $slot * $slot_pitch}]
  set y [expr {[lindex $pin_size 1] / 2}]
  place_pin -pin_name $pin -layer M5 -pin_size $pin_size -location [list $x $y] \
    -force_to_die_boundary
  dict set taken $slot $pin
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# ------------------------------------------------------------
# Functional pins around the clock
# ------------------------------------------------------------
# The load stream comes from the west along the spine and the frame
# stream leaves to the east, so loads sit west of the clock and
# frames east of it.
set west_of_clock [concat \
  [ports ld_data*] ld_valid ld_desc ld_last ld_err core_rst_n test_mode scan_en]
set east_of_clock [concat \
  ctl_busy ctl_stat_clear [ports ctl_iter_max*] \
  hd_req hd_grant hd_credit hd_valid hd_last [ports hd_keep*] [ports hd_user*] [ports hd_data*]]

place_in_slot core_clk 0
set slot [expr {-[llength $west_of_clock]}]
foreach pin $west_of_clock {
  place_in_slot $pin $slot
  incr slot
}
set slot 1
foreach pin $east_of_clock {
  place_in_slot $pin $slot
  incr slot
}

# ------------------------------------------------------------
# Scan pins
# ------------------------------------------------------------
# Chain i runs in the i-th of twelve strips from west to east, so its
# two pins go to the free slots nearest the strip's middle.
set chains [llength [ports scan_in*]]
set strip  [expr {($core_x1 - $core_x0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {round(($core_x0 + ($chain + 0.5) * $strip - $clock_x) / $slot_pitch)}]
  foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set slot $target
    for {set step 1} {[dict exists $taken $slot]} {incr step} {
      set slot [expr {$target + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    }
    place_in_slot $pin $slot
  }
}

# ------------------------------------------------------------
# Check
# ------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins not placed: $unplaced"
}
puts "pins: [dict size $taken] pins on the south edge, core_clk at x = $clock_x um"

write_db [file join $build_dir pins.odb]
