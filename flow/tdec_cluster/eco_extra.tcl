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
# 3. Nets that the round made. The round's repair_design split 151 routed
#    nets with new buffers, and the nets it makes have no parasitics in
#    this session (EST-0027: wire-load models, that is no wire), so it
#    judged them on their pins alone: run R44's sign-off read 16 pins
#    over 320 ps at SS, 6 of them at 440 ps behind one new BUFx2
#    (wire12037) driving seven loads, all on nets the round had made or
#    changed. Those nets are judged again on placement estimates, after
#    the edits above, with a margin of 20 ps, and their drivers sized up
#    as in step 1.

proc eco_slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend pins [list $pin $slew $limit]
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_extra: unparsed slew line: $line"
    }
  }
  return $pins
}

# The next larger cell of a master's family: the same name up to the
# drive ('x', digits and an optional 'f'), the same threshold flavour and
# the same pins; of the larger ones, the smallest.
proc eco_next_size {master} {
  set name [$master getName]
  if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $name -> base drive fast flavour]} {
    return ""
  }
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set best ""
  set best_area 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set other [$candidate getName]
      if {![regexp "^${base}x\\d+f?_ASAP7_75t_${flavour}\$" $other]} continue
      if {[lsort [lmap term [$candidate getMTerms] {$term getName}]] ne $pins} continue
      set other_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {$other_area <= $area} continue
      if {$best eq "" || $other_area < $best_area} {
        set best $candidate
        set best_area $other_area
      }
    }
  }
  return $best
}

proc eco_size_drivers {violators label} {
  set drivers {}
  foreach item $violators {
    lassign $item pin slew limit
    set inst [eco_pin_driver $pin]
    if {$inst eq "NULL"} {
      puts "eco_extra: $pin ($slew ps) is driven by a port"
      continue
    }
    dict set drivers [$inst getName] [list $pin $slew]
  }
  set changes 0
  dict for {inst_name item} $drivers {
    lassign $item pin slew
    set inst   [[ord::get_db_block] findInst $inst_name]
    set master [$inst getMaster]
    set larger [eco_next_size $master]
    if {$larger eq ""} {
      puts "eco_extra: $inst_name ([$master getName]) has no larger cell; $pin stays at $slew ps"
      continue
    }
    $inst swapMaster $larger
    puts "eco_extra: $label $inst_name [$master getName] -> [$larger getName] ($pin at $slew ps)"
    incr changes
  }
  return $changes
}

proc eco_pin_driver {pin_name} {
  # A name without a '/' is a port of the top, an output read as a load.
  if {[string first / $pin_name] < 0} {
    set bterm [[ord::get_db_block] findBTerm $pin_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco_extra: port $pin_name not found"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return [[sta::sta_to_db_pin $driver] getInst]
  }
  return NULL
}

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
# 3. Nets that the round made, on placement estimates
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
