# ============================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================

source [file join [file dirname [info script]] setup.tcl]
read_db [file join $build_dir routed.odb]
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
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Extracted parasitics at both corners
# ------------------------------------------------------------
proc extract_both_corners {spef} {
  global platform_dir corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach spef_corner $corners {
    read_spef -corner $spef_corner $spef
  }
}

proc worst_slacks {} {
  global corners
  set slacks {}
  foreach slack_corner $corners {
    set scene [sta::find_scene $slack_corner]
    dict set slacks $slack_corner setup [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    dict set slacks $slack_corner hold  [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return $slacks
}

# extract_parasitics drops the router's patches from the wires in
# memory, so the database is written before every extraction. Written
# after it, both levels' final databases lost every patch (run R17).
check_placement -verbose
write_db [file join $build_dir eco.odb]
set spef [file join $build_dir eco_routed.spef]
extract_both_corners $spef
set before [worst_slacks]
puts "eco: before, with scan_en and test_mode free: $before"

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------
# The detailed router reroutes every net that has a guide, and every net
# keeps its global-routing guide in the database. With the wires of only
# the changed nets removed, the first ECO round of both levels (commit
# 4c6308d) therefore routed every net a second time over its old wires,
# and the router counted 695,470 violations in the engine and 720,051 in
# the top a few minutes in. A repair round therefore removes every signal
# wire and routes the whole level again from the guides. That costs a
# full detailed routing (42 and 56 minutes on eight threads), so the round
# runs only with ECO_REPAIR=1.
set repair 0
dict for {slack_corner slacks} $before {
  if {[dict get $slacks setup] < 0 || [dict get $slacks hold] < 0} { set repair 1 }
}
if {$repair && !([info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR))} {
  puts "eco: repair needed, not run (ECO_REPAIR is not 1)"
  set repair 0
}
if {$repair} {
  set block [ord::get_db_block]
  remove_fillers
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental

  # Slew and load first: run R21's routed top had port-buffer nets at up
  # to 544 ps against the 320 ps limit.
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin 5
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 0} message]} {
    puts "eco: hold repair stopped: $message"
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations $name] &&
        [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $dpl_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: wires of $removed nets removed for rerouting"
  detailed_route \
    -output_drc [file join $report_dir eco_violations.rpt] -droute_end_iter 8 -verbose 1
  set fillers {}
  foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  write_db [file join $build_dir eco.odb]

  extract_both_corners $spef
  puts "eco: after: [worst_slacks]"
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set stage_name eco
source [file join $common_dir stage_report.tcl]
