# ============================================================
# place.tcl  Engine global placement and scan chains
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir pins.odb]
source $rc_script
source [file join $common_dir rules.tcl]
set_dont_use $dont_use

read_sdc_strictly $func_sdc

# The flow leaves scan_en and test_mode free, so the scan enable gets a
# buffer tree and shift paths are repaired with the functional ones.
# Sign-off holds both by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ------------------------------------------------------------
# Port buffers and tie cells
# ------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Synthesis leaves one tie cell for each constant. Every constant pin
# gets a tie cell of its own, so no tie net crosses the die.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0 [get_lib_pins */$tie]
}

# ------------------------------------------------------------
# Port band
# ------------------------------------------------------------
# The pins stand over the south row, and the placer put the port buffers
# and port registers into the south row's channels nearest them, where the
# banks' M4 pins leave. Run R22 still had 665 routing violations at those
# pin edges and a port-register skew of 78.6 ps from the leaves that
# reach into the channels. The port cells are fenced into a band just
# north of the south row, over the pins' span, so each pin's net runs
# straight north over a bank on M5.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match scan_* $name] && $name ni {test_mode core_rst_n}} { lappend port_inputs $port }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend port_outputs $port }
}
set port_cells {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
                    [get_fanin -to $port_outputs -startpoints_only -flat]] {
  if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} continue
  dict set port_cells [get_full_name $cell] 1
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set block     [ord::get_db_block]
set band_x0   [[$block getCoreArea] xMax]
set band_x1   [[$block getCoreArea] xMin]
set south_top [[$block getCoreArea] yMin]
foreach port [concat $port_inputs $port_outputs] {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set band_x0 [expr {min($band_x0, [$box xMin])}]
  set band_x1 [expr {max($band_x1, [$box xMax])}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] <= [[$block getCoreArea] yMin] + 100 &&
      [$box xMax] > $band_x0 && [$box xMin] < $band_x1} {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set band_y0 [expr {$south_top + 1080}]
set band_y1 [expr {$band_y0 + 8100}]
set region  [odb::dbRegion_create $block port_band]
odb::dbBox_create $region [expr {$band_x0 - 2000}] $band_y0 [expr {$band_x1 + 2000}] $band_y1
set group   [odb::dbGroup_create $region port_band]
set fenced  0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[dict exists $port_cells $name] || [regexp {^(input|output)[0-9]+$} $name]} {
    $group addInst $inst
    incr fenced
  }
}
puts [format "place: %d port cells fenced into x %.1f to %.1f um, y %.1f to %.1f um" $fenced \
  [expr {($band_x0 - 2000) / 1000.0}] [expr {($band_x1 + 2000) / 1000.0}] \
  [expr {$band_y0 / 1000.0}] [expr {$band_y1 / 1000.0}]]

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------
# The cells fill about 30% of the core left free by the macros and their
# halos. At a density of 0.55 the placer packed them into the middle and
# east of the engine and into the pin channels, a fifth of the core stayed
# empty, and global routing overflowed in the channels and under the rows
# (runs R3, R6). A density of 0.40 spreads them over about three quarters
# of the free core, and routability-driven placement inflates the cells
# where the router's estimate is short of tracks.
global_placement -timing_driven -routability_driven -density 0.40

# The detailed placer crashes on the fence (signal 11 in checkDRC, trial
# R23), so the fence goes once global placement has put the port cells
# in their band, and legalization moves them only locally.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------
set scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
set scan_side   south
source [file join $common_dir scan_stitch.tcl]
check_constrained

write_db [file join $build_dir global.odb]
