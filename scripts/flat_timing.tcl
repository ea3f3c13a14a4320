# ============================================================
# flat_timing.tcl  Flat slack and clock arrival of the cluster
# ============================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
cd $project_dir

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner          [setting CORNER SS]
set mode            [setting MODE func]
set reports         [setting REPORTS slack]
set engines         [setting ENGINES 8]
set top_netlist     [setting TOP_NETLIST build/signoff/tdec_cluster/layout/final.v]
set engine_netlist  [setting ENGINE_NETLIST build/signoff/tdec_engine/layout/final.v]
set top_spef        [setting TOP_SPEF build/signoff/tdec_cluster/parasitics/$corner.spef]
set engine_spef     [setting ENGINE_SPEF build/signoff/tdec_engine/parasitics/$corner.spef]
set slack_limit     [setting SLACK_LIMIT 0]
set insertion_limit [setting INSERTION_LIMIT 600]
set skew_limit      [setting SKEW_LIMIT 100]
set report_dir      [setting REPORT_DIR build/checks/flat]
set sram_macros     {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set fails 0

proc verdict {name ok figure} {
  global fails
  puts [format "%-4s  %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} { incr fails }
}

proc info_line {name figure} {
  puts [format "%-4s  %-34s %s" info $name $figure]
}

proc ps {value} {
  return [format %.1f $value]
}

if {[catch {

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------
if {$corner ni {SS FF}} { error "CORNER must be SS or FF, not $corner" }
if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }
foreach report $reports {
  if {$report ni {slack clock}} { error "REPORTS holds slack and clock only, not $report" }
}
set parasitics [expr {$top_spef ne "none"}]
set inputs [list $top_netlist $engine_netlist flow/tdec_cluster/$mode.sdc]
if {$parasitics} { lappend inputs $top_spef $engine_spef }
foreach file $inputs {
  if {![file readable $file]} { error "cannot read $file" }
}
file mkdir $report_dir
set stem [file join $report_dir ${mode}_$corner]
puts "flat_timing: tdec_cluster, mode $mode, corner $corner"
puts "flat_timing: netlists $top_netlist, $engine_netlist"
if {$parasitics} {
  puts "flat_timing: parasitics $top_spef, $engine_spef for each engine, clocks propagated"
} else {
  puts "flat_timing: no parasitics and ideal clocks, so the figures test the script only"
}

# ------------------------------------------------------------
# Liberty of one corner
# ------------------------------------------------------------
# The SRAM macros have one typical view, which serves at every corner.
sta::suppress_msg 1212
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set libs {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} { error "no single $group $vt $corner library in $platform_dir/lib/NLDM" }
    lappend libs {*}$found
  }
}
foreach macro $sram_macros {
  lappend libs $platform_dir/lib/NLDM/$macro.lib
}
# OpenSTA passes no rising edge through a clock gate whose ENA or SE is
# held at 1, because the condition on its falling clock arc then disables
# the default one. The sequential libraries are read from a copy without that
# condition, so the registers behind gates are timed in shift too.
# Each session writes its own copy: flat-timing and clock-flat run side by
# side under make signoff.
set liberty_dir [file join $report_dir liberty_${mode}_${corner}_$reports]
file mkdir $liberty_dir
foreach lib $libs {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
      $text {\1} text]
    set lib [file join $liberty_dir [file tail $lib]]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
    puts "flat_timing: [file tail $lib] read without $mended clock gate arc conditions"
  }
  read_liberty $lib
}

# ------------------------------------------------------------
# Netlists and link
# ------------------------------------------------------------
read_verilog $top_netlist
read_verilog $engine_netlist
link_design tdec_cluster

set engine_instances [get_cells * -filter "ref_name == tdec_engine"]
set engine_names     [lsort -dictionary [lmap instance $engine_instances { get_full_name $instance }]]
if {[llength $engine_names] != $engines} {
  error "the top holds [llength $engine_names] tdec_engine instances, not $engines"
}
set unbound 0
foreach instance [sta::network_leaf_instances] {
  if {[[$instance cell] liberty_cell] eq "NULL"} { incr unbound }
}
if {$unbound} { error "$unbound leaf instances have no Liberty cell" }
puts "flat_timing: [sta::network_leaf_instance_count] leaf cells, engines $engine_names"

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------
# Names in an extracted flat layout may hold a slash, and the extractor
# then declares another divider, which the reader must be told.
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

if {$parasitics} {
  read_parasitics $top_spef
  foreach instance $engine_names {
    read_parasitics $engine_spef -path $instance
  }
}

# ------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------
# With parasitics the tree is built, so the SDC's port delays count
# from the registers' mean arrival.
set ::clock_tree_built $parasitics
read_sdc flow/tdec_cluster/$mode.sdc

# The top's SDC sees each engine as one cell and names no SRAM. Flat, the
# SRAMs get the derate of the engine's SDC because they have a typical
# view only.
foreach macro $sram_macros {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */$macro]
}

