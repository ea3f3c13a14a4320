# ============================================================
# scan_chains.tcl  Scan chain trace, lengths and domains
# ============================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set level       $::env(LEVEL)
set max_length  400
set planned     [dict get {tdec_engine 16 tdec_cluster 138} $level]
set standalone  [expr {[info procs verdict] eq ""}]

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
# check_floorplan.tcl sources this file with its database loaded and its
# own verdict procedure. Run alone, the script reads a netlist (NETLIST)
# or a database (ODB).
if {$standalone} {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
  if {[info exists ::env(NETLIST)]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    if {$level eq "tdec_engine"} {
      foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_lef $platform_dir/lef/$macro.lef
      }
    } else {
      read_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : \
        [file join $project_dir build tdec_engine views tdec_engine.lef]}]
    }
    read_verilog $::env(NETLIST)
    link_design $level
    set source_name $::env(NETLIST)
  } else {
    set source_name [expr {[info exists ::env(ODB)] ? $::env(ODB) : \
      [file join $project_dir build $level placed.odb]}]
    read_db $source_name
  }
  source [file join $project_dir flow common checks.tcl]

  set misses 0
  proc verdict {name ok detail} {
    global misses
    puts [format "%-4s  %-24s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
    if {!$ok} { incr misses }
  }
}
set block [ord::get_db_block]

# ------------------------------------------------------------
# Trace
# ------------------------------------------------------------
# One step follows a net through buffers and inverters, and through an
# engine from its scan_in pin to the scan_out pin of the same bit, to
# every scan input and scan_out port it reaches. Inverters are counted,
# so the polarity of a chain is known.
proc chain_step {start} {
  set queue  [list $start 0]
  set seen   {}
  set found  {}
  set blocks {}
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst $parity]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend blocks [list $inst $bit $parity]
        set next [[$inst findITerm "scan_out\[$bit\]"] getNet]
        if {$next ne "NULL"} { lappend queue $next $parity }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set invert [regexp {^(INV|CKINV)} $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$parity ^ $invert}]
          }
        }
      }
    }
  }
  return [list $found $blocks]
}

