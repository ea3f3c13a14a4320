# ============================================================
# scan_swap.tcl  Scan flops and test enables by odb
# ============================================================

# scan_replace crashes on this kit, so each flop is rebuilt as its
# scan twin under the same name, with its clock, data and output
# nets. SI stays open until scan_stitch.tcl orders the chains.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0
set unscanned   {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    if {[$master getType] eq "CORE" && [regexp {^DFF|^DHL|^DLL} [$master getName]]} {
      lappend unscanned [$inst getName]
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------
# Synthesis ties SE of every inferred gate to a tie-low cell.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net    [$enable getNet]
  if {$net eq "NULL"} {
    $enable connect $scan_enable
    incr joined
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      $enable connect $scan_enable
      incr joined
      break
    }
  }
}

# ------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------
# The netlist ties scan_out low, directly or through a buffer. The pin
# that the tie cell drives gets a net of its own, which scan_stitch.tcl
# drives from the chain, and a tie cell left without loads goes.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set freed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set tied $bterm
  set tie_net [$bterm getNet]
  set tie [tie_driver $tie_net]
  if {$tie eq ""} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set tied    [$inst findITerm A]
        set tie_net [$tied getNet]
        set tie     [tie_driver $tie_net]
      }
    }
  }
  if {$tie eq ""} continue
  $tied connect [odb::dbNet_create $block "scan_out_chain_$chain"]
  incr freed
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

puts "scan_swap: $swapped flops replaced by scan flops, $joined clock gates joined to scan_en, $freed scan outputs freed"
if {[llength $unscanned]} {
  puts "scan_swap: [llength $unscanned] registers without a scan twin: [lrange $unscanned 0 9]"
}
