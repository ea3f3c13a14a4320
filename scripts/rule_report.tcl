# ============================================================
# rule_report.tcl  Manufacturability rules on a routed database
# ============================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level       [setting LEVEL tdec_engine]
set database    [setting ODB [file join $project_dir build $level final.odb]]
set clock_ports [setting CLOCK_PORTS {core_clk reg_clk}]
set partitions  [setting PARTITIONS tdec_engine]
set pin_reach   [setting PIN_REACH 1.0]
set fails 0

proc verdict {name ok figure} {
  global fails
  puts [format "%-4s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} { incr fails }
}

proc info_line {name figure} {
  puts [format "%-4s  %-26s %s" info $name $figure]
}

if {[catch {

if {![file readable $database]} { error "cannot read $database" }
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} { error "$database holds [$block getName], not $level" }
puts "rule_report: $level, $database"

if {$level eq "tdec_engine"} {
  set clock_layers {M4 M5}
} else {
  set clock_layers {M6 M7}
}
set lowest  [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel]

# Every shape of a net's routing, as {layer xMin yMin xMax yMax}. A via
# gives one shape on each of its layers.
set wire_iterator [odb::dbWirePathItr]
set wire_path     [odb::dbWirePath]
set wire_shape    [odb::dbWirePathShape]
set wire_decoder  [odb::dbWireDecoder]

proc wire_shapes {net} {
  upvar #0 wire_iterator iterator wire_path path wire_shape shape wire_decoder decoder
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getVia] }
      set point [$shape cget -point]
      lappend shapes {*}[via_shapes $via [$point getX] [$point getY]]
    }
  }

  # The path iterator skips the router's patches, and the decoder cannot
  # return their corners in Tcl. The corners are read from the wire's
  # operands (opcode 14, then three operands) and placed at the decoder's
  # point on its layer.
  set patches {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend patches [lmap j {0 1 2 3} { $wire getData [expr {$i + $j}] }]
    }
  }
  if {[llength $patches]} {
    $decoder begin $wire
    set index 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        lassign [lindex $patches $index] x0 y0 x1 y1
        incr index
        lappend shapes [list [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
    if {$index != [llength $patches]} { error "[$net getName]: [llength $patches] patches in the wire, $index decoded" }
  }
  return $shapes
}

proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

# ------------------------------------------------------------
# Clock network
# ------------------------------------------------------------
# The clock nets are traced from the clock ports through buffers,
# inverters and the clock input of clock gates. A trunk is a clock net
# that drives a buffer, an inverter, a clock gate or the clock pin of a
# hardened partition. The other clock nets are leaf nets to registers.
proc tree_cell {iterm} {
  set master [[$iterm getInst] getMaster]
  set name   [$master getName]
  if {[regexp {^ICG} $name]} { return [expr {[[$iterm getMTerm] getName] eq "CLK"}] }
  return [regexp {^(BUF|INV|CKINV|HB)} $name]
}

set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
}
if {![llength $queue]} { error "none of the clock ports $clock_ports is in $level" }

set trunks {}
set leaves {}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] in $partitions} {
      set trunk 1
    } elseif {[tree_cell $iterm]} {
      set trunk 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  if {$trunk} { lappend trunks $net } else { lappend leaves $net }
}

# ------------------------------------------------------------
# (a) Clock trunk layers
# ------------------------------------------------------------
# A shape of a trunk outside its layers is pin access when it lies
# within pin_reach of a pin of the same net, which covers the via stacks
# and short jogs down to the pins. Every other such shape counts.
set reach    [expr {round($pin_reach * $dbu)}]
set off      0
set off_um   0.0
set access   0
set unrouted {}
set examples {}
set off_layers {}
set off_reach {}
set off_nets {}
foreach net $trunks {
  set shapes [wire_shapes $net]
  if {![llength $shapes]} {
    lappend unrouted [$net getName]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set routing [$layer getRoutingLevel]
    if {$routing >= $lowest && $routing <= $highest} continue
    set near 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
        set near 1
        break
      }
    }
    if {$near && $routing < $lowest} {
      incr access
      continue
    }
    incr off
    set off_um [expr {$off_um + max($x1 - $x0, $y1 - $y0) / double($dbu)}]
    if {[llength $examples] < 3} { lappend examples "[$net getName]:[$layer getName]" }
    dict incr off_layers [$layer getName]
    set gap 1e12
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      set gap [expr {min($gap, max($px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1, 0))}]
    }
    set gap [expr {$gap / double($dbu)}]
    dict incr off_reach [expr {$gap <= 2 ? "1-2 um" : $gap <= 5 ? "2-5 um" : $gap <= 20 ? "5-20 um" : "over 20 um"}]
    dict incr off_nets [$net getName]
  }
}
info_line "clock nets" "[llength $trunks] trunks, [llength $leaves] leaf nets (leaf layers not judged)"
if {$off} {
  set worst [lrange [lsort -stride 2 -index 1 -integer -decreasing $off_nets] 0 9]
  info_line "off layers by layer" [join [lsort -stride 2 -index 0 $off_layers] " "]
  info_line "off layers by reach" "[join [lsort -stride 2 -index 0 $off_reach] { }] from the nearest pin of the net"
  info_line "off layers by net" "[dict size $off_nets] nets, most: $worst"
}
info_line "pin access" "$access trunk shapes below [join $clock_layers -] within $pin_reach um of a pin of their net, allowed"
verdict "trunks routed" [expr {[llength $unrouted] == 0}] \
  "[llength $unrouted] of [llength $trunks] trunks without wires [lrange $unrouted 0 2]"
