# ============================================================
# eco_extra.tcl  The top's own repairs in the ECO round
# ============================================================
# Sourced by eco.tcl after the round's repair_design and repair_timing,
# before legalization, with the functional SDC loaded on the routed top's
# extracted parasitics (routing estimates on the nets the round changed).
# The round's incremental routing then routes these edits with its own.
#
# 1. Slew drivers. Run R41's sign-off read slew over 320 ps on 7 pins at
#    SS, worst 418.5 ps at wire9240/A: output FIFO flops (SDFHx1) whose QN
#    runs 47 um to a repeater, which repair_design may not resize, since
#    the flow's dont-use list holds every scan flop for synthesis; and one
#    BUFx2 repeater driving 162 um (place4418/A, 370.6 ps at SS in the
#    round's own report). The driver of every pin within 10 ps of the
#    320 ps limit goes to the next larger cell of its family, scan flops
#    included, until the pin is inside that margin or the family has no
#    larger cell. The round's extraction read R41's worst pin at 418.52
#    ps, sign-off at 418.5 ps. A margin of 10% (288 ps) took in 132 pins on
#    R41's top in a trial, most of them engine scan inputs that sign-off
#    passed.
# 2. Reset synchronizers. Run R41's one miss in mode shift was hold -0.5
#    ps at FF from reg_rst_n to u_reg_reset_sync's first stage: shift.sdc
#    times the resets as data inputs with no minimum input delay, and the
#    round, timing the functional mode, in which a reset's hold is a false
#    path (func.sdc), does not see it. Each reset synchronizer's first
#    stage gets one BUFx2 in front of its D pin (about 8 ps at FF). In the
#    functional mode that input is bounded only by its set_max_delay of
#    one period, with several nanoseconds to spare. Run R44, with that
#    buffer, still read hold -2.4 ps at SS in mode shift from core_rst_n
#    to u_core_reset_sync's first stage, whose clock arrives 55 ps after
#    the port registers' mean at which shift.sdc sets the input; each
#    first stage now gets two BUFx2 in series (about 16 ps more at SS).
# 3. Clock gates whose enable misses setup. Run R44's one setup miss
#    (-20.8 ps at SS, 16 endpoints) was the core reset synchronizer's
#    output to the enables of the output FIFO's clock gates at the east
#    end: about 845 ps of logic and repeaters whose gates are already the
#    largest of their families (OAI21x1), against a gate clock about
#    200 ps ahead of its registers, and the round's repair_timing did not
#    clear it. Sign-off of R44 read those gates' registers with 644 ps of
#    setup slack as launch and 75 ps of hold at SS as capture, and the
#    gates' enables with 240 ps of hold. A gate whose enable has less
#    than 30 ps of setup slack (10 ps until run R48) therefore gets delay buffers in front of
#    its clock pin (the tree's BUFx2, about 16 ps at SS and 8 ps at FF
#    each, as measured by eco_clock.tcl), as many as close the enable to
#    that margin, at most three, and no more than the hold slack of its
#    enable (worst over SS and FF, less 15 ps) and the setup slack of its
#    registers' outputs (less 10 ps) allow. Its registers move later by
#    the same delay, and since run R50's first round (see eco_procs.tcl)
#    the delay is also bounded by the hold slack of the registers' data
#    inputs less 15 ps. A gate with a port register below it is left alone,
#    since the port registers' skew is held within 55.55 ps (R44: 52.9
#    ps). The registers' inputs lose that delay of hold: on R44's routed
#    top the round's hold repair leaves them about 12 ps at FF, so hold
#    repair runs again after the delays, on the nets that feed them (the
#    output FIFO's entries share their data nets, one for each bit).
# 4. Nets that the round made. The round's repair_design split 151 routed
#    nets with new buffers, and the nets it makes have no parasitics in
#    this session (EST-0027: wire-load models, that is no wire), so it
#    judged them on their pins alone: run R44's sign-off read 16 pins
#    over 320 ps at SS, 6 of them at 440 ps behind one new BUFx2
#    (wire12037) driving seven loads, all on nets the round had made or
#    changed. Those nets are judged again on placement estimates, after
#    the edits above, with a margin of 20 ps, and their drivers sized up
#    as in step 1.

# The sizing and slack procedures are shared with eco_post.tcl.
source [file join $level_dir eco_procs.tcl]

# ------------------------------------------------------------
# 1. Slew drivers
# ------------------------------------------------------------
set_max_transition 310 [current_design]
set extra_sized 0
for {set round 1} {$round <= 4} {incr round} {
  set violators [eco_slew_violators]
  puts "eco_extra: round $round, [llength $violators] pins within 10 ps of the slew limit"
  set changes [eco_size_drivers $violators sized]
  incr extra_sized $changes
  if {$changes == 0} break
}
set left [eco_slew_violators]
puts "eco_extra: $extra_sized drivers sized; [llength $left] pins still within 10 ps of the slew limit"
foreach item $left {
  puts "eco_extra:   [join $item { }]"
}
# The Liberty's own limit again for the rest of the session's reports.
set_max_transition 320 [current_design]

