# ============================================================
# eco_procs.tcl  Procedures of the top's ECO steps
# ============================================================
# Sourced by eco_extra.tcl (in the ECO round) and eco_post.tcl (the pass
# after it): slew violators as sign-off reads them, the next larger cell
# of a family, sizing of the drivers of given pins, and a pin's slack.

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

# A pin on no constrained path has no slack and sets no bound.
proc eco_pin_slack {pin_name side} {
  set value [get_property [get_pins $pin_name] slack_$side]
  if {![string is double -strict $value] || $value > 1e6} {
    return 1e9
  }
  return $value
}