# The trace walks back through buffers, inverters and clock gates to a
# port. clock_port of the flow stops after 32 cells, and the top's routed
# tree puts 1,512 flops deeper than that (run R17), so the trace here
# allows 512.
proc clock_port_deep {iterm} {
  for {set depth 0} {$depth < 512} {incr depth} {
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

# Before the tree a clock net holds every flop, so domains are kept by net.
proc domain_of {iterm} {
  global domain_cache
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set key [$net getName]
  if {![info exists domain_cache($key)]} {
    set domain_cache($key) [clock_port_deep $iterm]
  }
  return $domain_cache($key)
}

proc listed {items} {
  return [expr {[llength $items] ? [lrange $items 0 5] : "none"}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# A chain is whole when every step reaches exactly one scan input that is
# not yet on a chain, and the last one reaches its own scan_out port alone.
proc trace_chain {chain} {
  global block
  set record [dict create flops {} parity 0 blocks {} domains {} fault ""]
  set in [$block findBTerm "scan_in\[$chain\]"]
  if {$in eq "NULL" || [$in getNet] eq "NULL"} {
    dict set record fault "scan_in\[$chain\] missing or open"
    return $record
  }
  set net    [$in getNet]
  set parity 0
  set seen   {}
  while {1} {
    lassign [chain_step $net] found blocks
    foreach crossing $blocks {
      lassign $crossing inst bit entry
      dict lappend record blocks [list [plain [$inst getName]] $bit [expr {$parity ^ $entry}]]
    }
    if {[llength $found] != 1} {
      set names {}
      foreach target $found { lappend names [plain [expr {[lindex $target 0] eq "port" ? \
        [lindex $target 1] : [[lindex $target 1] getName]}]] }
      set after [expr {[llength [dict get $record flops]] ? [plain [lindex [dict get $record flops] end]] : "scan_in"}]
      dict set record fault [expr {[llength $found] ? "forks after $after to [lrange $names 0 3]" : \
        "open after $after"}]
      break
    }
    lassign [lindex $found 0] kind target step_parity
    set parity [expr {$parity ^ $step_parity}]
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        dict set record fault "ends on $target"
      }
      break
    }
    set name [$target getName]
    if {[dict exists $seen $name]} {
      dict set record fault "loops at [plain $name]"
      break
    }
    dict set seen $name 1
    dict lappend record flops $name
    dict set record domains [domain_of [$target findITerm CLK]] 1
    set net [[$target findITerm QN] getNet]
    set parity [expr {$parity ^ 1}]
    if {$net eq "NULL"} {
      dict set record fault "open after [plain $name]"
      break
    }
  }
  dict set record parity $parity
  return $record
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }

proc trace_all {count} {
  set records {}
  for {set chain 0} {$chain < $count} {incr chain} {
    dict set records $chain [trace_chain $chain]
  }
  return $records
}
set records [trace_all $chain_count]

# ------------------------------------------------------------
# Self-tests
# ------------------------------------------------------------
# BREAK_CHAIN opens the scan input of the middle flop of one chain, and
# SKIP_FLOP joins that flop's scan input to its predecessor's, so the
# chain loses one flop. With WRITE_NETLIST the damaged design goes to
# that file for the shift simulation, and the table and the rules stay
# those of the design as read. Otherwise the damaged design is traced.
proc middle_flop {records chain} {
  global block
  set flops [dict get $records $chain flops]
  if {[llength $flops] < 3} { error "chain $chain is too short to damage" }
  set index [expr {[llength $flops] / 2}]
  return [list [$block findInst [lindex $flops $index]] [$block findInst [lindex $flops $index-1]]]
}

set damaged 0
if {[info exists ::env(BREAK_CHAIN)]} {
  lassign [middle_flop $records $::env(BREAK_CHAIN)] flop previous
  [$flop findITerm SI] disconnect
  puts "scan_chains: self-test, scan input of [plain [$flop getName]] on chain $::env(BREAK_CHAIN) opened"
  set damaged 1
}
if {[info exists ::env(SKIP_FLOP)]} {
  lassign [middle_flop $records $::env(SKIP_FLOP)] flop previous
  set feed [[$previous findITerm SI] getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $feed
  puts "scan_chains: self-test, [plain [$previous getName]] bypassed on chain $::env(SKIP_FLOP)"
  set damaged 1
}

# SYNC_END cuts a chain behind its synchronizer first stage and moves
# the chain's scan_out onto that flop.
if {[info exists ::env(SYNC_END)]} {
  set chain $::env(SYNC_END)
  set flops [dict get $records $chain flops]
  set index [lsearch -regexp [lmap flop $flops {plain $flop}] {(^|\.)(meta|stage_n\[0\])\$}]
  if {$index < 0 || $index == [llength $flops] - 1} { error "chain $chain has no synchronizer to end on" }
  set flop [$block findInst [lindex $flops $index]]
  [[$block findInst [lindex $flops $index+1]] findITerm SI] disconnect
  set last_net [[[$block findInst [lindex $flops end]] findITerm QN] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set moved 0
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] \
        && [[$inst findITerm A] getNet] eq $last_net} {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect [[$flop findITerm QN] getNet]
      set moved 1
    }
  }
  if {!$moved} { error "scan_out\[$chain\] is not buffered from the chain's last flop" }
  puts "scan_chains: self-test, chain $chain cut to end on [plain [$flop getName]]"
  set damaged 1
}
if {[info exists ::env(WRITE_NETLIST)]} {
  write_verilog $::env(WRITE_NETLIST)
} elseif {$damaged} {
  set records [trace_all $chain_count]
}

# ------------------------------------------------------------
# Chain table
# ------------------------------------------------------------
proc engine_index {name} {
  if {[regexp {u_engine_(\d+)$} $name -> index]} { return $index }
  return -1
}

puts [format "%-6s %-7s %-10s %-10s %s" chain flops inverting domain partition]
set lines {}
dict for {chain record} $records {
  set domains [lsort [dict keys [dict get $record domains]]]
  set crossings [dict get $record blocks]
  set partition [expr {[llength $crossings] ? [join [lmap crossing $crossings {
    format "%s/scan_in\[%d\]" {*}[lrange $crossing 0 1]}] " "] : "own logic"}]
  if {$domains eq "" && [llength $crossings]} {
    set domains [lmap crossing $crossings {domain_of [[$block findInst [lindex $crossing 0]] findITerm core_clk]}]
  }
  puts [format "%-6d %-7d %-10s %-10s %s%s" $chain [llength [dict get $record flops]] \
    [expr {[dict get $record parity] ? "yes" : "no"}] [join $domains ,] $partition \
    [expr {[dict get $record fault] ne "" ? "  BROKEN: [dict get $record fault]" : ""}]]
  set status [expr {[dict get $record fault] eq "" ? "whole" : "broken"}]
  set via [lindex $crossings 0]
  lappend lines [format "%d %d %d %s %s %d" $chain [llength [dict get $record flops]] \
    [dict get $record parity] $status [expr {$via eq "" ? "-" : [lindex $via 0]}] \
    [expr {$via eq "" ? -1 : [lindex $via 1]}]]
}

# The table feeds the shift simulation, one chain a line: number, flops,
# parity, status, engine crossed and its bit. Masters used go alongside.
if {[info exists ::env(CHAIN_TABLE)]} {
  set file [open $::env(CHAIN_TABLE) w]
  puts $file [join $lines \n]
  puts $file "end $chain_count"
  close $file
  set masters {}
  foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] 1 }
  set file [open $::env(CHAIN_TABLE).masters w]
  puts $file [join [lsort [dict keys $masters]] \n]
  close $file
}