verdict "trunk off layers" [expr {$off == 0 && [llength $unrouted] == 0}] \
  [format "%d shapes (segments, via pads and patches), %.2f um, outside %s and not pin access, limit 0, on %d of %d trunks %s" \
    $off $off_um [join $clock_layers -] [dict size $off_nets] [llength $trunks] $examples]

# ------------------------------------------------------------
# (b) Padding of large cells
# ------------------------------------------------------------
# The padded masters are found as the flow's rule step finds them. A
# filler holds no device, so it fills an empty site. Taps, decaps and
# every other cell count as neighbours.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals >= 5} { dict set padded [$master getName] 1 }
  }
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]} continue
  if {[$master getType] eq "CORE_SPACER" || [regexp {^FILL} [$master getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [dict exists $padded [$master getName]]]
}
set crowded {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left_name left_padded
    lassign [lindex $cells $i] right_x0 right_x1 right_name right_padded
    if {$right_x0 - $left_x1 >= $site} continue
    if {$left_padded}  { dict set crowded $left_name 1 }
    if {$right_padded} { dict set crowded $right_name 1 }
  }
}
set padded_insts 0
dict for {y cells} $rows {
  foreach cell $cells { incr padded_insts [lindex $cell 3] }
}
info_line "padded cells" "$padded_insts instances of [dict size $padded] masters with five or more signal pins"
verdict "padding" [expr {[dict size $crowded] == 0}] \
  "[dict size $crowded] instances with a neighbour closer than one site ([format %.3f [expr {$site / double($dbu)}]] um), limit 0 [lrange [dict keys $crowded] 0 2]"

# ------------------------------------------------------------
# (c) Reserved M7 tracks
# ------------------------------------------------------------
# Every shape on M7 is gathered: signal and clock wires, supply wires and
# the M7 pads of their vias, pins and fill.
set m7 [$tech findLayer M7]
set m7_shapes {}
set signal_wires 0
foreach net [$block getNets] {
  foreach shape [wire_shapes $net] {
    incr signal_wires
    if {[lindex $shape 0] eq $m7} { lappend m7_shapes [list [$net getName] {*}[lrange $shape 1 end]] }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach shape [via_shapes $via $x $y] {
          if {[lindex $shape 0] eq $m7} { lappend m7_shapes [list [$net getName] {*}[lrange $shape 1 end]] }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend m7_shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        lappend m7_shapes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $m7} {
    set box [$fill getRect]
    lappend m7_shapes [list fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

verdict "signal wires" [expr {$signal_wires > 0}] "$signal_wires routed shapes in the database"
if {$level eq "tdec_engine"} {
  # The engine routes up to M5, and any M7 shape of it could cover one of
  # the top's reserved tracks, so every M7 shape counts.
  verdict "M7 shapes" [expr {[llength $m7_shapes] == 0}] \
    "[llength $m7_shapes] M7 shapes in the partition, limit 0 [lrange [lsort -unique [lmap s $m7_shapes {lindex $s 0}]] 0 2]"
} else {
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} { error "the top has no M7 track grid" }
  set half [expr {[$m7 getWidth] / 2}]
  set reserved {}
  set index 0
  foreach x [lsort -integer [$grid getGridX]] {
    if {$index % 4 == 0} { lappend reserved $x }
    incr index
  }
  set on_track 0
  set nets {}
  foreach shape $m7_shapes {
    lassign $shape name x0 y0 x1 y1
    set nearest [lsearch -sorted -integer -bisect $reserved [expr {$x1 + $half - 1}]]
    for {set i $nearest} {$i >= 0} {incr i -1} {
      set x [lindex $reserved $i]
      if {$x + $half <= $x0} break
      if {$x - $half < $x1} {
        incr on_track
        dict set nets $name 1
        break
      }
    }
  }
  set obstructions 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} { incr obstructions }
  }
  info_line "reserved tracks" [format "%d tracks from x = %.3f um, every %.3f um, %d M7 obstructions" \
    [llength $reserved] [expr {[lindex $reserved 0] / double($dbu)}] \
    [expr {([lindex $reserved 1] - [lindex $reserved 0]) / double($dbu)}] $obstructions]
  verdict "reserved M7 tracks" [expr {$on_track == 0}] \
    "$on_track of [llength $m7_shapes] M7 shapes cover a reserved track, limit 0 [lrange [dict keys $nets] 0 2]"
}

} message]} {
  verdict "rule report" 0 "could not run: $message"
}

puts "rule_report: $level, $fails failed"
exit [expr {$fails ? 1 : 0}]