# ------------------------------------------------------------
# 2. Reset synchronizers' first stages
# ------------------------------------------------------------
set extra_block  [ord::get_db_block]
set extra_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set extra_delays 0
foreach inst [$extra_block getInsts] {
  if {![regexp {^u_\w+_reset_sync\.stage_n\\?\[0\\?\]} [$inst getName]]} continue
  set pin [$inst findITerm D]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "eco_extra: [$inst getName] has no connected D pin"
  }
  set prefix  [lindex [split [$inst getName] .] 0]
  set old_net [$pin getNet]
  # hold_delay drives the pin, and hold_delay_2 drives hold_delay.
  foreach suffix {hold_delay hold_delay_2} {
    set buffer  [odb::dbInst_create $extra_block $extra_master ${prefix}_$suffix]
    set new_net [odb::dbNet_create $extra_block ${prefix}_${suffix}_net]
    if {$buffer eq "NULL" || $new_net eq "NULL"} {
      error "eco_extra: ${prefix}_$suffix or its net exists already"
    }
    set source  [$pin getNet]
    $pin disconnect
    $pin connect $new_net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set pin [$buffer findITerm A]
  }
  puts "eco_extra: ${prefix}_hold_delay and ${prefix}_hold_delay_2 in front of [$inst getName]/D on [$old_net getName]"
  incr extra_delays
}
if {$extra_delays == 0} {
  error "eco_extra: no reset synchronizer's first stage found"
}
puts "eco_extra: $extra_delays reset synchronizer inputs delayed by two BUFx2"

# ------------------------------------------------------------
# 3. Clock gates whose enable misses setup
# ------------------------------------------------------------
# eco_clock.tcl, sourced earlier in the round, gives the delay buffer's
# master and its measured delay at both corners (pad_master, pad_slow,
# pad_fast) and numbers new buffers on from pad_count.
foreach variable {pad_master pad_slow pad_fast pad_count} {
  if {![info exists $variable]} {
    error "eco_extra: $variable is not set (eco_clock.tcl not sourced)"
  }
}
# Run R48's extraction after the round read the output FIFO gates'
# enables 16.5 ps or more worse than this step had (10 ps or more before,
# -6.5 ps after), since the round's routing and the nets it makes are
# not in this view: the margin is 30 ps.
set gate_margin  30.0
set gate_hold    15.0
set gate_launch  10.0
if {![info exists port_cells]} {
  error "eco_extra: port_cells is not set (eco_clock.tcl not sourced)"
}
# The enables are read in the functional mode: with scan_en and
# test_mode free, as the round leaves them after its repair, test_mode's
# paths read the enables of every gate at about -556 ps (the first start
# of run R46 delayed all 16 output FIFO gates by three buffers on them),
# as in R41's log. The registers' inputs keep 15 ps of hold
# (eco_procs.tcl).
set gates_delayed [eco_delay_gates eco_extra $gate_margin $gate_hold $gate_launch 15.0]
puts "eco_extra: $gates_delayed clock gates delayed"
if {$gates_delayed > 0} {
  set cells_before [llength [$extra_block getInsts]]
  if {[catch {repair_timing -hold -hold_margin 15 -setup_margin 0} message]} {
    puts "eco_extra: hold repair after the gate delays stopped: $message"
  }
  puts "eco_extra: hold repair after the gate delays added [expr {[llength [$extra_block getInsts]] - $cells_before}] cells"
}

# ------------------------------------------------------------
# 4. Nets that the round made, on placement estimates
# ------------------------------------------------------------
# eco.tcl's signatures (each net's pins before the round) tell the nets
# whose pins changed; this file is sourced at its top level.
if {![info exists signatures] || [dict size $signatures] == 0} {
  error "eco_extra: the round's net signatures are not available"
}
estimate_parasitics -placement
set_max_transition 300 [current_design]
set extra_new_sized 0
for {set round 1} {$round <= 4} {incr round} {
  set violators {}
  foreach item [eco_slew_violators] {
    set pin_name [lindex $item 0]
    if {[string first / $pin_name] < 0} {
      set net [[sta::sta_to_db_port [get_ports $pin_name]] getNet]
    } else {
      set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      lappend violators $item
    }
  }
  puts "eco_extra: estimate round $round, [llength $violators] pins of new or changed nets within 20 ps of the slew limit"
  set changes [eco_size_drivers $violators "estimate sized"]
  incr extra_new_sized $changes
  if {$changes == 0} break
}
puts "eco_extra: $extra_new_sized drivers of new or changed nets sized on placement estimates"
set_max_transition 320 [current_design]
