# ============================================================
# layout_figures.tcl  SLVT share, utilization, outline and hold cells
# ============================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set figures        [setting FIGURES {slvt utilization outline}]
set engine_odb     [setting ENGINE_ODB [file join $project_dir build tdec_engine final.odb]]
set cluster_odb    [setting CLUSTER_ODB [file join $project_dir build tdec_cluster final.odb]]
set slvt_limit     [setting SLVT_LIMIT 32.0]
set target         [setting UTILIZATION_TARGET 52.0]
set band           [setting UTILIZATION_BAND 2.0]
set aspect_band    [setting ASPECT_BAND 1.0]
set channel_limit  [setting CHANNEL_LIMIT 12.0]
set engines        [setting ENGINES 8]
set fails 0

proc verdict {name ok figure} {
  global fails
  puts [format "%-4s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} { incr fails }
}

proc info_line {name figure} {
  puts [format "%-4s  %-28s %s" info $name $figure]
}

proc open_block {file name} {
  if {![file readable $file]} { error "cannot read $file" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $name} { error "$file holds [$block getName], not $name" }
  return $block
}

proc um2 {block area} {
  return [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
}

# Fill and decap hold no logic and are left out of every figure.
proc physical_only {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILL|DECAP)} [$master getName]]}]
}

if {[catch {

foreach figure $figures {
  if {$figure ni {slvt utilization outline hold}} { error "FIGURES holds slvt, utilization, outline and hold only, not $figure" }
}

# ------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------
# Standard cells are the core cells with a signal pin, so taps, fill and
# decap are left out. The threshold voltage is the suffix of the master
# name. The specification's limit is a share of the cell count, and the
# share of the cell area is given beside it.
proc vt_counts {block} {
  set counts {cells 0 slvt 0 cells_area 0.0 slvt_area 0.0 engines 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq "tdec_engine"} { dict incr counts engines }
    if {![$master isCore] || [physical_only $master]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} continue
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} { error "[$inst getName] has master $name of no known threshold voltage" }
    set area [um2 $block [expr {[$master getWidth] * [$master getHeight]}]]
    dict incr counts cells
    dict set counts cells_area [expr {[dict get $counts cells_area] + $area}]
    if {$vt eq "SL"} {
      dict incr counts slvt
      dict set counts slvt_area [expr {[dict get $counts slvt_area] + $area}]
    }
  }
  if {![dict get $counts cells]} { error "[$block getName] holds no standard cell" }
  return $counts
}

proc slvt_verdict {name counts} {
  global slvt_limit
  set share      [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
  set area_share [expr {100.0 * [dict get $counts slvt_area] / [dict get $counts cells_area]}]
  verdict "SLVT $name" [expr {$share <= $slvt_limit}] [format \
    "%.1f%% of cells (%d of %d), limit %g%% of cells; %.1f%% of cell area (%.0f of %.0f um2)" \
    $share [dict get $counts slvt] [dict get $counts cells] $slvt_limit $area_share \
    [dict get $counts slvt_area] [dict get $counts cells_area]]
}

if {"slvt" in $figures} {
  set engine_counts  [vt_counts [open_block $engine_odb tdec_engine]]
  set cluster_counts [vt_counts [open_block $cluster_odb tdec_cluster]]
  set copies [dict get $cluster_counts engines]
  if {$copies != $engines} { error "the top holds $copies engines, not $engines" }
  slvt_verdict tdec_engine $engine_counts
  slvt_verdict tdec_cluster $cluster_counts
  set flat {}
  foreach key {cells slvt cells_area slvt_area} {
    dict set flat $key [expr {$copies * [dict get $engine_counts $key] + [dict get $cluster_counts $key]}]
  }
  slvt_verdict "flat ($copies engines + top)" $flat
}

# ------------------------------------------------------------
# Engine utilization
# ------------------------------------------------------------
# Standard cells, taps and macros over the core area. The plan sets a
# target of 52% and its floorplan check accepts 2 points either side,
# so the figure is held to that band rather than to a maximum.
if {"utilization" in $figures} {
  set block [open_block $engine_odb tdec_engine]
  set areas {cells 0.0 taps 0.0 macros 0.0}
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    set area [um2 $block [expr {[$master getWidth] * [$master getHeight]}]]
    if {[$master isBlock]} {
      set kind macros
      incr macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set core [$block getCoreArea]
  set core_area [um2 $block [expr {[$core dx] * [$core dy]}]]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set utilization [expr {100.0 * $used / $core_area}]
  info_line "engine areas" [format "cells %.0f um2, taps %.0f um2, %d macros %.0f um2, core %.0f um2" \
    [dict get $areas cells] [dict get $areas taps] $macros [dict get $areas macros] $core_area]
  verdict "engine macros" [expr {$macros == 21}] "$macros macros, 21 expected"
  verdict "engine utilization" [expr {abs($utilization - $target) <= $band}] [format \
    "%.1f%%, target %g%% within %g points (a target with a tolerance, not a maximum)" $utilization $target $band]
}

# ------------------------------------------------------------
# Top outline and channels
# ------------------------------------------------------------
# A channel is the gap from each side of an engine to the nearest engine
# facing it, or else to the core edge.
if {"outline" in $figures} {
  set block [open_block $cluster_odb tdec_cluster]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict "top aspect" [expr {abs($ratio - 2.0) <= 2.0 * $aspect_band / 100}] [format \
    "%.2f x %.2f um, width:height %.4f, 2:1 within %g%%" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio $aspect_band]

  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [list [$inst getName] [$inst getBBox]] }
  }
  if {[llength $boxes] != $engines} { error "the top holds [llength $boxes] blocks, not $engines" }

  set widest 0
  set where ""
  set gaps {}
  foreach entry $boxes {
    lassign $entry name box
    set nearest [dict create \
      west  [expr {[$box xMin] - [$core xMin]}] east  [expr {[$core xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
    foreach other $boxes {
      lassign $other other_name o
      if {$other_name eq $name} continue
      set beside [expr {[$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]}]
      set above  [expr {[$o xMin] < [$box xMax] && [$box xMin] < [$o xMax]}]
      if {$beside && [$o xMin] >= [$box xMax]} { dict set nearest east  [expr {min([dict get $nearest east],  [$o xMin] - [$box xMax])}] }
      if {$beside && [$o xMax] <= [$box xMin]} { dict set nearest west  [expr {min([dict get $nearest west],  [$box xMin] - [$o xMax])}] }
      if {$above  && [$o yMin] >= [$box yMax]} { dict set nearest north [expr {min([dict get $nearest north], [$o yMin] - [$box yMax])}] }
      if {$above  && [$o yMax] <= [$box yMin]} { dict set nearest south [expr {min([dict get $nearest south], [$box yMin] - [$o yMax])}] }
    }
    dict for {side gap} $nearest {
      dict set gaps [format %.2f [expr {$gap / double($dbu)}]] 1
      if {$gap > $widest} {
        set widest $gap
        set where "$name $side"
      }
    }
  }
  info_line "channel widths" "[lsort -real [dict keys $gaps]] um"
  verdict "top channels" [expr {$widest <= round($channel_limit * $dbu)}] [format \
    "widest %.2f um (%s), limit %g um, between engines and to the core edge" \
    [expr {$widest / double($dbu)}] $where $channel_limit]
}


# ------------------------------------------------------------
# Hold cells by the pin they serve
# ------------------------------------------------------------
# A hold cell is one that repair_timing named hold*. Each is followed
# through any further hold cells to the pins its chain feeds, and counted
# once under the first of them by kind, so the count shows which paths
# the repairs were for. A figure only: the plan gives no limit.
proc hold_sink {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return "no load" }
    set next ""
    set kinds {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        set next $load
        continue
      }
      set master [$load getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend kinds "macro [$master getName]"
      } elseif {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
        lappend kinds "flop $pin"
      } elseif {[regexp {^ICG} [$master getName]]} {
        lappend kinds "clock gate $pin"
      } else {
        lappend kinds "logic"
      }
    }
    if {[llength $kinds]} { return [lindex [lsort $kinds] 0] }
    if {$next eq ""} { return "no load" }
    set inst $next
  }
  error "[$inst getName]: a chain of more than 100 hold cells"
}

if {"hold" in $figures} {
  foreach {name file} [list tdec_engine $engine_odb tdec_cluster $cluster_odb] {
    set block [open_block $file $name]
    set kinds {}
    set total 0
    foreach inst [$block getInsts] {
      if {![string match hold* [$inst getName]]} continue
      incr total
      dict incr kinds [hold_sink $inst]
    }
    set parts {}
    foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { lappend parts "$kind $count" }
    info_line "hold cells $name" "$total: [join $parts {, }]"
  }
}

} message]} {
  verdict "layout figures" 0 "could not run: $message"
}

puts "layout_figures: $fails failed"
exit [expr {$fails ? 1 : 0}]
