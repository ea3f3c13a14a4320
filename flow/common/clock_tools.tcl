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

# The nearest cell above a clock pin that is not a plain buffer: a clock
# gate, or the port's root buffer for free registers.
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getName] eq "core_clk_root_buffer"} {
      return [$inst getName]
    }
    set net [[input_iterm $inst] getNet]
  }
}

# The tree builder's dummy loads are cells whose output drives nothing.
proc dummy_load {inst} {
  set output [output_iterm $inst]
  return [expr {$output eq "" || [$output getNet] eq "NULL"}]
}

# The highest buffers whose subtrees hold only the given pins. Pins on a
# net that no such buffer drives get a buffer of their own, shared by all
# of them on that net.
proc only_pins_below {inst wanted cache_name} {
  upvar $cache_name cache
  set key [$inst getName]
  if {[dict exists $cache $key]} {
    return [dict get $cache $key]
  }
  set only 1
  set net [[output_iterm $inst] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[dummy_load $load]} continue
      if {[string match BUF* [[$load getMaster] getName]]} {
        if {![only_pins_below $load $wanted cache]} { set only 0; break }
      } elseif {![dict exists $wanted [$iterm getId]]} {
        set only 0
        break
      }
    }
  }
  dict set cache $key $only
  return $only
}

proc register_subtree_roots {pins} {
  set block  [ord::get_db_block]
  set wanted {}
  foreach iterm $pins {
    dict set wanted [$iterm getId] 1
  }
  set cache {}
  set roots {}
  set loose {}
  foreach iterm $pins {
    set root ""
    set net  [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst getName] eq "core_clk_root_buffer"} break
      if {![only_pins_below $inst $wanted cache]} break
      set root $inst
      set net  [[input_iterm $inst] getNet]
    }
    if {$root eq ""} {
      dict lappend loose [$iterm getNet] $iterm
    } elseif {$root ni $roots} {
      lappend roots $root
    }
  }
  dict for {net iterms} $loose {
    set name "[string map {. _ \\ {} [ _ ] _} [$net getName]]_group"
    set own  [odb::dbNet_create $block ${name}_net]
    $own setSigType CLOCK
    set box [[[lindex $iterms 0] getInst] getBBox]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $own
    }
    lappend roots [place_clock_buffer ${name}_buffer BUFx8_ASAP7_75t_SL $net $own [$box xMin] [$box yMin]]
  }
  return $roots
}

# A buffer in front of a tree buffer's input, placed beside it.
proc pad_clock_input {inst master} {
  global pad_count
  incr pad_count
  set block   [ord::get_db_block]
  set input   [input_iterm $inst]
  set net     [$input getNet]
  set new_net [odb::dbNet_create $block clock_pad_${pad_count}_net]
  $new_net setSigType CLOCK
  $input disconnect
  $input connect $new_net
  set box [$inst getBBox]
  return [place_clock_buffer clock_pad_$pad_count $master $net $new_net [$box xMin] [$box yMax]]
}

# Whether a clock gate's tree reaches only the given pins.
proc gate_drives_only {gate pins} {
  set wanted {}
  foreach iterm $pins {
    dict set wanted [$iterm getId] 1
  }
  set cache {}
  set net [[output_iterm $gate] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[dummy_load $load]} continue
    if {[string match BUF* [[$load getMaster] getName]]} {
      if {![only_pins_below $load $wanted cache]} { return 0 }
    } elseif {![dict exists $wanted [$iterm getId]]} {
      return 0
    }
  }
  return 1
}

# A chain of buffers right behind a clock gate, ahead of all its loads.
proc pad_clock_output {gate master count} {
  global pad_count
  set block [ord::get_db_block]
  set net   [[output_iterm $gate] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  incr pad_count
  set tail [odb::dbNet_create $block clock_pad_${pad_count}_net]
  $tail setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tail
  }
  set box  [$gate getBBox]
  set from $net
  for {set index 1} {$index <= $count} {incr index} {
    set to [expr {$index == $count ? $tail : [odb::dbNet_create $block clock_pad_${pad_count}_${index}_net]}]
    $to setSigType CLOCK
    place_clock_buffer clock_pad_${pad_count}_$index $master $from $to [$box xMax] [$box yMin]
    set from $to
  }
}
set pad_count 0
