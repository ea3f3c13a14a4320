# ============================================================
# eco_post.tcl  The top's pass after its ECO round
# ============================================================
# Reads the ECO round's routed database (eco_round.odb), or the first
# pass's result (eco_post_1.odb), and its own extraction of it, and writes
# eco.odb.
#
# The round (eco.tcl with eco_clock.tcl and eco_extra.tcl) judges its
# edits before its incremental routing: nets it makes or changes have no
# parasitics there. Run R48 (clean-checkout make signoff of d3e5fb6) then
# read at sign-off:
# - setup -6.5 ps at SS on the enables of the output FIFO's clock gates,
#   which the round's clock-gate step had read with 10 ps or more before
#   its routing (the extraction after the round read them 16 ps worse);
# - slew over 320 ps on 22 pins at SS (worst 419.7 ps), which the round's
#   check of its new nets on placement estimates had not found;
# - two M5 shorts left by the round's incremental detailed routing
#   against u_engine_7's pin strip, where the full routing had none.
# This pass reads the round's result extracted, so every figure it acts
# on is a routed one, and edits only what it reads:
# 1. the driver of every pin within 10 ps of the slew limit goes to the
#    next larger cell of its family (eco_procs.tcl), a resize that keeps
#    the net and so its extracted wire, for up to four rounds;
# 2. setup repair by sizing and threshold swaps only, no new buffers,
#    with scan_en and test_mode held at 0 (the functional mode);
# 3. a clock gate whose enable is left under 10 ps of setup slack gets
#    delay buffers in front of its clock pin, as eco_extra.tcl's step 3
#    does, bounded by its enable's hold and its registers' launch setup,
#    and none where a port register is below it;
# 4. hold repair at SS and FF of what still fails (no margin): the
#    round's 15 ps margin left +10.4 and +10.6 ps at SS and FF in R48,
#    and the gate delays of step 3 keep 2 ps on the registers' inputs,
#    so a margin here would add buffers on the output FIFO's shared data
#    nets (see eco_procs.tcl);
# 5. legalization of the new and resized cells only, and incremental
#    routing of the nets whose pins changed or moved, with the nets that
#    the round's detailed routing left in violation, which get new guides.
# A round that leaves no setup or hold miss, no slew pin and no routing
# violation is written through unchanged, as with ECO_REPAIR other than 1.

source [file join [file dirname [info script]] .. common setup.tcl]
# The stage runs the pass twice (ECO_POST_PASS 1 and 2). The second reads
# the first's result: its repeaters and sizing had no parasitics when the
# first pass's setup repair and clock-gate step judged the design, and
# in run R51 their routed wire took setup from +12.7 ps there to -7.2 ps;
# probe R52, this pass run again on R51's result, read that extraction
# and mended it. A pass with nothing to mend writes its input through.
set post_pass [expr {[info exists ::env(ECO_POST_PASS)] ? $::env(ECO_POST_PASS) : 1}]
if {$post_pass == 1} {
  set post_input      eco_round.odb
  set post_violations eco_violations.rpt
} else {
  set post_input      eco_post_[expr {$post_pass - 1}].odb
  set post_violations eco_post_[expr {$post_pass - 1}]_violations.rpt
}
set post_name eco_post_$post_pass
read_db [file join $build_dir $post_input]
source $rc_script
source [file join $common_dir rules.tcl]
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc_strictly $func_sdc
set_max_fanout 20 [current_design]
set_propagated_clock [all_clocks]

source [file join $common_dir clock_tools.tcl]
source [file join $level_dir clock_pads.tcl]
source [file join $level_dir eco_procs.tcl]

set block [ord::get_db_block]

if {!([info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR))} {
  puts "eco_post: ECO_REPAIR is not 1; the round's database is written through"
  write_db [file join $build_dir eco.odb]
  set stage_name $post_name
  source [file join $common_dir stage_report.tcl]
  exit
}

# ------------------------------------------------------------
# The round's result, extracted in a session of its own
# ------------------------------------------------------------
set spef [file join $build_dir ${post_name}_before.spef]
exec env EXTRACT_DB=[file join $build_dir $post_input] EXTRACT_SPEF=$spef \
  openroad -threads 4 -no_splash -exit [file join $common_dir extract.tcl] >@ stdout 2>@ stderr
foreach spef_corner $corners {
  read_spef -corner $spef_corner $spef
}

