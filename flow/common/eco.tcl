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

set spef [file join $build_dir eco_routed.spef]
extract_both_corners $spef
set before [worst_slacks]
puts "eco: before, with scan_en and test_mode free: $before"

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------
# Unchanged cells are locked, so only new and resized cells move, and
# only nets whose pins changed or moved lose their wires.
set repair 0
dict for {slack_corner slacks} $before {
  if {[dict get $slacks setup] < 0 || [dict get $slacks hold] < 0} { set repair 1 }
}
if {$repair} {
  set block [ord::get_db_block]
  remove_fillers
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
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
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] &&
        [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  puts "eco: wires of $touched nets removed for rerouting"
  global_route -end_incremental
  detailed_route \
    -output_drc [file join $report_dir eco_violations.rpt] -droute_end_iter 30 -verbose 1
  set fillers {}
  foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect

  extract_both_corners $spef
  puts "eco: after: [worst_slacks]"
}

check_placement -verbose
write_db [file join $build_dir eco.odb]

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set stage_name eco
source [file join $common_dir stage_report.tcl]