# ------------------------------------------------------------
# Rules
# ------------------------------------------------------------
# A tdec_sync's first stage is its register meta, a tdec_reset_sync's
# is stage_n[0], and the flattened netlist keeps those names.
set broken {}
set too_long {}
set mixed {}
set wrong_domain {}
set wrong_partition {}
set sync_ends {}
set on_chain {}
dict for {chain record} $records {
  set flops [dict get $record flops]
  set domains [dict keys [dict get $record domains]]
  set crossings [dict get $record blocks]
  if {[dict get $record fault] ne ""} { lappend broken $chain }
  if {[llength $flops] > $max_length} { lappend too_long $chain }
  if {[llength $domains] > 1} { lappend mixed $chain }
  foreach flop $flops { dict incr on_chain $flop }

  if {$level eq "tdec_engine"} {
    if {[llength $flops] == 0} { lappend broken $chain }
    if {[llength $domains] && $domains ne "core_clk"} { lappend wrong_domain $chain }
    if {[llength $crossings]} { lappend wrong_partition $chain }
  } elseif {$chain < 128} {
    set expected [list [expr {$chain / 16}] [expr {$chain % 16}]]
    if {[llength $flops] || [llength $crossings] != 1 || \
        [list [engine_index [lindex $crossings 0 0]] [lindex $crossings 0 1]] ne $expected} {
      lappend wrong_partition $chain
    }
  } else {
    if {[llength $flops] == 0} { lappend broken $chain }
    if {[llength $crossings]} { lappend wrong_partition $chain }
    set expected [expr {$chain == $chain_count - 1 ? "reg_clk" : "core_clk"}]
    if {[llength $domains] && $domains ne $expected} { lappend wrong_domain $chain }
  }
  if {[llength $flops] && [regexp {(^|\.)(meta|stage_n\[0\])\$} [plain [lindex $flops end]]]} {
    lappend sync_ends $chain
  }
}

set scan_flops 0
set off_chain {}
set twice {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set name [$inst getName]
  if {![dict exists $on_chain $name]} {
    lappend off_chain [plain $name]
  } elseif {[dict get $on_chain $name] > 1} {
    lappend twice [plain $name]
  }
}

set lengths [lmap record [dict values $records] {llength [dict get $record flops]}]
set own [lsearch -all -inline -not -exact $lengths 0]
verdict chains-whole [expr {$chain_count == $planned && [llength $broken] == 0}] \
  "$chain_count chains of $planned, broken: [listed $broken]"
verdict chain-length [expr {[llength $too_long] == 0}] \
  "longest [tcl::mathfunc::max 0 {*}$lengths] flops, shortest of own logic\
  [expr {[llength $own] ? [tcl::mathfunc::min {*}$own] : 0}], limit $max_length, over: [listed $too_long]"
verdict chains-cover [expr {$scan_flops > 0 && [llength $off_chain] == 0 && [llength $twice] == 0}] \
  "[dict size $on_chain] of $scan_flops scan flops on a chain, off: [listed [lrange $off_chain 0 3]]"
verdict chain-domains [expr {[llength $mixed] == 0 && [llength $wrong_domain] == 0}] \
  "mixed: [listed $mixed], other than planned: [listed $wrong_domain]"
verdict chain-partitions [expr {[llength $wrong_partition] == 0}] \
  "chains leaving their partition: [listed $wrong_partition]"
verdict chain-ends [expr {[llength $sync_ends] == 0}] \
  "chains ending on a synchronizer first stage: [listed $sync_ends]"

if {$standalone} {
  if {$misses} {
    puts "FAIL scan_chains $level: $misses misses in $source_name"
    exit 1
  }
  puts "PASS scan_chains $level: $chain_count chains, $scan_flops scan flops in $source_name"
}