proc post_worst_slacks {} {
  global corners
  set slacks {}
  foreach slack_corner $corners {
    set scene [sta::find_scene $slack_corner]
    dict set slacks $slack_corner setup [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    dict set slacks $slack_corner hold  [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return $slacks
}

proc post_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
puts "eco_post: before, functional mode: [post_worst_slacks]"
set slew_before [eco_slew_violators]
puts "eco_post: before, [llength $slew_before] pins over the 320 ps slew limit"

# The nets that the round's detailed routing left in violation
set violating {}
set violations [file join $report_dir $post_violations]
if {![file exists $violations]} {
  error "eco_post: $violations not found"
}
set channel [open $violations]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS}} { dict set violating $name 1 }
  }
}
close $channel
puts "eco_post: [dict size $violating] signal nets in the round's routing violations: [dict keys $violating]"

# Nothing to mend: the round's database is written through.
set needed [expr {[llength $slew_before] > 0 || [dict size $violating] > 0}]
dict for {slack_corner slacks} [post_worst_slacks] {
  if {[dict get $slacks setup] < 0 || [dict get $slacks hold] < 0} { set needed 1 }
}
if {!$needed} {
  puts "eco_post: pass $post_pass: setup, hold, slew and routing of the round pass; its database is written through"
  # The next pass reads this pass's violations report: the input's, unchanged.
  file copy -force $violations [file join $report_dir ${post_name}_violations.rpt]
  write_db [file join $build_dir eco.odb]
  set stage_name $post_name
  source [file join $common_dir stage_report.tcl]
  exit
}

remove_fillers
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set signatures {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [post_net_signature $net]
}
global_route -start_incremental

# ------------------------------------------------------------
# 1. Slew drivers, on the routed extraction
# ------------------------------------------------------------
set_max_transition 310 [current_design]
set post_sized 0
for {set round 1} {$round <= 4} {incr round} {
  set violators [eco_slew_violators]
  puts "eco_post: slew round $round, [llength $violators] pins within 10 ps of the limit"
  set changes [eco_size_drivers $violators sized]
  incr post_sized $changes
  if {$changes == 0} break
}
set_max_transition 320 [current_design]
set left [eco_slew_violators]
puts "eco_post: $post_sized drivers sized; [llength $left] pins over 320 ps left"
foreach item $left {
  puts "eco_post:   [join $item { }]"
}

# 1b. Repeaters at the middle of the nets that sizing leaves over the
# limit. In run R50 (first pass of this file) the 23 pins left were each
# the one load of a repeater that the round's repair_design had put in
# (wire11895 to wire12021), 86 to 116 um from it; sized to BUFx6f they
# still read 330 to 553 ps, since the routed wire is slower than the
# estimate that repair_design spaced them by (the round's check of its
# new nets on placement estimates found none within 20 ps of the limit).
# A net with one load gets a repeater of its driver's master (BUFx4f for
# a driver that is not a buffer) halfway between driver and load, which
# halves the wire behind each; a net with several loads is reported.
set post_repeaters 0
set post_nets {}
foreach item $left {
  set pin_name [lindex $item 0]
  if {[string first / $pin_name] < 0} {
    puts "eco_post: $pin_name is a port; left"
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net   [$iterm getNet]
  if {[dict exists $post_nets [$net getName]]} continue
  dict set post_nets [$net getName] 1
  set driver {}
  set loads  {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { lappend driver $other } else { lappend loads $other }
  }
  if {[llength $driver] != 1 || [llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    puts "eco_post: [$net getName] has [llength $driver] drivers, [llength $loads] loads and [llength [$net getBTerms]] ports; left"
    continue
  }
  set driver [lindex $driver 0]
  set master [[[$driver getInst] getMaster] getName]
  if {![string match BUF* $master]} { set master BUFx4f_ASAP7_75t_SL }
  lassign [box_center [$driver getBBox]] x0 y0
  lassign [box_center [[lindex $loads 0] getBBox]] x1 y1
  incr post_repeaters
  set name    eco_post_repeater_$post_repeaters
  set new_net [odb::dbNet_create $block ${name}_net]
  if {$new_net eq "NULL"} {
    error "eco_post: net ${name}_net exists already"
  }
  set load [lindex $loads 0]
  $load disconnect
  $load connect $new_net
  set cell [[ord::get_db] findMaster $master]
  place_clock_buffer $name $master $net $new_net \
    [expr {($x0 + $x1) / 2 - [$cell getWidth] / 2}] [expr {($y0 + $y1) / 2 - [$cell getHeight] / 2}]
  puts [format "eco_post: %s (%s) at the middle of %s, %.1f um from driver to load, for %s at %.1f ps" \
    $name $master [$net getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}] $pin_name [lindex $item 1]]
}
puts "eco_post: $post_repeaters repeaters put in"

# ------------------------------------------------------------
# 2. Setup, by sizing and threshold swaps only
# ------------------------------------------------------------
set cells_before [llength [$block getInsts]]
if {[catch {repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning \
              -skip_buffer_removal} message]} {
  puts "eco_post: setup repair stopped: $message"
}
puts "eco_post: after setup repair: [post_worst_slacks]; [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# ------------------------------------------------------------
# 3. Clock gates whose enable misses setup
# ------------------------------------------------------------
# The delay buffer's delay, measured on the tree's own delay buffers.
set pad_master BUFx2_ASAP7_75t_SL
set pad_count 0
set slow_sum 0.0
set fast_sum 0.0
set measured 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_pad_([0-9]+)$} [$inst getName] -> number]} {
    set pad_count [expr {max($pad_count, $number)}]
  }
  if {![is_pad $inst] || [[$inst getMaster] getName] ne $pad_master} continue
  set name [$inst getName]
  set slow_sum [expr {$slow_sum + [pin_arrival [get_pins $name/Y]] - [pin_arrival [get_pins $name/A]]}]
  set fast_sum [expr {$fast_sum + [get_property [get_pins $name/Y] arrival_min_rise] \
                                - [get_property [get_pins $name/A] arrival_min_rise]}]
  incr measured
}
if {$measured < 10} {
  error "eco_post: only $measured delay buffers to measure"
}
set pad_slow [expr {$slow_sum / $measured}]
set pad_fast [expr {$fast_sum / $measured}]
puts [format "eco_post: %s adds %.1f ps at SS and %.1f ps at FF (mean of %d)" $pad_master $pad_slow $pad_fast $measured]

