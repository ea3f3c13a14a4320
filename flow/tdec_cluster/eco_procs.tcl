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

# Clock gates whose enable misses setup get delay buffers in front of
# their clock pin (pad_master, measured at pad_slow and pad_fast ps).
# The count closes the enable to setup_margin, at most three, within the
# room that these leave, each less its margin:
# - the hold slack of the gate's enable (enable_hold);
# - the setup slack of its registers' outputs (launch);
# - the hold slack of its registers' data inputs (input_hold), read with
#   scan_en and test_mode free, so that the shift paths count too. Run
#   R50's first ECO round delayed 16 output FIFO gates without this
#   bound; the hold repair that followed put 202 buffers on the FIFO's
#   shared data nets, judged without wire, and its routing left those
#   nets at up to 2.1 ns of slew and setup at -65.1 ps. A gate delayed
#   within this bound needs no hold repair.
# A gate with a port register below it is left alone, since the port
# registers' skew is held within 55.55 ps. Needs pad_master, pad_slow,
# pad_fast, pad_count and port_cells set by the caller; returns the
# number of gates delayed.
proc eco_delay_gates {label setup_margin enable_hold launch_margin input_hold} {
  global pad_master pad_slow pad_fast port_cells
  set block [ord::get_db_block]
  # Enables and launches in the functional mode
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name  [$inst getName]
    set slack [eco_pin_slack $name/ENA max]
    if {$slack >= $setup_margin} continue
    set wanted    [expr {min(3, int(ceil(($setup_margin - $slack) / $pad_slow)))}]
    set hold      [eco_pin_slack $name/ENA min]
    set launch    1e9
    set registers [register_pins_below $inst]
    set ports     0
    foreach iterm $registers {
      set register [[$iterm getInst] getName]
      if {[dict exists $port_cells [string map {\\ ""} $register]]} { incr ports }
      foreach term [[[$iterm getInst] getMaster] getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"} {
          set launch [expr {min($launch, [eco_pin_slack $register/[$term getName] max])}]
        }
      }
    }
    lappend candidates [list $inst $slack $wanted $hold $launch $registers $ports]
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  # Register inputs' hold with the scan pins free, then the edits
  set delayed 0
  foreach candidate $candidates {
    lassign $candidate inst slack wanted hold launch registers ports
    set inputs 1e9
    foreach iterm $registers {
      set register [[$iterm getInst] getName]
      set clock    [[$iterm getMTerm] getName]
      foreach term [[[$iterm getInst] getMaster] getMTerms] {
        if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT" || [$term getName] eq $clock} continue
        set inputs [expr {min($inputs, [eco_pin_slack $register/[$term getName] min])}]
      }
    }
    set allowed [expr {min(int(floor(($hold - $enable_hold) / $pad_fast)),
                           int(floor(($launch - $launch_margin) / $pad_slow)),
                           int(floor(($inputs - $input_hold) / $pad_fast)))}]
    set count [expr {$ports > 0 ? 0 : max(0, min($wanted, $allowed))}]
    puts [format "%s: clock gate %s (%d registers, %d port registers), enable setup %.1f ps; %d delay buffers wanted, room for %d (enable hold %.1f ps, launch setup %.1f ps, register input hold %.1f ps); %d added" \
      $label [$inst getName] [llength $registers] $ports $slack $wanted $allowed $hold $launch $inputs $count]
    if {$count > 0} {
      adjust_pads $inst in_front $count $pad_master
      incr delayed
    }
  }
  return $delayed
}
