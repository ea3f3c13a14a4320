# ============================================================
# pins.tcl  Cluster pins on the west and east edges
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir floorplan.odb]

# Pins sit on M4 tracks, eight tracks apart. The streams enter and
# leave level with the spine, the register port lies north of the
# input streams and the scan ports south of them. core_clk takes the
# lowest slot of the west edge, at the southwest corner.
set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_w      [expr {[$die xMax] / 1000.0}]
set die_h      [expr {[$die yMax] / 1000.0}]
set track0     0.012
set track      0.048
set slot_pitch 0.384
set pin_size   {0.192 0.024}
set spine_y    [expr {$track0 + round(($die_h / 2 - $track0) / $track) * $track}]

proc place_group {pins x first_y} {
  global slot_pitch pin_size
  set y $first_y
  foreach pin $pins {
    place_pin -pin_name $pin -layer M4 -pin_size $pin_size \
      -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $slot_pitch}]
  }
  return $y
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# ------------------------------------------------------------
# West edge
# ------------------------------------------------------------
set west_x [expr {[lindex $pin_size 0] / 2}]
set streams [concat \
  [ports s_axis_desc_*] [ports s_axis_cb_tvalid] [ports s_axis_cb_tready] [ports s_axis_cb_tlast] \
  [ports s_axis_cb_tdata*]]
set registers [concat reg_clk reg_rst_n reg_req reg_we [ports reg_addr*] [ports reg_wdata*] \
  reg_ack [ports reg_rdata*]]
set scan [concat scan_en test_mode]
foreach chain [ports scan_in*] {
  regexp {\[(\d+)\]} $chain -> index
  lappend scan "scan_in\[$index\]" "scan_out\[$index\]"
}

set streams_y [expr {$spine_y - [llength $streams] / 2 * $slot_pitch}]
set top_y     [place_group $streams $west_x $streams_y]
place_group $registers $west_x $top_y
place_group $scan $west_x [expr {$streams_y - [llength $scan] * $slot_pitch}]
place_group {core_clk core_rst_n} $west_x [expr {$track0 + 30 * $track}]

# ------------------------------------------------------------
# East edge
# ------------------------------------------------------------
set east_x [expr {$die_w - [lindex $pin_size 0] / 2}]
set output [concat \
  m_axis_hd_tvalid m_axis_hd_tready m_axis_hd_tlast [ports m_axis_hd_tkeep*] \
  [ports m_axis_hd_tuser*] [ports m_axis_hd_tdata*]]
place_group $output $east_x [expr {$spine_y - [llength $output] / 2 * $slot_pitch}]

# ------------------------------------------------------------
# Check
# ------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins not placed: $unplaced"
}
puts "pins: [llength [$block getBTerms]] pins, spine at y = $spine_y um"

write_db [file join $build_dir pins.odb]
