# ============================================================
# clock_tools.tcl  Clock buffer placement and arrival queries
# ============================================================

proc place_clock_buffer {name master input_net output_net x y} {
  set block [ord::get_db_block]
  set cell  [[ord::get_db] findMaster $master]
  set inst  [odb::dbInst_create $block $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input_net
    } else {
      $iterm connect $output_net
    }
  }
  return $inst
}

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_pin_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set sum [expr {$sum + [pin_arrival [get_pins $name]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Mean rise arrival at the clock pins of the clock's flops, macros aside.
proc mean_register_arrival {clock skip_masters} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $skip_masters} continue
    set sum [expr {$sum + [pin_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pins found for $clock"
  }
  return [expr {$sum / $count}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return ""
}

# The pins below a buffer, through further buffers.
proc subtree_iterms {inst pins} {
  set found {}
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      lappend found {*}[subtree_iterms $load $pins]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# A pin that shares its last clock buffer with registers gets a buffer
# of its own beside it, which can then be moved on its own.
proc split_clock_pin {iterm master} {
  set block [ord::get_db_block]
  set net   [$iterm getNet]
  set name  "[string map {. _ \\ {} [ _ ] _ /  _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]_buffer"
  set own   [odb::dbNet_create $block ${name}_net]
  $own setSigType CLOCK
  $iterm disconnect
  $iterm connect $own
  set box [$iterm getBBox]
  return [place_clock_buffer $name $master $net $own [$box xMin] [$box yMin]]
}

# The highest buffers whose subtrees hold only the given pins.
proc macro_subtree_roots {pins} {
  set roots {}
  foreach iterm $pins {
    set root ""
    set net  [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set only 1
      foreach load [subtree_iterms $inst $pins] {
        if {$load ni $pins} { set only 0; break }
      }
      if {!$only} break
      set root $inst
      set net  [[input_iterm $inst] getNet]
    }
    if {$root eq ""} {
      set root [split_clock_pin $iterm BUFx4_ASAP7_75t_SL]
    }
    if {$root ni $roots} {
      lappend roots $root
    }
  }
  return $roots
}

# The nets above a buffer up to the output of the clock gate or port
# buffer that is not a plain buffer.
proc clock_taps_above {inst} {
  set taps {}
  set net [[input_iterm $inst] getNet]
  while {1} {
    lappend taps $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set above [$driver getInst]
    if {![string match BUF* [[$above getMaster] getName]] || [$above getName] eq "core_clk_root_buffer"} break
    set net [[input_iterm $above] getNet]
  }
  return $taps
}

proc tap_driver_pin {net} {
  set driver [$net getFirstOutput]
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
