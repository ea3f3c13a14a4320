# ============================================================
# scan_stitch.tcl  Scan chains ordered by placement
# ============================================================

# Expects scan_chains, a dict from each clock port to the chain
# numbers it owns, and scan_side, the die edge that holds the scan
# ports (south or west). Chain n runs from scan_in[n] to scan_out[n].
set block      [ord::get_db_block]
set max_length 400

# ------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port', which owns no chain"
  }
  dict lappend domains $port $inst
}

# ------------------------------------------------------------
# Chain order
# ------------------------------------------------------------
# A domain's flops are cut into strips of equal count along the edge
# that holds the scan ports, one strip a chain, in the order of the
# ports. Within a strip, taken in order of distance from that edge,
# the chain visits every other flop on the way out and the rest on the
# way back, so both of its ends are the flops nearest the ports.
if {$scan_side eq "south"} {
  set across 0
  set along  1
} else {
  set across 1
  set along  0
}

proc by_across {a b} {
  global across
  return [expr {[lindex [$a getLocation] $across] - [lindex [$b getLocation] $across]}]
}

proc by_along {a b} {
  global along
  return [expr {[lindex [$a getLocation] $along] - [lindex [$b getLocation] $along]}]
}

# Within a strip the flops are taken group by group, a group being the
# flops on one clock net at this point (one clock gate's output, or the
# ungated clock), in order of the groups' mean distance from the edge.
# Shift paths between groups leave the clock tree apart above the gates,
# where common-path pessimism removal gives no credit, and most of the
# tree's hold buffers sat on such paths (4,083 buffers, 1,913 of them on
# SI pins, in a trial ordered by location alone).
proc by_clock_group {flops} {
  global along
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ranked {}
  dict for {group members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex [$flop getLocation] $along]}]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $group]
  }
  set order {}
  foreach entry [lsort -real -index 0 $ranked] {
    lappend order {*}[lsort -command by_along [dict get $groups [lindex $entry 1]]]
  }
  return $order
}

set report {}
dict for {port chains} $scan_chains {
  set flops [dict get $domains $port]
  set count [llength $chains]
  set flops [lsort -command by_across $flops]
  set total [llength $flops]

  # With scan_end_from set, the flops that lie beyond that coordinate
  # along the ports' edge get chains of their own, cut along the edge,
  # so that each of those chains keeps to one stretch of the die. At the
  # top, strips cut across the west edge run the whole spine and pass
  # every clock group of the collector's output FIFO; the hold buffers on
  # their shift paths crowded the spine's east end (407 of 1,533 cells
  # there in run R27). The last chains take the flops farthest along, as
  # many as keep every chain the same length.
  if {[info exists scan_end_from] && $count > 1} {
    set beyond 0
    foreach flop $flops {
      if {[lindex [$flop getLocation] $along] > $scan_end_from} { incr beyond }
    }
    set end_chains [expr {min($count - 1, max(1, int(round(double($count) * $beyond / $total))))}]
    if {$beyond > 0} {
      set split    [expr {($count - $end_chains) * $total / $count}]
      set by_along [lsort -command by_along $flops]
      set flops    [concat [lsort -command by_across [lrange $by_along 0 [expr {$split - 1}]]] \
                           [lrange $by_along $split end]]
      puts "scan_stitch: $port, [expr {$total - $split}] flops farthest along the edge in the last $end_chains chains"
    }
  }

  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set out   {}
    set back  {}
    foreach {outward inward} [by_clock_group $strip] {
      lappend out $outward
      if {$inward ne ""} { lappend back $inward }
    }
    set order [concat $out [lreverse $back]]

    # Chains must not end on a synchronizer's first stage, whose output
    # would reach scan_out through a metastable flop.
    if {[regexp {meta} [[lindex $order end] getName]] && [llength $order] > 1} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # The chain starts behind the port's buffer, which is made here when
    # buffer_ports found the port unused.
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net $port_net
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$net eq $port_net} {
      set first_si [[lindex $order 0] findITerm SI]
      $first_si connect $net
      insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name scan_in_buffer_$chain
      set net [$first_si getNet]
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
        $output connect $net
      }
    }

    # The chain's last flop drives the port's buffer, which is made here
    # when buffer_ports found the port undriven.
    set port     [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer ne ""} {
      set placeholder [[$port_buffer findITerm A] getNet]
      [$port_buffer findITerm A] connect $net
    } else {
      set placeholder $port_net
      $port connect $net
      insert_buffer -net [get_nets [$net getName]] -load_pins [get_ports "scan_out\[$chain\]"] \
        -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_out_buffer_$chain
    }
    # Buffers that only carried the freed placeholder to the port buffer
    # are left without loads; they are removed with their nets, since
    # their inputs are undriven (16 in the engine of run R15).
    while {$placeholder ne "NULL" && [llength [$placeholder getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach iterm [$placeholder getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
      }
      if {$loads > 0} break
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        if {$driver eq ""} { odb::dbNet_destroy $placeholder }
        break
      }
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $placeholder
      set placeholder $upstream
    }

    lappend report $chain [llength $order]
    if {[llength $order] > $max_length} {
      puts "scan_stitch: warning, chain $chain has [llength $order] flops, more than $max_length"
    }
  }
}

puts "scan_stitch: chains and lengths: $report"