if {$parasitics} {
  set_propagated_clock [all_clocks]

  # A load set after the parasitics is timed wrongly until they are read
  # again. Every file is read again, in the same order, because the top's
  # file read alone after the engines' leaves the boundary nets partly
  # annotated.
  read_parasitics $top_spef
  foreach instance $engine_names {
    read_parasitics $engine_spef -path $instance
  }

  # Drivers of nets without a load have no parasitics and are left out.
  sta::redirect_string_begin
  set failed [catch {report_parasitic_annotation -report_unannotated} message]
  set annotation [sta::redirect_string_end]
  if {$failed} { error $message }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "report_parasitic_annotation named $name, which is no pin" }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} { lappend loaded $name; break }
      }
      $edges finish
    }
  }
  set loaded [lsort -unique $loaded]
  verdict parasitics [expr {[llength $loaded] == 0}] \
    "[llength $loaded] loaded drivers without full parasitics, limit 0 ($unannotated unannotated and $partial partly annotated drivers in all) [lrange $loaded 0 2]"
}

# ------------------------------------------------------------
# Slack
# ------------------------------------------------------------
# Slack of every path group, setup at max and hold at min delays, in ps.
if {"slack" in $reports} {
  sta::redirect_string_begin
  set failed [catch {check_setup -unconstrained_endpoints} message]
  set unconstrained_report [string trim [sta::redirect_string_end]]
  if {$failed} { error $message }
  set unconstrained 0
  if {$unconstrained_report ne "" &&
      ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained_report -> unconstrained]} {
    error "check_setup gave an unread line: [lindex [split $unconstrained_report \n] 0]"
  }
  verdict "constrained endpoints" [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints, limit 0"

  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
      error "no $check slack was computed"
    }
    verdict "$check $mode $corner" [expr {$worst >= $slack_limit}] \
      "WNS [ps $worst] ps, TNS [ps $total] ps, limit [ps $slack_limit] ps"
  }

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stem.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $stem.rpt
  puts "flat_timing: paths in $stem.rpt"
}

# ------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------
# Insertion delay is the rising edge's late arrival at a register clock
# pin, from the clock's port. The SDC's derates are removed first, so the
# figures are the corner's own delays without on-chip variation.
if {"clock" in $reports} {
  if {!$parasitics} {
    set_propagated_clock [all_clocks]
    info_line "clock arrival" "propagated without parasitics, cell delays and pin loads only"
  }
  unset_timing_derate

  set groups {}
  foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_macros ? "sram" : "flop"}]
    set owner top
    foreach engine $engine_names {
      if {[string first "$engine/" $instance] == 0} { set owner $engine; break }
    }
    foreach clock [get_property $pin clocks] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} { error "no arrival at [get_full_name $pin]" }
      dict lappend groups [list [get_name $clock] $kind $owner] $arrival
    }
  }

  report_clock_latency -digits 1 > ${stem}_clock.rpt
  report_clock_skew -setup -digits 1 >> ${stem}_clock.rpt

  foreach clock {core_clk reg_clk} {
    set all {}
    foreach kind {flop sram} {
      set pins {}
      foreach owner [concat $engine_names top] {
        if {![dict exists $groups [list $clock $kind $owner]]} continue
        set arrivals [dict get $groups [list $clock $kind $owner]]
        lappend pins {*}$arrivals
        info_line "$clock $kind $owner" [format "%d pins, arrival %s to %s ps" [llength $arrivals] \
          [ps [tcl::mathfunc::min {*}$arrivals]] [ps [tcl::mathfunc::max {*}$arrivals]]]
      }
      lappend all {*}$pins
      if {![llength $pins]} {
        if {$clock eq "core_clk"} { error "core_clk reaches no $kind clock pin" }
        continue
      }
      set latest [tcl::mathfunc::max {*}$pins]
      set skew   [expr {$latest - [tcl::mathfunc::min {*}$pins]}]
      if {$clock eq "core_clk"} {
        verdict "$clock $kind insertion $corner" [expr {$latest <= $insertion_limit}] \
          "[ps $latest] ps at [llength $pins] pins, limit [ps $insertion_limit] ps"
        verdict "$clock $kind skew $corner" [expr {$skew <= $skew_limit}] \
          "[ps $skew] ps, limit [ps $skew_limit] ps"
      } else {
        info_line "$clock $kind insertion $corner" "[ps $latest] ps at [llength $pins] pins, not judged"
        info_line "$clock $kind skew $corner" "[ps $skew] ps, not judged"
      }
    }
    if {$clock eq "core_clk"} {
      set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
      verdict "$clock all registers skew $corner" [expr {$skew <= $skew_limit}] \
        "[ps $skew] ps over flops and SRAMs, limit [ps $skew_limit] ps"
    }
  }
  puts "flat_timing: clock latency and skew in ${stem}_clock.rpt"
}

} message]} {
  verdict "flat timing" 0 "could not run: $message"
}

puts "flat_timing: $mode $corner, $fails failed"
exit [expr {$fails ? 1 : 0}]
