# ============================================================
# setup.tcl  Paths and timing views for every stage
# ============================================================

# ------------------------------------------------------------
# Paths
# ------------------------------------------------------------
set project_dir  [file normalize [file join [file dirname [info script]] .. ..]]
set common_dir   [file join $project_dir flow common]
set level        $::env(LEVEL)
set level_dir    [file join $project_dir flow $level]
set build_dir    [file join $project_dir build $level]
set report_dir   [file join $build_dir reports]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
file mkdir $report_dir

# ------------------------------------------------------------
# Physical views
# ------------------------------------------------------------
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set engine_dir  [file join $project_dir build tdec_engine views]
set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Legalization reaches 27 um sideways and 27 um up and down by default
# (500 sites, 100 rows). The engine's pins lie on its south edge under
# the south row, whose macros and blocked channels reach 34.7 um into
# the core, and cells that placement or repair puts at a pin lie up to
# 130 rows from the nearest row in front of the row (DPL-0036 in trial
# R24), so the engine's legalization reaches 60 um up and down.
set dpl_reach [expr {$level eq "tdec_engine" ? {27 60} : {27 27}}]
set role        [dict get {SS slow TT typical FF fast} $corner]

# ------------------------------------------------------------
# Liberty, LVT and SLVT, one corner or several
# ------------------------------------------------------------
# Stages from the clock tree on load SS and FF together (CORNERS), so
# repair sees setup at the slow corner and hold at the fast one. The cell
# libraries go first because they set the units (ps, fF).
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

set block_lefs {}
if {$level eq "tdec_engine"} {
  foreach macro $sram_macros {
    lappend block_lefs $platform_dir/lef/$macro.lef
  }
} else {
  lappend block_lefs $engine_dir/tdec_engine.lef
}

proc corner_libs {platform_dir level sram_macros engine_dir corner} {
  set libs {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  if {$level eq "tdec_engine"} {
    foreach macro $sram_macros {
      lappend libs $platform_dir/lib/NLDM/$macro.lib
    }
  } else {
    lappend libs $engine_dir/tdec_engine_[dict get {SS slow TT typical FF fast} $corner].lib
  }
  return $libs
}

source $platform_dir/liberty_suppressions.tcl
foreach lib_corner $corners {
  foreach lib [corner_libs $platform_dir $level $sram_macros $engine_dir $lib_corner] {
    if {[llength $corners] > 1} {
      read_liberty -corner $lib_corner $lib
    } else {
      read_liberty $lib
    }
  }
}

set rc_script   $platform_dir/setRC.tcl
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set func_sdc    [file join $level_dir func.sdc]
set shift_sdc   [file join $level_dir shift.sdc]

source [file join $common_dir checks.tcl]
