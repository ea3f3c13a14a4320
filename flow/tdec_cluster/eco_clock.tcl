# ============================================================
# eco_clock.tcl  Engine pins and register groups on extracted arrivals
# ============================================================

# Sourced by eco.tcl in a repair round, with the routed top's extracted
# parasitics loaded at SS and FF and global routing in incremental mode.
#
# The tree stage (cts.tcl) balances the engine pins on estimated wire.
# Extracted, they spread 58 ps in run R26 (443.0 to 500.9 ps at SS), and
# the trunk's routed delay moved by 35 ps between two routings of the
# same placement (R25, R26), so no estimate holds the 20 ps window of the
# Architecture Specification, section 7.1. This round plans, on the
# extracted arrivals, the delay buffers behind each engine column's tap
# and in front of each register group, and applies the plan once. Only
# the nets of the changed buffers are routed again, so the trunk keeps
# the wires it was measured on.
#
# The plan is computed, not re-timed: a net whose pins change loses its
# extracted parasitics, so the arrivals after a change are predicted
# from the delay of one delay buffer, measured on the buffers already in
# the tree. The extraction after the round gives the result.

source [file join $common_dir clock_tools.tcl]
source [file join $level_dir clock_pads.tcl]

set block      [ord::get_db_block]
set pad_master BUFx2_ASAP7_75t_SL

proc pin_arrival_fast {pin} {
  return [get_property $pin arrival_min_rise]
}

# New delay buffers are numbered on from the tree stage's.
set pad_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_pad_([0-9]+)$} [$inst getName] -> number]} {
    set pad_count [expr {max($pad_count, $number)}]
  }
}

# ------------------------------------------------------------
# One delay buffer, extracted
# ------------------------------------------------------------
set slow_sum 0.0
set fast_sum 0.0
set measured 0
foreach inst [$block getInsts] {
  if {![is_pad $inst] || [[$inst getMaster] getName] ne $pad_master} continue
  set name [$inst getName]
  set in   [get_pins $name/A]
  set out  [get_pins $name/Y]
  set slow_sum [expr {$slow_sum + [pin_arrival $out] - [pin_arrival $in]}]
  set fast_sum [expr {$fast_sum + [pin_arrival_fast $out] - [pin_arrival_fast $in]}]
  incr measured
}
if {$measured < 10} {
  error "eco_clock: only $measured delay buffers to measure"
}
set pad_slow [expr {$slow_sum / $measured}]
set pad_fast [expr {$fast_sum / $measured}]
puts [format "eco_clock: %s adds %.1f ps at SS and %.1f ps at FF (mean of %d in the tree)" \
  $pad_master $pad_slow $pad_fast $measured]

# Delay buffers behind a tap, and in front of a group's head
proc pads_behind {inst} {
  set count 0
  while {1} {
    set loads {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1 || ![is_pad [lindex $loads 0]]} break
    set inst [lindex $loads 0]
    incr count
  }
  return $count
}

proc pads_in_front {inst} {
  set count 0
  while {1} {
    set net    [[clock_input_of $inst] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![is_pad $driver]} break
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads != 1} break
    set inst $driver
    incr count
  }
  return $count
}

# ------------------------------------------------------------
# Engine columns
# ------------------------------------------------------------
set engine_taps {}
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_engine_tap_([0-9]+)$} [$inst getName] -> index]} {
    lappend engine_taps [list $index $inst]
  }
}
set engine_taps [lmap entry [lsort -integer -index 0 $engine_taps] {lindex $entry 1}]
if {[llength $engine_taps] != 4} {
  error "eco_clock: [llength $engine_taps] engine taps, expected 4"
}

set columns {}
set target  -1e9
foreach tap $engine_taps {
  set pins    [register_pins_below $tap]
  set slow    [lmap iterm $pins {pin_arrival [sta_pin $iterm]}]
  set latest  [tcl::mathfunc::max {*}$slow]
  set pads    [pads_behind $tap]
  lappend columns [list $tap $pins $slow $pads]
  set target  [expr {max($target, $latest - $pads * $pad_slow)}]
  puts [format "eco_clock: %s, %d engine pins at %s ps, %d delay buffers" [$tap getName] \
    [llength $pins] [join [lmap value $slow {format %.1f $value}] {, }] $pads]
}

