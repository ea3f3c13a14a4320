# ============================================================
# cts.tcl  Engine clock tree and post-tree repair
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir placed.odb]
source $rc_script
source [file join $common_dir rules.tcl]
source [file join $common_dir clock_tools.tcl]
set_dont_use $dont_use

# The platform estimates clock wires at 51 ohm/um, M5 has 19, and the
# trunks route on M4 and M5, so the tree is built with M5's figures.
set_wire_rc -clock -layer M5

read_sdc_strictly $func_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------
# Synthesis maps every gate to ICGx1 LVT. The gates become ICGx2 SLVT,
# like the tree. Mean register insertion fell from 643 to 436 ps at SS in
# a trial with this change.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
  $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
}

# A gate of more than 500 registers is split into clones of at most 400,
# each over one vertical strip of its registers and placed in the strip's
# middle. The largest group (2,525 registers) set the latest group
# arrival in run R17, and every other group was padded up to it.
set clone_limit 500
set clone_size  400
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $gate} { lappend sinks $iterm }
    }
  }
  if {[llength $sinks] <= $clone_limit} continue

  set by_x {}
  foreach iterm $sinks {
    lappend by_x [list [lindex [$iterm getAvgXY] 1] $iterm]
  }
  set by_x   [lsort -integer -index 0 $by_x]
  set clones [expr {int(ceil(double([llength $sinks]) / $clone_size))}]
  set share  [expr {int(ceil(double([llength $sinks]) / $clones))}]
  for {set clone 0} {$clone < $clones} {incr clone} {
    set strip [lrange $by_x [expr {$clone * $share}] [expr {($clone + 1) * $share - 1}]]
    set x_sum 0
    set y_sum 0
    foreach entry $strip {
      lassign [[lindex $entry 1] getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $strip]}]
    set y [expr {$y_sum / [llength $strip]}]
    if {$clone == 0} {
      $gate setLocation $x $y
      continue
    }
    set name  "[$gate getName]_clone$clone"
    set net   [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    set copy  [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach entry $strip {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  puts "cts: [$gate getName] split over $clones gates for [llength $sinks] registers"
}
global_connect
detailed_placement -max_displacement $dpl_reach
# ------------------------------------------------------------
# Root buffer at the clock pin
# ------------------------------------------------------------
# The port then drives one short net, and the tree starts from a strong
# driver at the south edge rather than from the port's own driver.
set block     [ord::get_db_block]
set port_net  [[$block findBTerm core_clk] getNet]
set pin_box   [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set tree_net  [odb::dbNet_create $block core_clk_root]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
place_clock_buffer core_clk_root_buffer BUFx16f_ASAP7_75t_SL $port_net $tree_net \
  [$pin_box xMin] [expr {[$pin_box yMax] + 1080}]

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# Trunks run on M4 and M5 (rules.tcl), and leaves drive clusters of at
# most 30 flops within 25 um. Buffers and clock gates are all SLVT: with
# SLVT buffers behind LVT gates, the chains that balance the free branches
# against the gated ones scaled less from SS to FF than the gates did, and
# registers of the two kinds were 130 ps apart at FF.
set tree_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
#
# No dummy loads: a leaf net with a dummy buffer on it drives a buffer, so
# the layer rule makes it a trunk, while global routing gives it signal
# layers as a leaf. Such nets were 3,049 um of run R21's 3,177 um of
# trunk wire off M4-M5.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 25 \
  -balance_levels -repair_clock_nets -dont_use_dummy_load

# ------------------------------------------------------------
# Registers on branch nets
# ------------------------------------------------------------
# The tree builder can leave a register on a branch net beside the leaf
# buffers it drives: in runs R24 and R27, u_chanbuf.ram_ce[1] hung from
# clkbuf_1_1__f_core_clk_root_regs, 68 um away, and read 70.0 ps of clock
# slew at TT against 60 ps. A flop more than 25 um (the leaves' cluster
# diameter) from the driver of a net that also drives tree buffers gets a
# buffer of its own beside it (two in trial R28's tree). Clock gates stay
# on the leaves that the tree builder gave them.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffers 0
  set far     {}
  set driver_x [[[$driver getInst] getBBox] xMin]
  set driver_y [[[$driver getInst] getBBox] yMin]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      incr buffers
    } elseif {[$master isSequential] && [$master getName] ni $sram_macros && ![string match ICG* [$master getName]]} {
      set box [[$iterm getInst] getBBox]
      if {abs([$box xMin] - $driver_x) + abs([$box yMin] - $driver_y) > 25 * [$block getDbUnitsPerMicron]} {
        lappend far $iterm
      }
    }
  }
  if {$buffers == 0} continue
  foreach iterm $far {
    split_clock_pin $iterm BUFx4_ASAP7_75t_SL
    puts "cts: [[$iterm getInst] getName] on branch net [$net getName] gets a buffer of its own"
    incr split
  }
}
puts "cts: $split registers on branch nets buffered"

