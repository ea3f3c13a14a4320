# ============================================================
# cts.tcl  Top clock trunk, local trees and post-tree repair
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir placed.odb]
source $rc_script
source [file join $common_dir rules.tcl]
source [file join $common_dir clock_tools.tcl]
set_dont_use $dont_use

# ------------------------------------------------------------
# Clock wire estimate
# ------------------------------------------------------------
# rules.tcl estimates clock wire with M7's figures (12.5 ohm and 0.147 fF
# per um). On run R22's routed top the trunk nets read 17 to 21 ohm and
# about 0.20 fF per um of their length in the sign-off extraction: the
# spine's M6 tracks are shared with the grid's via stacks and the top's
# wiring, so the trunk changes track over M5 and M7 every few microns.
# The tree stage had balanced the engine pins within 1.7 ps on the
# estimate; extracted, they arrived 341 to 446 ps from the corner pin at
# SS, since the far pins' path is mostly wire and the near pins' mostly
# delay buffers. The same error left the port registers' skew at
# 81.6 ps. This stage therefore estimates clock wire with the figures
# measured on R22's trunk.
set_wire_rc -clock -resistance 0.0175 -capacitance 0.200

read_sdc_strictly $func_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Trunk settings
# ------------------------------------------------------------
# With M7's wire figures, six BUFx12f stages of 136 um gave the earliest
# far engine pins on the placement estimate; stages of 102, 116 and 163 um
# and BUFx16f repeaters were 6 to 10 ps later, and inverter lines 17 to
# 30 ps later. With the figures measured on R22's trunk (above), eight
# stages of 102 um reach the far pins 5 ps before six of 136 um (440.3
# against 445.0 ps on R22's placement) with less slew at each repeater,
# so the stage is 100 um. TRUNK_STEP sets another, for such comparisons.
set root_master     BUFx12f_ASAP7_75t_SL
set repeater_master BUFx12f_ASAP7_75t_SL
set tap_master      BUFx12f_ASAP7_75t_SL
set pad_master      BUFx2_ASAP7_75t_SL
set trim_masters    {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
                     BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set repeater_step   [expr {([info exists ::env(TRUNK_STEP)] ? $::env(TRUNK_STEP) : 100) * $dbu}]
set feed_step       [expr {60 * $dbu}]
set region_size     [expr {90 * $dbu}]

# ------------------------------------------------------------
# Helpers
# ------------------------------------------------------------
# Clock nets, buffers and delay buffers (shared with the ECO stage)
source [file join $level_dir clock_pads.tcl]

# ------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------
set clock_port    [$block findBTerm core_clk]
set port_net      [$clock_port getNet]
set engine_pins   {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend engine_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
puts "cts: [llength $engine_pins] engine clock pins, [llength $register_pins] other core_clk sinks"

# The engine pins of one column, north and south of the spine, share a
# tap, so columns are found by the pins' x.
set columns {}
foreach iterm $engine_pins {
  set key [expr {int(round(double([lindex [box_center [$iterm getBBox]] 0]) / (10 * $dbu)))}]
  dict lappend columns $key $iterm
}
set column_keys [lsort -integer [dict keys $columns]]

# ------------------------------------------------------------
# Trunk path
# ------------------------------------------------------------
# The trunk runs north from the corner pin in the middle of the west
# strip, turns on the row of engine clock pins and runs east along the
# spine to the farthest engine column. Distances along it are counted
# from the pin.
set die       [$block getDieArea]
set west_edge [$die xMax]
set pin_y_sum 0
foreach iterm $engine_pins {
  set west_edge [expr {min($west_edge, [[[$iterm getInst] getBBox] xMin])}]
  incr pin_y_sum [lindex [box_center [$iterm getBBox]] 1]
}
set strip_x   [expr {([$die xMin] + $west_edge) / 2}]
set spine_y   [expr {$pin_y_sum / [llength $engine_pins]}]
set start_y   [lindex [box_center [[lindex [$clock_port getBPins] 0] getBBox]] 1]
set end_x     [lindex [box_center [[lindex [dict get $columns [lindex $column_keys end]] 0] getBBox]] 0]
set north_leg [expr {$spine_y - $start_y}]
set length    [expr {$north_leg + $end_x - $strip_x}]

proc trunk_point {distance} {
  global strip_x start_y spine_y north_leg
  set distance [expr {int($distance)}]
  if {$distance <= $north_leg} {
    return [list $strip_x [expr {$start_y + $distance}]]
  }
  return [list [expr {$strip_x + $distance - $north_leg}] $spine_y]
}

# Distance along the trunk of its nearest point, and the Manhattan
# offset from there.
proc nearest_trunk_point {x y} {
  global strip_x start_y spine_y north_leg end_x
  set north_y   [expr {min(max($y, $start_y), $spine_y)}]
  set north_off [expr {abs($x - $strip_x) + abs($y - $north_y)}]
  set east_x    [expr {min(max($x, $strip_x), $end_x)}]
  set east_off  [expr {abs($x - $east_x) + abs($y - $spine_y)}]
  if {$north_off < $east_off} {
    return [list [expr {$north_y - $start_y}] $north_off]
  }
  return [list [expr {$north_leg + $east_x - $strip_x}] $east_off]
}

# ------------------------------------------------------------
# Root buffer and repeaters
# ------------------------------------------------------------
# The stages are evened out so that the last one ends exactly on the
# farthest engine column.
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
set stages     [expr {max(1, int(round(double($length) / $repeater_step)))}]
set stage      [expr {double($length) / $stages}]
set trunk_nets [list [clock_net core_clk_trunk_0]]
place_at core_clk_root_buffer $root_master $port_net [lindex $trunk_nets 0] [trunk_point 0]
for {set index 1} {$index < $stages} {incr index} {
  set net [clock_net core_clk_trunk_$index]
  place_at core_clk_repeater_$index $repeater_master [lindex $trunk_nets end] $net \
    [trunk_point [expr {$index * $stage}]]
  lappend trunk_nets $net
}
puts [format "cts: trunk %.1f um north and %.1f um east, %d stages of %.1f um" \
  [expr {double($north_leg) / $dbu}] [expr {double($end_x - $strip_x) / $dbu}] \
  $stages [expr {$stage / $dbu}]]

proc trunk_net_at {distance} {
  global trunk_nets stage
  return [lindex $trunk_nets [expr {min(int($distance / $stage), [llength $trunk_nets] - 1)}]]
}

# ------------------------------------------------------------
# Engine taps
# ------------------------------------------------------------
# Every column has a tap buffer on the spine. With the engine pins right
# on the last trunk net, placement estimates read 209 ps of slew at them,
# so the pins stay on short tap nets.
set engine_taps {}
foreach key $column_keys {
  set iterms   [dict get $columns $key]
  set column_x [lindex [box_center [[lindex $iterms 0] getBBox]] 0]
  set index    [llength $engine_taps]
  set tap_net  [clock_net core_clk_engine_tap_$index]
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  lappend engine_taps [place_at core_clk_engine_tap_$index $tap_master \
    [trunk_net_at [expr {$north_leg + $column_x - $strip_x}]] $tap_net [list $column_x $spine_y]]
}
set far_tap [lindex $engine_taps end]

# ------------------------------------------------------------
# Register regions
# ------------------------------------------------------------
# Registers and clock gates are grouped in square regions on a grid
# centred on the spine. Each region is fed from the nearest trunk point
# through repeaters. Its free registers hang from a root buffer at their
# centroid, and its clock gates sit on the feed itself, so each can be
# delayed on its own.
set regions {}
foreach iterm $register_pins {
  lassign [box_center [[$iterm getInst] getBBox]] x y
  set column [expr {int(floor(double($x - $strip_x) / $region_size))}]
  set row    [expr {int(round(double($y - $spine_y) / $region_size))}]
  dict lappend regions "$column,$row" $iterm
}

proc centroid {iterms} {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [box_center [[$iterm getInst] getBBox]] x y
    incr x_sum $x
    incr y_sum $y
  }
  return [list [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]]
}

set region_roots {}
set region_nets  {}
set clock_gates  {}
set region_heads {}
set region_index 0
foreach key [lsort -dictionary [dict keys $regions]] {
  set iterms [dict get $regions $key]
  set flops  {}
  set gates  {}
  foreach iterm $iterms {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend flops $iterm
    }
  }
  lassign [centroid $iterms] centre_x centre_y
  lassign [nearest_trunk_point $centre_x $centre_y] distance offset
  lassign [trunk_point $distance] tap_x tap_y
  set name     core_clk_region_$region_index
  set feed_net [clock_net ${name}_feed]
  set tap      [place_at ${name}_tap $tap_master [trunk_net_at $distance] $feed_net [list $tap_x $tap_y]]
  set heads    {}

  set hops [expr {int(ceil(double($offset) / $feed_step))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    set fraction [expr {double($hop) / $hops}]
    set next_net [clock_net ${name}_feed_$hop]
    place_at ${name}_feed_$hop $tap_master $feed_net $next_net \
      [list [expr {int($tap_x + ($centre_x - $tap_x) * $fraction)}] \
            [expr {int($tap_y + ($centre_y - $tap_y) * $fraction)}]]
    set feed_net $next_net
  }

  foreach iterm $gates {
    $iterm connect $feed_net
    lappend clock_gates [$iterm getInst]
    lappend heads [$iterm getInst]
  }
  if {[llength $flops] > 0} {
    set region_net [clock_net $name]
    foreach iterm $flops {
      $iterm connect $region_net
    }
    set root [place_at ${name}_root $tap_master $feed_net $region_net [centroid $flops]]
    lappend region_roots $root
    lappend region_nets $region_net
    lappend heads $root
  }
  lappend region_heads [list $tap $heads]
  puts [format "cts: %s (%s), %d registers and %d clock gates around (%.0f, %.0f) um, tapped at %.0f um, fed over %.0f um" \
    $name $key [llength $flops] [llength $gates] [expr {double($centre_x) / $dbu}] \
    [expr {double($centre_y) / $dbu}] [expr {double($distance) / $dbu}] [expr {double($offset) / $dbu}]]
  incr region_index
}

# ------------------------------------------------------------
# Local trees
# ------------------------------------------------------------
# The tree builder works only below the region roots and the clock
# gates, so the trunk, the taps and the feeds stay as placed. reg_clk
# gets a root buffer at its pin and an ordinary tree.
set reg_port [$block findBTerm reg_clk]
set reg_net  [$reg_port getNet]
set reg_root [clock_net reg_clk_root]
foreach iterm [$reg_net getITerms] {
  $iterm disconnect
  $iterm connect $reg_root
}
place_at reg_clk_root_buffer $tap_master $reg_net $reg_root \
  [list $strip_x [lindex [box_center [[lindex [$reg_port getBPins] 0] getBBox]] 1]]

set tree_nets [concat [lmap net $region_nets {$net getName}] [$reg_root getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
# No dummy loads, as in the engine: leaf nets with dummy buffers were
# 3,768 um of run R21's 4,213 um of trunk wire off M6-M7.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list $tree_buffers -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 -balance_levels -apply_ndr none -dont_use_dummy_load

# The tree builder leaves its leaf buffers on the branch points of its
# H-tree, up to 70 um from their registers, which gave 117 ps of clock
# slew at TT. Every buffer that drives registers alone is moved to the
# centroid of its registers, with its dummy loads.
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [dummy_load $inst]} continue
  set net [[output_iterm $inst] getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks   {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[dummy_load $load]} {
      lappend dummies $load
    } elseif {[[$load getMaster] isSequential]} {
      lappend sinks $iterm
    } else {
      set sinks {}
      break
    }
  }
  if {[llength $sinks] == 0} continue
  lassign [centroid $sinks] x y
  foreach cell [concat $inst $dummies] {
    set master [$cell getMaster]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
  incr moved
}
puts "cts: $moved leaf buffers moved to their registers"

# Arrivals are judged on legal positions, since the stacked delay
# buffers spread out when they are legalized.
proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
settle

# ------------------------------------------------------------
# Engine pins within their window
# ------------------------------------------------------------
# The nearer columns get delay buffers behind their tap until they come
# within half a buffer of the farthest column, and the last buffer of
# each chain is then sized to close the remainder. The delay of one
# buffer is measured on the first column.
set far_arrival [lindex [arrival_range [register_pins_below $far_tap]] 1]
set first_tap   [lindex $engine_taps 0]
set first_pins  [register_pins_below $first_tap]
set before      [lindex [arrival_range $first_pins] 1]
set count       [adjust_pads $first_tap behind 4 $pad_master]
estimate_parasitics -placement
set pad_delay   [expr {([lindex [arrival_range $first_pins] 1] - $before) / $count}]
puts [format "cts: %s adds %.1f ps" $pad_master $pad_delay]

# Each nearer column is set later than the far one by its lead on the
# estimate. With the measured wire figures above, trial R25's extracted
# top (engine pins within 8 ps on the estimate) read the columns at 410.6,
# 449.2, 468.5 and 477.9 ps from the west: the delay buffers are faster
# than estimated and the trunk slower, so the error grows with the
# number of buffers. The leads are R25's shortfalls times the estimated
# over the extracted delay of one buffer (18.7 over 15.0 ps).
# With those leads, runs R26 and R27 read the columns at 500.8, 471.0,
# 448.2 and 443.1 ps: 57.7, 27.9 and 5.1 ps late where R25 had been 67.3,
# 28.7 and 9.4 ps early. The leads are now interpolated between the two
# runs to zero (45, 18 and 7 ps); the ECO stage's clock round sets the
# columns on the extracted arrivals in any case, and closer columns here
# need fewer hold buffers at the engines' inputs.
set column_leads {45 18 7}
if {[llength $column_leads] != [llength $engine_taps] - 1} {
  error "cts: [llength $column_leads] column leads for [expr {[llength $engine_taps] - 1}] nearer columns"
}
proc column_target {tap} {
  global engine_taps column_leads far_arrival
  return [expr {$far_arrival + [lindex $column_leads [lsearch -exact $engine_taps $tap]]}]
}
for {set pass 0} {$pass < 4} {incr pass} {
  set changes  0
  set arrivals {}
  foreach tap [lrange $engine_taps 0 end-1] {
    set arrival [lindex [arrival_range [register_pins_below $tap]] 1]
    lappend arrivals [format %.1f $arrival]
    incr changes [expr {abs([adjust_pads $tap behind \
      [expr {int(round(([column_target $tap] - $arrival) / $pad_delay))}] $pad_master])}]
  }
  puts [format "cts: engine columns at %s ps against %.1f ps, %d delay buffers changed" \
    [join $arrivals {, }] $far_arrival $changes]
  if {$changes == 0} break
  settle
}
foreach tap [lrange $engine_taps 0 end-1] {
  set pins  [register_pins_below $tap]
  set last  [[[lindex $pins 0] getNet] getFirstOutput]
  set last  [$last getInst]
  if {![is_pad $last]} continue
  set best_master [[$last getMaster] getName]
  set best_error  1e9
  foreach master $trim_masters {
    $last swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set error [expr {abs([column_target $tap] - [lindex [arrival_range $pins] 1])}]
    if {$error < $best_error} {
      set best_error  $error
      set best_master $master
    }
  }
  $last swapMaster [[ord::get_db] findMaster $best_master]
}
settle
set engine_arrivals [lmap iterm $engine_pins {pin_arrival [sta_pin $iterm]}]
puts [format "cts: engine pins from %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$engine_arrivals] [tcl::mathfunc::max {*}$engine_arrivals]]

# ------------------------------------------------------------
# Registers at the engines' arrival
# ------------------------------------------------------------
# The engines' port budgets count from the mean arrival at their own
# registers, a whole engine tree behind the pin, so the top's registers
# are delayed to that same arrival. Each region first gets the delay
# that its latest group can take, behind its tap, and then every group,
# the free registers of a region or those behind one clock gate, gets
# the rest in front of its root.
set channel [open [file join $engine_dir tdec_engine_clock.txt]]
set engine_insertion [string trim [read $channel]]
close $channel
set target [expr {[mean_pin_arrival $engine_pins] + $engine_insertion}]

proc group_mean {head} {
  return [mean_pin_arrival [register_pins_below $head]]
}

for {set pass 0} {$pass < 3} {incr pass} {
  set changes 0
  foreach region $region_heads {
    lassign $region tap heads
    set latest [tcl::mathfunc::max {*}[lmap head $heads {group_mean $head}]]
    set count  [expr {int(floor(($target - $latest) / $pad_delay))}]
    incr changes [expr {abs([adjust_pads $tap behind $count $pad_master])}]
  }
  puts "cts: pass $pass, $changes delay buffers changed behind [llength $region_heads] region taps"
  if {$changes == 0} break
  settle
}

set heads [concat $region_roots $clock_gates]
for {set pass 0} {$pass < 4} {incr pass} {
  set changes 0
  set means   {}
  foreach head $heads {
    set mean [group_mean $head]
    lappend means $mean
    incr changes [expr {abs([adjust_pads $head in_front \
      [expr {int(round(($target - $mean) / $pad_delay))}] $pad_master])}]
  }
  puts [format "cts: pass %d, %d groups from %.1f to %.1f ps, target %.1f ps, %d delay buffers changed" \
    $pass [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $changes]
  if {$changes == 0} break
  settle
}

# ------------------------------------------------------------
# Port registers over both corners
# ------------------------------------------------------------
# The groups above meet the target at SS, the nearer ones through chains
# of delay buffers and the farther ones through the trunk, which is
# mostly wire. Cells speed up more than wire at FF, so in run R21 the
# input registers on the west (u_dispatch) came 52 ps before the port
# registers' mean at SS and 78 ps before it at FF, against 55.55 ps.
# Every group that holds port registers therefore gets the number of
# delay buffers that keeps its port registers' mean nearest the mean of
# all port registers at SS and at FF together. SS arrivals are the
# maximum over the corners and FF arrivals the minimum.
proc pin_arrival_fast {pin} {
  return [get_property $pin arrival_min_rise]
}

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
# Ports among the end and start points have no cell and are passed over.
set port_cells {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
                    [get_fanin -to $port_outputs -startpoints_only -flat]] {
  if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} continue
  dict set port_cells [get_full_name $cell] 1
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set port_groups {}
foreach head $heads {
  set pins {}
  foreach iterm [register_pins_below $head] {
    if {[dict exists $port_cells [string map {\\ ""} [[$iterm getInst] getName]]]} { lappend pins $iterm }
  }
  if {[llength $pins]} { lappend port_groups [list $head $pins] }
}

proc port_means {groups} {
  set slow_sum 0.0
  set fast_sum 0.0
  set count    0
  set result   {}
  foreach group $groups {
    lassign $group head pins
    set slow [lmap iterm $pins {pin_arrival [sta_pin $iterm]}]
    set fast [lmap iterm $pins {pin_arrival_fast [sta_pin $iterm]}]
    set slow_sum [expr {$slow_sum + [tcl::mathop::+ {*}$slow]}]
    set fast_sum [expr {$fast_sum + [tcl::mathop::+ {*}$fast]}]
    incr count [llength $pins]
    lappend result [list $head [llength $pins] [expr {[tcl::mathop::+ {*}$slow] / [llength $pins]}] \
      [expr {[tcl::mathop::+ {*}$fast] / [llength $pins]}] [tcl::mathfunc::min {*}$slow] \
      [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
  }
  return [list [expr {$slow_sum / $count}] [expr {$fast_sum / $count}] $count $result]
}

# One buffer's delay at FF, relative to SS, from the first engine column's
# chain, which is measured at both corners.
set fast_before [pin_arrival_fast [sta_pin [lindex $first_pins 0]]]
set slow_before [pin_arrival [sta_pin [lindex $first_pins 0]]]
adjust_pads $first_tap behind 1 $pad_master
estimate_parasitics -placement
set pad_fast [expr {[pin_arrival_fast [sta_pin [lindex $first_pins 0]]] - $fast_before}]
set pad_slow [expr {[pin_arrival [sta_pin [lindex $first_pins 0]]] - $slow_before}]
adjust_pads $first_tap behind -1 $pad_master
estimate_parasitics -placement
puts [format "cts: %s adds %.1f ps at SS and %.1f ps at FF" $pad_master $pad_slow $pad_fast]

# The mean follows the groups, so the passes continue until no group
# changes: three passes left the collector's output registers 58 ps after
# the mean at FF on the estimate, still moving by 5 to 7 ps a pass.
for {set pass 0} {$pass < 12} {incr pass} {
  lassign [port_means $port_groups] slow_mean fast_mean count groups
  set changes 0
  set worst   0.0
  foreach group $groups {
    lassign $group head size slow fast slow_min slow_max fast_min fast_max
    set best_count 0
    set best_error 1e9
    for {set pads -4} {$pads <= 8} {incr pads} {
      set error [expr {max(abs($slow_min + $pads * $pad_slow - $slow_mean), abs($slow_max + $pads * $pad_slow - $slow_mean),
                           abs($fast_min + $pads * $pad_fast - $fast_mean), abs($fast_max + $pads * $pad_fast - $fast_mean))}]
      if {$error < $best_error - 1.0} {
        set best_error $error
        set best_count $pads
      }
    }
    set worst [expr {max($worst, abs($slow_min - $slow_mean), abs($slow_max - $slow_mean),
                               abs($fast_min - $fast_mean), abs($fast_max - $fast_mean))}]
    incr changes [expr {abs([adjust_pads $head in_front $best_count $pad_master])}]
  }
  puts [format "cts: port pass %d, %d port registers in %d groups, means %.1f ps at SS and %.1f ps at FF, worst %.1f ps from them, %d delay buffers changed" \
    $pass $count [llength $groups] $slow_mean $fast_mean $worst $changes]
  if {$changes == 0} break
  settle
}
lassign [port_means $port_groups] slow_mean fast_mean count groups
foreach group $groups {
  lassign $group head size slow fast slow_min slow_max fast_min fast_max
  puts [format "cts: port group %s, %d registers, SS %.1f to %.1f ps, FF %.1f to %.1f ps, means %.1f and %.1f ps" \
    [$head getName] $size $slow_min $slow_max $fast_min $fast_max $slow_mean $fast_mean]
}

# ------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------
# The trunk and the region feeds get double spacing on M6 and M7 at the
# default width, because the kit's next width (0.160 um) stopped global
# routing with GRT-0228. Until run R48 M6 kept the default spacing, on the
# reading that the grid's M6 via pads on neighbouring rails leave only
# 0.116 um; on R48's grid the pads of one M9 strap column are 0.054 um
# tall and land on every other rail (one net), 0.486 um apart, and the
# two nets' columns are 2.56 um apart, so a double-spaced M6 wire passes
# between them. Probe R49 (R48's placement, this rule, tree stage to
# detailed routing) read the far engine column 45 ps earlier at SS
# (411.4 against 456.7 ps extracted), each spine segment 4 to 9 ps less
# wire delay, and left 8 detailed-routing violations where R48 left 0.
# The tool has no layer range of its own for a net, so their layers come
# from the clock layer range that rules.tcl sets for global routing.
create_ndr -name clock_trunk -spacing {M6 *2 M7 *2}
set trunk_count 0
foreach net [$block getNets] {
  if {[string match core_clk_trunk_* [$net getName]] || [string match core_clk_region_*_feed* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "cts: trunk rule on $trunk_count nets"

# ------------------------------------------------------------
# Post-tree repair
# ------------------------------------------------------------
set ::clock_tree_built 1
read_sdc_strictly $func_sdc
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
# The margin is 50 ps. Run R44 met its 20 ps here (+24.8 ps at SS), read
# +11.9 ps at global routing, -10.5 ps on the routed top and -20.8 ps at
# sign-off, always on one path: the core reset synchronizer to the enables
# of the output FIFO's clock gates at the east end (about 845 ps of logic
# and repeaters against a gate clock 216 ps ahead of the synchronizer's).
# Global routing and the ECO round, shared with the engine, keep their
# margins of 10 and 5 ps, so the top's surplus is set here.
if {[catch {repair_timing -setup -setup_margin 50} message]} {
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
