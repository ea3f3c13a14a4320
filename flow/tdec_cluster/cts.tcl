# ============================================================
# cts.tcl  Top clock trees, trunk rules and post-tree repair
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir placed.odb]
source $rc_script
source [file join $common_dir rules.tcl]
source [file join $common_dir clock_tools.tcl]
set_dont_use $dont_use

read_sdc_strictly $func_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ------------------------------------------------------------
# Tree walking through buffers and clock gates
# ------------------------------------------------------------
proc clock_cell {inst} {
  return [string match {[BI][UC][FG]*} [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [input_iterm $inst]
}

# Whether a tree cell reaches any of the excluded pins, remembered for
# each cell. The tree builder's dummy loads have no output net.
proc reaches_excluded {inst excluded} {
  global reach_cache
  set key [$inst getName]
  if {[info exists reach_cache($key)]} {
    return $reach_cache($key)
  }
  set found 0
  set net [[output_iterm $inst] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[clock_cell $load] && $iterm eq [clock_input $load]} {
        if {[reaches_excluded $load $excluded]} { set found 1; break }
      } elseif {[dict exists $excluded [$iterm getId]]} {
        set found 1
        break
      }
    }
  }
  set reach_cache($key) $found
  return $found
}

# The highest buffers or gates above the pins whose subtrees reach none
# of the excluded pins.
proc subtree_roots_without {pins excluded_pins} {
  set excluded {}
  foreach iterm $excluded_pins {
    dict set excluded [$iterm getId] 1
  }
  set roots {}
  foreach iterm $pins {
    set root ""
    set net  [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![clock_cell $inst] || [string match *_root_buffer [$inst getName]]} break
      if {[reaches_excluded $inst $excluded]} break
      set root $inst
      set net  [[clock_input $inst] getNet]
    }
    if {$root ne "" && $root ni $roots} {
      lappend roots $root
    }
  }
  return $roots
}

proc core_clock_sinks {} {
  set found {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    lappend found [sta::sta_to_db_pin $pin]
  }
  return $found
}

# A buffer in front of the clock input of a tree cell, placed beside it.
proc delay_clock_input {inst master name} {
  set block   [ord::get_db_block]
  set input   [clock_input $inst]
  set net     [$input getNet]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  $input disconnect
  $input connect $new_net
  set box [$inst getBBox]
  return [place_clock_buffer $name $master $net $new_net [$box xMin] [$box yMax]]
}

# ------------------------------------------------------------
# Root buffers at the clock pins
# ------------------------------------------------------------
set block [ord::get_db_block]
foreach clock {core_clk reg_clk} {
  set bterm    [$block findBTerm $clock]
  set port_net [$bterm getNet]
  set pin_box  [[lindex [$bterm getBPins] 0] getBBox]
  set tree_net [odb::dbNet_create $block ${clock}_root]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  place_clock_buffer ${clock}_root_buffer BUFx24_ASAP7_75t_SL $port_net $tree_net \
    [expr {[$pin_box xMax] + 1080}] [$pin_box yMin]
}

# ------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------
# Trunks run on M6 and M7 (rules.tcl) with SLVT buffers. The tree builder
# gives the eight engine clock pins a macro tree of their own.
set tree_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -apply_ndr none -repair_clock_nets

# ------------------------------------------------------------
# Top registers behind the engines' own trees
# ------------------------------------------------------------
# Port budgets of the engine count from the mean arrival at its own
# registers, which lie a whole engine tree behind its clock pin. The
# top's core_clk registers are therefore delayed by buffers in front of
# each subtree that holds no engine pin, to that same arrival.
set engine_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdec_engine"} {
    lappend engine_pins [$inst findITerm core_clk]
  }
}
set channel [open [file join $engine_dir tdec_engine_clock.txt]]
set engine_insertion [string trim [read $channel]]
close $channel

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set engine_mean [mean_pin_arrival $engine_pins]
set target      [expr {$engine_mean + $engine_insertion}]
set roots       [subtree_roots_without [core_clock_sinks] $engine_pins]
set step        0
while {1} {
  set register_mean [mean_register_arrival core_clk {tdec_engine}]
  puts [format "cts: engine pins %.1f ps, engine registers %.1f ps, top registers %.1f ps" \
    $engine_mean $target $register_mean]
  if {$register_mean > $target - 15 || $step >= 40} break
  foreach root $roots {
    delay_clock_input $root BUFx4_ASAP7_75t_SL [$root getName]_delay_$step
  }
  estimate_parasitics -placement
  incr step
}
puts "cts: $step delay stages in front of [llength $roots] subtrees"

# ------------------------------------------------------------
# Gated groups at the engines' arrival
# ------------------------------------------------------------
# The tree builder balanced the top's gated groups only coarsely: with
# the mean on target, the top's registers spread from 532 to 974 ps at SS,
# and hold repair stopped at its cap with -82 ps at FF. Each group whose
# mean lies below the target is padded up to it, as in the engine.
set pad_step 18.0
for {set pass 0} {$pass < 2} {incr pass} {
  set groups {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "tdec_engine"} continue
    dict lappend groups [clock_gate_above $iterm] $iterm
  }
  set padded 0
  set means {}
  dict for {gate iterms} $groups {
    set mean [mean_pin_arrival $iterms]
    lappend means $mean
    set count [expr {int(round(($target - $mean) / $pad_step))}]
    if {$count < 1} continue
    foreach root [register_subtree_roots $iterms] {
      for {set index 0} {$index < $count} {incr index} {
        pad_clock_input $root BUFx4_ASAP7_75t_SL
        incr padded
      }
    }
  }
  puts [format "cts: pass %d, %d groups from %.1f to %.1f ps, target %.1f ps, %d pad buffers" $pass \
    [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $padded]
  estimate_parasitics -placement
}

# ------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------
# The kit's M6 and M7 width table allows 0.032 um and then 0.160 um, so a
# double-width trunk takes 0.160 um. With that rule on the 381 nets that
# drive a buffer or an engine, global routing spent its rounds relaxing
# it net by net (runs R7, R11). With it on the 80 of them that span 40 um
# or more, global routing stopped at once with GRT-0228 (an edge's usage
# read 65,445 against a limit of 3,300, an underflow). The trunks
# therefore route at the default width on M6 and M7, and the tree builder
# is told to add no rule of its own.

# ------------------------------------------------------------
# Post-tree repair
# ------------------------------------------------------------
set ::clock_tree_built 1
read_sdc_strictly $func_sdc
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
if {[catch {repair_timing -setup -setup_margin 20} message]} {
  puts "cts: setup repair stopped: $message"
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# Hold repair stops at a tenth of the cells in new buffers; what it leaves
# is repaired again on routed parasitics.
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 10} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
check_constrained

write_db [file join $build_dir cts.odb]

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set stage_name cts
source [file join $common_dir stage_report.tcl]
