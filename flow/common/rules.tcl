# ============================================================
# rules.tcl  Manufacturability rules on top of the kit
# ============================================================

set rule_block [ord::get_db_block]
set rule_tech  [[ord::get_db] getTech]

# ------------------------------------------------------------
# Clock trunk layers
# ------------------------------------------------------------
# Every clock net, so every trunk that drives a buffer, an inverter or a
# clock gate, is routed on M4-M5 in the engine and on M6-M7 at the top.
# Only the via stacks down to the leaf pins use lower layers. Estimates
# use the trunk layer's own resistance.
if {$level eq "tdec_engine"} {
  set signal_layers M2-M5
  set clock_layers  M4-M5
  set clock_rc      M5
} else {
  set signal_layers M2-M7
  set clock_layers  M6-M7
  set clock_rc      M7
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc

# ------------------------------------------------------------
# Padding of large cells
# ------------------------------------------------------------
# Every core master with five or more signal pins, scan flops included,
# keeps one empty site on each side. The masters are found by counting
# their signal pins in the libraries.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "rules: [llength $padded_masters] masters padded by one site each side"

# ------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------
# Every fourth M7 track of the top, from the first one at the die's
# west edge, is blocked over the whole die for the chip's own routing.
# The obstructions stay in the database, so a later stage finds them.
set m7_blocked 0
foreach obstruction [$rule_block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { incr m7_blocked }
}
if {$level ne "tdec_engine" && $m7_blocked == 0} {
  set m7      [$rule_tech findLayer M7]
  set grid    [$rule_block findTrackGrid $m7]
  set die     [$rule_block getDieArea]
  set half    [expr {[$m7 getWidth] / 2}]
  set blocked 0
  foreach x [lsort -integer [$grid getGridX]] {
    if {$blocked % 4 == 0} {
      odb::dbObstruction_create $rule_block $m7 [expr {$x - $half}] [$die yMin] \
        [expr {$x + $half}] [$die yMax]
    }
    incr blocked
  }
  puts "rules: [expr {($blocked + 3) / 4}] M7 tracks reserved"
}
