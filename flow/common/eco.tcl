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
# memory: written after it, both levels' final databases lost every patch
# (run R17). The routed level is therefore extracted in a session of its
# own (extract.tcl), and this session reads the parasitics, so that a
# repair round starts from the routed wires as they are.
check_placement -verbose
write_db [file join $build_dir eco.odb]
set spef [file join $build_dir eco_routed.spef]
exec env EXTRACT_DB=[file join $build_dir routed.odb] EXTRACT_SPEF=$spef \
  openroad -threads 4 -no_splash -exit [file join $common_dir extract.tcl] >@ stdout 2>@ stderr
foreach spef_corner $corners {
  read_spef -corner $spef_corner $spef
}
# The functional SDC holds scan_en and test_mode at 0, so both figures
# are those of the functional mode. (Until run R41 the line said they were
# free; the 'after' figure, taken once the repair had freed them, then
# read test_mode's paths, -827.8 ps at SS on R41's top.)
set before [worst_slacks]
puts "eco: before, functional mode: $before"

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------
# A repair round reroutes only the nets whose pins changed: the nets of
# new, resized, moved or removed cells. Global routing runs incrementally
# around the edits, so only those nets get new guides, and the detailed
# router keeps every other net's wires. The first ECO round of both
# levels (commit 4c6308d) had removed the changed nets' wires without the
# incremental global route, and the router rerouted every net over its
# old wires (695,470 violations in the engine); a round that removed
# every wire and routed the whole level again took 42 and 56 minutes on
# eight threads. Should the incremental route fail, every signal wire is
# removed and the level is routed again from its guides.
#
# At the top, the round also sets the engine pins and the register
# groups on the extracted arrivals (eco_clock.tcl), since the trunk's
# routed delay cannot be estimated within the engines' window.
set violating {}
set violations [file join $report_dir droute_violations.rpt]
if {![file exists $violations]} {
  error "eco: $violations not found"
}
set channel [open $violations]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS}} { dict set violating $name 1 }
  }
}
close $channel
puts "eco: [dict size $violating] signal nets in the detailed router's violations"

set repair [expr {[dict size $violating] > 0}]
dict for {slack_corner slacks} $before {
  if {[dict get $slacks setup] < 0 || [dict get $slacks hold] < 0} { set repair 1 }
}
set clock_script [file join $level_dir eco_clock.tcl]
if {[file exists $clock_script]} { set repair 1 }
if {$repair && !([info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR))} {
  puts "eco: repair needed, not run (ECO_REPAIR is not 1)"
  set repair 0
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

if {$repair} {
  set block [ord::get_db_block]
  remove_fillers
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
  }

  global_route -start_incremental

  if {[file exists $clock_script]} {
    source $clock_script
  }

  # Slew and load first: run R21's routed top had port-buffer nets at up
  # to 544 ps against the 320 ps limit.
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin 5
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  # Sign-off read the engine's hold 5 ps worse than this stage did (run
  # R27: -7.0 against -1.9 ps at FF, the port ld_desc), and a round with
  # a 5 ps margin left 0.0 ps here (trial on R28), so the margin is 15 ps.
  if {[catch {repair_timing -hold -hold_margin 15 -setup_margin 0} message]} {
    puts "eco: hold repair stopped: $message"
  }

  # A level's own repairs, routed with the round's (the top: drivers that
  # repair_design may not resize, and its reset synchronizers' inputs).
  set extra_script [file join $level_dir eco_extra.tcl]
  if {[file exists $extra_script]} {
    source $extra_script
  }

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations $name] &&
        [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $dpl_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed, or whose cells moved or changed master
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name] ||
        [dict get $locations $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      dict set changed_insts $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name    [$net getName]
    set changed [expr {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_insts [[$iterm getInst] getName]]} { set changed 1; break }
      }
    }
    if {$changed} {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      incr rerouted
    }
  }
  # The nets that the detailed router left in violation are routed again
  # too, around the wires that now stand, and get new guides: one of
  # their pins is disconnected and connected again, which the incremental
  # global route counts as a change. With their old guides, the rerouting
  # of trial R29 laid bank 5's rdata[61] on the same path and the same
  # short at the macro's pin edge.
  set again 0
  foreach name [dict keys $violating] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr again
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  puts "eco: [dict size $changed_insts] cells new, resized or moved; $rerouted nets to route again, and $again nets in the router's violations"
  # Without -allow_congestion the incremental route went on with its
  # congestion iterations over the top's existing overflow at the spine's
  # east end, on one thread, for over 20 minutes (trial R30).
  global_route -end_incremental -allow_congestion \
    -congestion_report_file [file join $report_dir eco_congestion.rpt]

  # The incremental route can stop with DRT-1231 (a pin without an access
  # point) on a net that no edit touched: trial R33 on run R27's top
  # stopped so in its third iteration at a scan-enable pin, and the
  # fallback below then routed all 16,313 nets again. The wires of every
  # net on the named pin's cell are removed and the route is run again,
  # up to four times, before that fallback.
  set routed_ok 0
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    # The error's text names no pin; the log's ERROR line does, so the
    # router's output is copied to a file as well.
    set route_log [file join $report_dir eco_droute_$attempt.log]
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route \
          -output_drc [file join $report_dir eco_violations.rpt] -droute_end_iter 8 -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      set routed_ok 1
      break
    }
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    puts "eco: incremental detailed routing stopped in attempt $attempt: $message"
    set inst NULL
    if {$attempt < 5 && [regexp {Pin (\S+)/[^/\s]+ does not have access point} $text -> inst_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
    }
    if {$inst eq "NULL"} break
    set cleared {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      lappend cleared [$net getName]
    }
    puts "eco: wires of [llength $cleared] nets on [$inst getName] removed: $cleared"
  }
  if {!$routed_ok} {
    puts "eco: every signal net is routed again"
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
  }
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
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  puts "eco: after, functional mode: [worst_slacks]"
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set stage_name eco
source [file join $common_dir stage_report.tcl]