# Every column is set to the latest that the column with the fewest
# buffers to spare can reach.
set engine_sum   0.0
set engine_count 0
set column_plan  {}
set predicted    {}
foreach column $columns {
  lassign $column tap pins slow pads
  set latest [tcl::mathfunc::max {*}$slow]
  set change [expr {max(-$pads, int(round(($target - $latest) / $pad_slow)))}]
  lappend column_plan [list $tap $change]
  foreach value $slow {
    set value [expr {$value + $change * $pad_slow}]
    lappend predicted $value
    set engine_sum [expr {$engine_sum + $value}]
    incr engine_count
  }
}
set engine_mean [expr {$engine_sum / $engine_count}]
puts [format "eco_clock: engine columns to %.1f ps; predicted pins %.1f to %.1f ps (plan %s)" $target \
  [tcl::mathfunc::min {*}$predicted] [tcl::mathfunc::max {*}$predicted] \
  [join [lmap entry $column_plan {format "%s %+d" [[lindex $entry 0] getName] [lindex $entry 1]}] {, }]]

# ------------------------------------------------------------
# Register groups
# ------------------------------------------------------------
# A group is the registers below a region root or a clock gate that
# hangs from a region feed. Its registers are set to the engines' mean
# register arrival: the engines' pins plus their own mean insertion.
set channel [open [file join $engine_dir tdec_engine_clock.txt]]
set engine_insertion [string trim [read $channel]]
close $channel
set register_target [expr {$engine_mean + $engine_insertion}]

proc feed_above {inst} {
  while {1} {
    set driver [[[clock_input_of $inst] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![is_pad $inst]} { return $inst }
  }
}

set heads {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match core_clk_region_*_root $name]} {
    lappend heads $inst
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set feed [feed_above $inst]
    if {$feed ne "" && [regexp {^core_clk_region_[0-9]+_(tap|feed_[0-9]+)$} [$feed getName]]} {
      lappend heads $inst
    }
  }
}

