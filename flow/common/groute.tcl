# ============================================================
# groute.tcl  Global routing and repair on routed estimates
# ============================================================

source [file join [file dirname [info script]] setup.tcl]
read_db [file join $build_dir cts.odb]
source $rc_script
source [file join $common_dir rules.tcl]
set_dont_use $dont_use

set ::clock_tree_built 1
read_sdc_strictly $func_sdc

# The top's scan-enable and reset trees: run R21's routed top had one
# BUFx5 on 45 scan-enable pins spread over 95 um (410 ps at SS against
# 320 ps), which placement's estimate had passed. A fanout limit in the
# flow's sessions (not in the sign-off SDC) splits such nets into shorter
# ones.
if {$level eq "tdec_cluster"} {
  set_max_fanout 20 [current_design]
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Layer capacity
# ------------------------------------------------------------
# M2 holds the cells' pin access and M3 the short hops, so both keep more
# room for the detailed router than the upper layers. Higher reductions
# (0.5, 0.3, 0.2) left the engine's first pass with over 70,000 overflow
# edges and extra iterations of a minute each.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.1
if {$level ne "tdec_engine"} {
  set_global_routing_layer_adjustment M6 0.1
  set_global_routing_layer_adjustment M7 0.1
}

# The engine's tree needs no wider wires, but the tree builder gives its
# root nets a double-spacing rule, and global routing then spent its
# iterations relaxing the rule net by net. The rule is taken off there.
# The top keeps its trunk rule.
if {$level eq "tdec_engine"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

pin_access
# Overflow that the iterations leave is reported, not fatal, so the stage
# always gives a database and a congestion report to judge. Beyond a few
# iterations each took minutes and removed little (runs R5 and R6), so the
# detailed router is left to resolve the rest.
global_route -congestion_iterations 5 -allow_congestion \
  -congestion_report_file [file join $report_dir groute_congestion.rpt] -verbose

# ------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------
# GROUTE_REPAIR=0 leaves all repair to the ECO stage on the routed
# database. Hold repair here took over 20 minutes on the engine without
# reporting progress (run R6).
if {![info exists ::env(GROUTE_REPAIR)] || $::env(GROUTE_REPAIR)} {
  # Repair keeps a margin under the slew and capacitance limits, as at
  # placement: on run R22's routed top, 149 pins read over 320 ps at SS
  # in the extraction (up to 420.6 ps) after a repair that met the limits
  # on global-routing parasitics.
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement -max_displacement $dpl_reach
  global_route -end_incremental -allow_congestion \
    -congestion_report_file [file join $report_dir groute_congestion_design.rpt]

  estimate_parasitics -global_routing
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin 10
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  # Hold repair that runs out of its buffer allowance leaves the rest to
  # the ECO stage on extracted parasitics. A margin of 20 ps found 5,186
  # engine endpoints against 692 at 10 ps (run R22's first start), so the
  # margin stays at 10.
  if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 0} message]} {
    puts "groute: hold repair stopped: $message"
  }
  global_route -start_incremental
  detailed_placement -max_displacement $dpl_reach
  global_route -end_incremental -allow_congestion \
    -congestion_report_file [file join $report_dir groute_congestion_timing.rpt]
}

check_placement -verbose
global_connect
write_db [file join $build_dir groute.odb]

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -global_routing
set stage_name groute
source [file join $common_dir stage_report.tcl]
