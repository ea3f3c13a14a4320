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
#    one period, with several nanoseconds to spare.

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

proc eco_pin_driver {pin_name} {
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
set extra_sized {}
for {set round 1} {$round <= 4} {incr round} {
  set violators [eco_slew_violators]
  puts "eco_extra: round $round, [llength $violators] pins within 10 ps of the slew limit"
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
    puts "eco_extra: $inst_name [$master getName] -> [$larger getName] ($pin at $slew ps)"
    dict set extra_sized $inst_name [$larger getName]
    incr changes
  }
  if {$changes == 0} break
}
set left [eco_slew_violators]
puts "eco_extra: [dict size $extra_sized] drivers sized; [llength $left] pins still within 10 ps of the slew limit"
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
  set buffer  [odb::dbInst_create $extra_block $extra_master ${prefix}_hold_delay]
  set new_net [odb::dbNet_create $extra_block ${prefix}_hold_delay_net]
  $pin disconnect
  $pin connect $new_net
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "eco_extra: [$buffer getName] in front of [$inst getName]/D on [$old_net getName]"
  incr extra_delays
}
if {$extra_delays == 0} {
  error "eco_extra: no reset synchronizer's first stage found"
}
puts "eco_extra: $extra_delays reset synchronizer inputs delayed by one BUFx2"