# ------------------------------------------------------------
# Gated groups at one arrival
# ------------------------------------------------------------
# The tree builder balances the registers behind each clock gate, and
# the free ones, only coarsely: the groups' mean arrivals spread from 455
# to 585 ps at SS, and shift paths between them missed hold by 140 ps.
# Every group is therefore padded, by buffers in front of the subtrees
# that hold only its registers, to the latest group's mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pad_step 18.0
set target   ""
for {set pass 0} {$pass < 2} {incr pass} {
  set groups {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] in $sram_macros} continue
    dict lappend groups [clock_gate_above $iterm] $iterm
  }
  set means {}
  dict for {gate iterms} $groups {
    dict set means $gate [mean_pin_arrival $iterms]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set latest [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 5]
    foreach {gate mean} $latest {
      puts [format "cts: group %s, %d registers, mean %.1f ps" $gate [llength [dict get $groups $gate]] $mean]
    }
  }
  set padded 0
  dict for {gate iterms} $groups {
    set count [expr {int(round(($target - [dict get $means $gate]) / $pad_step))}]
    if {$count < 1} continue
    set gate_inst [$block findInst $gate]
    if {$gate_inst ne "NULL" && [string match ICG* [[$gate_inst getMaster] getName]] &&
        [gate_drives_only $gate_inst $iterms]} {
      pad_clock_output $gate_inst BUFx8_ASAP7_75t_SL $count
      incr padded $count
      continue
    }
    foreach root [register_subtree_roots $iterms] {
      for {set index 0} {$index < $count} {incr index} {
        pad_clock_input $root BUFx4_ASAP7_75t_SL
        incr padded
      }
    }
  }
  puts [format "cts: pass %d, group means %.1f to %.1f ps, target %.1f ps, %d pad buffers" $pass \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
    $target $padded]
  estimate_parasitics -placement
}

# ------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------
# The tree builder gives the SRAMs subtrees of their own, balanced with
# the registers. Each subtree's root is moved up the chain of tree
# buffers above it, by a carrier buffer beside the tap's driver, so that
# its pins arrive about 40 ps ahead of the registers' mean, the lead that
# hold at the macros' inputs needs at FF. The carrier's delay depends on
# the wire to the subtree, so the first choice, made on an assumed 20 ps,
# is corrected on measured arrivals: a subtree that comes more than 10 ps
# late moves one tap up, and one that comes early by a pad's delay or
# more gets pads in front of its carrier. In trial R29 the assumed delay
# alone left the SRAM pins 320 to 415 ps against registers at 374 ps
# (mean lead 8.7 ps), and global routing's hold repair added 4,492
# buffers, most of them at the macros' inputs (R27, lead 27.9 ps: 511).
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_macros} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_pins $iterm
    }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set macro_lead     40
set carrier_delay  20
set lead_tolerance 10
set register_mean [mean_register_arrival core_clk $sram_macros]
set lead_target   [expr {$register_mean - $macro_lead}]
set carriers {}
foreach root [macro_subtree_roots $sram_pins] {
  set cone     [subtree_iterms $root $sram_pins]
  set root_pin [get_pins [$root getName]/A]
  set depth    [expr {[mean_pin_arrival $cone] - [pin_arrival $root_pin]}]
  # Taps run from the root's own net up to the root buffer's; the first
  # that is expected not to be late is taken, else the earliest.
  set taps [clock_taps_above $root]
  set best [lindex $taps end]
  foreach tap $taps {
    set tap_arrival [pin_arrival [get_pins [tap_driver_pin $tap]]]
    if {$tap_arrival + $carrier_delay + $depth <= $lead_target + $lead_tolerance} {
      set best $tap
      break
    }
  }
  set driver_box [[[$best getFirstOutput] getInst] getBBox]
  set carrier_net [odb::dbNet_create $block [$root getName]_lead]
  $carrier_net setSigType CLOCK
  [input_iterm $root] disconnect
  [input_iterm $root] connect $carrier_net
  set carrier [place_clock_buffer [$root getName]_lead_buffer BUFx4_ASAP7_75t_SL $best $carrier_net \
    [$driver_box xMax] [$driver_box yMin]]
  dict set carriers [$carrier getName] $cone
  puts "cts: [$root getName] ([llength $cone] SRAM clock pins) moved to [$best getName]"
}

