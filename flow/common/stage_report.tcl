# ============================================================
# stage_report.tcl  Timing and clock report after a stage
# ============================================================

set report [file join $report_dir $stage_name.rpt]
utl::redirectFileBegin $report
puts "$level after $stage_name, functional mode, corners: $corners\n"
foreach report_corner $corners {
  set scene [expr {[llength $corners] > 1 ? [sta::find_scene $report_corner] : [sta::cmd_scene]}]
  puts [format "corner %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $report_corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_clock_min_period
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
utl::redirectFileEnd
puts "stage_report: $report"