# Port registers, as the tree stage finds them
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match scan_* $name] && $name ne "test_mode"} { lappend port_inputs $port }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend port_outputs $port }
}
set port_cells {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
                    [get_fanin -to $port_outputs -startpoints_only -flat]] {
  if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} continue
  dict set port_cells [get_full_name $cell] 1
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Per group: head, pads in front, planned change, and the arrivals of
# all its registers and of its port registers at SS and FF.
set groups {}
foreach head $heads {
  set pins [register_pins_below $head]
  if {![llength $pins]} continue
  set slow {}
  set port_slow {}
  set port_fast {}
  foreach iterm $pins {
    set pin   [sta_pin $iterm]
    set value [pin_arrival $pin]
    lappend slow $value
    if {[dict exists $port_cells [string map {\\ ""} [[$iterm getInst] getName]]]} {
      lappend port_slow $value
      lappend port_fast [pin_arrival_fast $pin]
    }
  }
  set mean   [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
  set pads   [pads_in_front $head]
  set change [expr {max(-$pads, int(round(($register_target - $mean) / $pad_slow)))}]
  lappend groups [list $head $pads $change $mean $port_slow $port_fast]
}
puts [format "eco_clock: %d register groups to %.1f ps (engine pins %.1f ps and insertion %.1f ps)" \
  [llength $groups] $register_target $engine_mean $engine_insertion]

# The port registers' groups are then set, over SS and FF together, to
# the port registers' mean, as the tree stage does: cells speed up more
# than wire at FF, so the groups behind delay buffers come early there.
proc port_plan_means {groups} {
  global pad_slow pad_fast
  set slow_sum 0.0
  set fast_sum 0.0
  set count    0
  foreach group $groups {
    lassign $group head pads change mean port_slow port_fast
    foreach value $port_slow { set slow_sum [expr {$slow_sum + $value + $change * $pad_slow}] }
    foreach value $port_fast { set fast_sum [expr {$fast_sum + $value + $change * $pad_fast}] }
    incr count [llength $port_slow]
  }
  return [list [expr {$slow_sum / $count}] [expr {$fast_sum / $count}] $count]
}

proc port_error {group change slow_mean fast_mean} {
  global pad_slow pad_fast
  lassign $group head pads old mean port_slow port_fast
  set worst 0.0
  foreach value $port_slow { set worst [expr {max($worst, abs($value + $change * $pad_slow - $slow_mean))}] }
  foreach value $port_fast { set worst [expr {max($worst, abs($value + $change * $pad_fast - $fast_mean))}] }
  return $worst
}

# At SS the port registers are held to the register target; at FF, where
# no target is known, to their own mean. With both means free, the plan
# on run R27 drifted to 727.1 ps at SS, 50.7 ps after the target.
for {set pass 0} {$pass < 20} {incr pass} {
  lassign [port_plan_means $groups] slow_mean fast_mean count
  set slow_mean $register_target
  set moved 0
  set worst 0.0
  set next  {}
  foreach group $groups {
    lassign $group head pads change mean port_slow port_fast
    if {[llength $port_slow]} {
      set best       $change
      set best_error [port_error $group $change $slow_mean $fast_mean]
      for {set trial [expr {max(-$pads, $change - 4)}]} {$trial <= $change + 4} {incr trial} {
        set error [port_error $group $trial $slow_mean $fast_mean]
        if {$error < $best_error - 1.0} {
          set best       $trial
          set best_error $error
        }
      }
      if {$best != $change} { incr moved }
      set change $best
      set worst  [expr {max($worst, $best_error)}]
    }
    lappend next [list $head $pads $change $mean $port_slow $port_fast]
  }
  set groups $next
  if {$moved == 0} break
}
lassign [port_plan_means $groups] slow_mean fast_mean count
set slow_mean $register_target
set worst 0.0
foreach group $groups {
  if {[llength [lindex $group 4]]} {
    set worst [expr {max($worst, [port_error $group [lindex $group 2] $slow_mean $fast_mean])}]
  }
}
puts [format "eco_clock: %d port registers predicted about %.1f ps (SS) and %.1f ps (FF), worst %.1f ps from them" \
  $count $slow_mean $fast_mean $worst]

# Each group above takes the change that brings its own registers nearest
# the means, but the worst register can be in a group that cannot move:
# on run R41's routed top, region 8's two port registers (no delay buffer
# to take out) stood 60.0 ps after the port registers' mean at FF, which
# only later dispatcher groups could raise. The plan is therefore
# refined, group by group, on the worst error over all port registers,
# each corner against its own mean as the sign-off check measures it,
# while the SS mean stays within 15 ps of the register target.
proc port_plan_worst {groups} {
  global pad_slow pad_fast register_target
  lassign [port_plan_means $groups] slow_mean fast_mean count
  if {abs($slow_mean - $register_target) > 15.0} { return 1e9 }
  set worst 0.0
  foreach group $groups {
    if {[llength [lindex $group 4]]} {
      set worst [expr {max($worst, [port_error $group [lindex $group 2] $slow_mean $fast_mean])}]
    }
  }
  return $worst
}
set refined [port_plan_worst $groups]
for {set pass 0} {$pass < 30} {incr pass} {
  set moved 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    lassign $group head pads change mean port_slow port_fast
    if {![llength $port_slow]} continue
    set best $change
    for {set trial [expr {max(-$pads, $change - 4)}]} {$trial <= $change + 4} {incr trial} {
      set candidate [lreplace $groups $index $index [lreplace $group 2 2 $trial]]
      set value [port_plan_worst $candidate]
      if {$value < $refined - 0.5} {
        set refined $value
        set best    $trial
      }
    }
    if {$best != $change} {
      set groups [lreplace $groups $index $index [lreplace $group 2 2 $best]]
      incr moved
    }
  }
  if {$moved == 0} break
}
lassign [port_plan_means $groups] slow_mean fast_mean count
puts [format "eco_clock: refined over all port registers: about %.1f ps (SS) and %.1f ps (FF), worst %.1f ps from the means" \
  $slow_mean $fast_mean $refined]

# ------------------------------------------------------------
# Apply the plan
# ------------------------------------------------------------
set changed 0
foreach entry $column_plan {
  lassign $entry tap change
  incr changed [expr {abs([adjust_pads $tap behind $change $pad_master])}]
}
foreach group $groups {
  lassign $group head pads change
  incr changed [expr {abs([adjust_pads $head in_front $change $pad_master])}]
}
puts "eco_clock: $changed delay buffers added or removed"