# Moves and pads on measured arrivals. A carrier with pads in front of
# it is not moved again.
set lead_pads 0
set lead_moves 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set register_mean [mean_register_arrival core_clk $sram_macros]
  set lead_target   [expr {$register_mean - $macro_lead}]
  set changed 0
  dict for {name cone} $carriers {
    set carrier [$block findInst $name]
    set late    [expr {[mean_pin_arrival $cone] - $lead_target}]
    set tap     [[input_iterm $carrier] getNet]
    set driver  [[$tap getFirstOutput] getInst]
    if {$late > $lead_tolerance} {
      if {![string match BUF* [[$driver getMaster] getName]] ||
          [$driver getName] eq "core_clk_root_buffer" || [string match clock_pad_* [$driver getName]]} continue
      set above [[input_iterm $driver] getNet]
      set box   [[[$above getFirstOutput] getInst] getBBox]
      [input_iterm $carrier] disconnect
      [input_iterm $carrier] connect $above
      $carrier setLocation [$box xMax] [$box yMin]
      incr lead_moves
      incr changed
    } elseif {-$late >= $pad_step} {
      for {set index 0} {$index < int(round(-$late / $pad_step))} {incr index} {
        pad_clock_input $carrier BUFx4_ASAP7_75t_SL
        incr lead_pads
        incr changed
      }
    }
  }
  puts "cts: lead pass $pass, register mean [format %.1f $register_mean] ps, $changed changes"
  if {!$changed} break
}
# A pin that still comes over twice the tolerance late inside its
# subtree (bank 5 at 320 ps against a 291 ps target after the passes
# above, in the trial of this change) gets a buffer of its own, fed from
# its carrier's tap, and pads to the target.
estimate_parasitics -placement
set register_mean [mean_register_arrival core_clk $sram_macros]
set lead_target   [expr {$register_mean - $macro_lead}]
set singles {}
foreach iterm $sram_pins {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[pin_arrival [get_pins $pin_name]] - $lead_target <= 2 * $lead_tolerance} continue
  set net [$iterm getNet]
  set tap ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[dict exists $carriers [$inst getName]]} {
      set tap [[input_iterm $inst] getNet]
      break
    }
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[input_iterm $inst] getNet]
  }
  if {$tap eq ""} continue
  set buffer [split_clock_pin $iterm BUFx4_ASAP7_75t_SL]
  [input_iterm $buffer] disconnect
  [input_iterm $buffer] connect $tap
  lappend singles $buffer $pin_name
  puts "cts: $pin_name gets a buffer of its own from [$tap getName]"
}
estimate_parasitics -placement
foreach {buffer pin_name} $singles {
  set early [expr {$lead_target - [pin_arrival [get_pins $pin_name]]}]
  for {set index 0} {$index < int(round($early / $pad_step))} {incr index} {
    pad_clock_input $buffer BUFx4_ASAP7_75t_SL
    incr lead_pads
  }
}

estimate_parasitics -placement
set register_mean [mean_register_arrival core_clk $sram_macros]
set sram_mean     [mean_pin_arrival $sram_pins]
set sram_arrivals {}
foreach iterm $sram_pins {
  lappend sram_arrivals [pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}
puts [format "cts: registers %.1f ps, SRAMs %.1f ps (%.1f to %.1f), lead %.1f ps, %d moves and %d pads on measured arrivals" \
  $register_mean $sram_mean [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] \
  [expr {$register_mean - $sram_mean}] $lead_moves $lead_pads]

# ------------------------------------------------------------
# Post-tree repair
# ------------------------------------------------------------
# Port budgets now count from the tree's mean arrival, so the SDC is
# read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc_strictly $func_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

detailed_placement -max_displacement $dpl_reach
estimate_parasitics -placement
# Setup is repaired in the functional mode as sign-off reads it, since
# scan_en is timed at the core clock's period otherwise. Hold is repaired
# with scan_en and test_mode free, so shift paths are covered too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 20
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# Hold repair stops at a tenth of the cells in new buffers; what it leaves
# is repaired again on routed parasitics.
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 10} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement -max_displacement $dpl_reach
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
