# ============================================================
# report.tcl  Timing, area and picture of a placed level
# ============================================================

set report [file join $report_dir placed.rpt]
estimate_parasitics -placement

# ------------------------------------------------------------
# Timing at SS
# ------------------------------------------------------------
utl::redirectFileBegin $report
puts "Placed $level, SS 0.63 V 100 C, parasitics estimated from placement\n"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
utl::redirectFileEnd

# ------------------------------------------------------------
# Area and cell counts
# ------------------------------------------------------------
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * [$core dy] / 1e6}]
set counts     {cells 0 taps 0 flops 0 slvt 0 macros 0}
set areas      {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set name   [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
    if {[string match SDF* $name] || [string match DFF* $name]} { dict incr counts flops }
    if {[string match *_SL $name]} { dict incr counts slvt }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

utl::redirectFileAppendBegin $report
puts [format "\nCore area            %10.1f um2" $core_area]
puts [format "Standard cells       %10.1f um2  %6d cells, %d flops, %.1f%% SLVT" \
  [dict get $areas cells] [dict get $counts cells] [dict get $counts flops] \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts [format "Taps and end caps    %10.1f um2  %6d cells" [dict get $areas taps] [dict get $counts taps]]
puts [format "Macros               %10.1f um2  %6d macros" [dict get $areas macros] [dict get $counts macros]]
puts [format "Utilization          %10.1f %%" [expr {100 * $used / $core_area}]]
utl::redirectFileEnd

puts "report: [file normalize $report]"
puts [format "report: WNS %.1f ps, TNS %.1f ps, utilization %.1f%%, %d cells" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [expr {100 * $used / $core_area}] \
  [dict get $counts cells]]

# ------------------------------------------------------------
# Picture
# ------------------------------------------------------------
# OpenROAD's save_image does not work in batch on this machine, so the
# boxes are written out and drawn by KLayout.
set boxes [file join $report_dir placed_boxes.txt]
set out   [open $boxes w]
proc um {value} { return [format %.3f [expr {$value / 1000.0}]] }
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set kind [expr {$level eq "tdec_engine" ? "macro" : "block"}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind clock
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  puts $out "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $out
exec klayout -zz -r [file join $common_dir picture.py] -rd boxes=$boxes \
  -rd png=[file join $report_dir placed.png]