# Registers on a path from or to a data port, whose skew the port
# budgets hold (as in eco_clock.tcl).
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match scan_* $name] && $name ne "test_mode"} { lappend port_inputs $port }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend port_outputs $port }
}
# The registers' inputs keep 2 ps of hold, so that no delay here calls
# for hold buffers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set port_cells {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
                    [get_fanin -to $port_outputs -startpoints_only -flat]] {
  if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} continue
  dict set port_cells [get_full_name $cell] 1
}
set gates_delayed [eco_delay_gates eco_post 10.0 15.0 10.0 2.0]
puts "eco_post: $gates_delayed clock gates delayed"

# ------------------------------------------------------------
# 4. Hold at SS and FF
# ------------------------------------------------------------
# With scan_en and test_mode free (eco_delay_gates leaves them so), as in
# the round, so that the shift paths are repaired too.
set cells_before [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin 0 -setup_margin 0} message]} {
  puts "eco_post: hold repair stopped: $message"
}
puts "eco_post: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# ------------------------------------------------------------
# 5. Legalization and incremental routing
# ------------------------------------------------------------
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
  set changed [expr {![dict exists $signatures $name] || [dict get $signatures $name] ne [post_net_signature $net]}]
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
# A net in violation gets new guides: one of its input pins is
# disconnected and connected again, which the incremental global route
# counts as a change (as in eco.tcl).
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
puts "eco_post: [dict size $changed_insts] cells new, resized or moved; $rerouted nets to route again, and $again nets in the round's violations"
global_route -end_incremental -allow_congestion \
  -congestion_report_file [file join $report_dir ${post_name}_congestion.rpt]

# A pin without an access point (DRT-1231) on an untouched net: the wires
# of every net on that pin's cell are removed and the route is run again,
# up to four times (as in eco.tcl). A route that still stops stops the
# stage.
set routed_ok 0
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  set route_log [file join $report_dir ${post_name}_droute_$attempt.log]
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route \
        -output_drc [file join $report_dir ${post_name}_violations.rpt] -droute_end_iter 8 -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    set routed_ok 1
    break
  }
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  puts "eco_post: incremental detailed routing stopped in attempt $attempt: $message"
  set inst NULL
  if {$attempt < 5 && [regexp {Pin (\S+)/[^/\s]+ does not have access point} $text -> inst_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
  }
  if {$inst eq "NULL"} break
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco_post: wires of the nets on [$inst getName] removed"
}
if {!$routed_ok} {
  error "eco_post: incremental detailed routing did not finish"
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

# The result, extracted in this session after the database is written
# (extraction drops the router's patches from the wires in memory).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $build_dir ${post_name}_after.spef]
write_spef $spef
foreach spef_corner $corners {
  read_spef -corner $spef_corner $spef
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
puts "eco_post: after, functional mode: [post_worst_slacks]"
puts "eco_post: after, [llength [eco_slew_violators]] pins over the 320 ps slew limit"
set stage_name $post_name
source [file join $common_dir stage_report.tcl]
