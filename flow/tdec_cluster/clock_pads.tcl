# ============================================================
# clock_pads.tcl  Top clock nets, delay buffers and arrivals
# ============================================================

# Used by the tree stage (cts.tcl) and by the ECO stage's clock round
# (eco_clock.tcl). Needs clock_tools.tcl.

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets end in _net, so that no net shares its name with a buffer (run R21
# wrote core_clk_engine_tap_0 as both, and its netlist could not be read).
proc clock_net {name} {
  if {![string match *_net $name]} { append name _net }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {name master input_net output_net point} {
  set cell [[ord::get_db] findMaster $master]
  set x [expr {[lindex $point 0] - [$cell getWidth] / 2}]
  set y [expr {[lindex $point 1] - [$cell getHeight] / 2}]
  return [place_clock_buffer $name $master $input_net $output_net $x $y]
}

# Delay buffers go in front of the clock input of a group's root buffer
# or clock gate, and behind a tap, so that the trunk's loads stay fixed.
# Legalization spreads a chain out and lengthens it, so chains are also
# shortened again.
proc clock_input_of {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [input_iterm $inst]
}

proc new_pad {master input_net output_net inst} {
  global pad_count
  incr pad_count
  set box [$inst getBBox]
  return [place_clock_buffer clock_pad_$pad_count $master $input_net $output_net [$box xMin] [$box yMax]]
}

proc pad_in_front {inst master} {
  global pad_count
  set input   [clock_input_of $inst]
  set net     [$input getNet]
  set new_net [clock_net clock_pad_[expr {$pad_count + 1}]_net]
  $input disconnect
  $input connect $new_net
  new_pad $master $net $new_net $inst
}

# Behind a region tap, the first delay buffer drives the whole feed net:
# the region's clock gates, its root and the feed's own repeaters, up to
# 90 um apart. In run R27 a BUFx2 there (clock_pad_175, 19 loads over
# 80 um) took 77 ps at SS and 26 ps at FF, and another (clock_pad_38,
# 14 loads) 87 and 36 ps: the groups behind them came late, and their
# SS to FF ratio (2.4 to 3.0) was far from the trunk's (1.4), which
# spread the port registers at FF. That first buffer therefore has the
# tap's own master; the later ones go between the tap and it.
proc pad_behind {inst master} {
  global pad_count
  set output  [output_iterm $inst]
  set net     [$output getNet]
  if {[string match core_clk_region_*_tap [$inst getName]]} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
    }
    if {!([llength $loads] == 1 && [is_pad [lindex $loads 0]])} {
      set master [[$inst getMaster] getName]
    }
  }
  set new_net [clock_net clock_pad_[expr {$pad_count + 1}]_net]
  $output disconnect
  $output connect $new_net
  new_pad $master $new_net $net $inst
}

proc is_pad {inst} {
  return [string match clock_pad_* [$inst getName]]
}

# Only a pad that drives this group alone is taken out: the feed behind a
# region tap, which may end in a pad, also drives the region's other
# groups (run R22 stopped with ODB-0440 when such a pad went).
proc unpad_in_front {inst} {
  set input [clock_input_of $inst]
  set net   [$input getNet]
  set pad   [[$net getFirstOutput] getInst]
  if {![is_pad $pad]} { return 0 }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads != 1} { return 0 }
  set above [[input_iterm $pad] getNet]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $input connect $above
  return 1
}

proc unpad_behind {inst} {
  set output [output_iterm $inst]
  set net    [$output getNet]
  set loads  {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![is_pad [lindex $loads 0]]} { return 0 }
  set pad    [lindex $loads 0]
  set below  [[output_iterm $pad] getNet]
  $output disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $output connect $below
  return 1
}

# Adds or removes delay buffers, by the sign of count, and returns the
# change made.
proc adjust_pads {inst side count master} {
  set done 0
  for {set index 0} {$index < abs($count)} {incr index} {
    if {$count > 0} {
      pad_$side $inst $master
    } elseif {![unpad_$side $inst]} {
      break
    }
    incr done [expr {$count > 0 ? 1 : -1}]
  }
  return $done
}

# Register clock pins below a buffer or clock gate, through the buffers
# of its tree. The tree builder's dummy loads have no output net.
proc register_pins_below {inst} {
  set found {}
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[dummy_load $load]} continue
    if {[string match BUF* [[$load getMaster] getName]]} {
      lappend found {*}[register_pins_below $load]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival_range {iterms} {
  set arrivals [lmap iterm $iterms {pin_arrival [sta_pin $iterm]}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

