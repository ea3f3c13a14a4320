# ============================================================
# checks.tcl  Stage checks that stop the flow
# ============================================================

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------
# OpenSTA only warns when a name in the SDC matches nothing, so the
# warnings of read_sdc are collected and any of them stops the flow.
proc read_sdc_strictly {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $warnings]} {
    error "[file tail $sdc]: [llength $warnings] warnings while reading:\n[join $warnings \n]"
  }
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks
  set report [string trim [utl::teeStringEnd]]
  if {$report ne ""} {
    error "check_setup is not clean"
  }
  puts "check_setup: clean"
}

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
proc check_macros {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set tech  [[ord::get_db] getTech]
  set step  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    if {$x0 % $step || $y0 % $step} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "check_macros: [expr {[llength $boxes] / 5}] macros legal"
}

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------
# With grid set to 0 only the logical connections are checked, because
# check_power_grid takes a minute a net on a placed engine.
proc check_supplies {{grid 1}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      if {![check_power_grid -net $net]} {
        error "$net fails check_power_grid"
      }
    }
  }
  puts "check_supplies: every supply pin connected[expr {$grid ? ", grid clean" : ""}]"
}

# ------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------
# A flop's domain is the clock port reached by walking back from its
# CLK pin through clock gates, buffers and inverters.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
