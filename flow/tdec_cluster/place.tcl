# ============================================================
# place.tcl  Cluster global placement and scan chains
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir pdn.odb]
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
# Output reset synchronizer
# ------------------------------------------------------------
# Its output gates m_axis_hd_tvalid on the east edge within the output
# budget, while its input, core_rst_n, comes from the west edge with a
# whole period for recovery. The placer pulls it west to the reset pin,
# so its flops are fixed on the rows at the east end of the spine.
set block    [ord::get_db_block]
set core_x1  [[$block getCoreArea] xMax]
set spine_y  [expr {[[$block getDieArea] yMax] / 2}]
set fixed    0
foreach inst [$block getInsts] {
  if {![string match u_output_reset_sync.* [$inst getName]]} continue
  set row ""
  foreach candidate [$block getRows] {
    set y [[$candidate getBBox] yMin]
    if {$y < $spine_y - 1350 + $fixed * 270 || [[$candidate getBBox] xMax] != $core_x1} continue
    if {$row eq "" || $y < [[$row getBBox] yMin]} { set row $candidate }
  }
  set box   [$row getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$box xMax] - 2160 - $width}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x - ($x - [$box xMin]) % [$row getSpacing]}] [$box yMin]
  $inst setPlacementStatus FIRM
  incr fixed
}
puts "place: $fixed cells of the output reset synchronizer fixed at the east edge"

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------
# The top's cells fill about a quarter of the channel between the engine
# rows and the strips along the die's edges. At a density of 0.60 the
# placer packed the output FIFO's entries into the east end of the
# channel, and global routing without iterations overflowed 7,259 edges,
# most of them there (probe C1, clocks free to use any layer).
global_placement -timing_driven -routability_driven -density 0.40

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------
# The engines own the first sixteen chains each. Of the top's own ten,
# the last holds the reg_clk registers and the others core_clk.
set chain_count [llength [get_ports scan_in*]]
set reg_chain   [expr {$chain_count - 1}]
set core_chains {}
for {set chain [expr {$chain_count - 10}]} {$chain < $reg_chain} {incr chain} {
  lappend core_chains $chain
}
set scan_chains [list core_clk $core_chains reg_clk $reg_chain]
set scan_side   west
# The collector's flops lie east of x 640 um (run R27). With the chains
# east of 620 um cut along the spine, probe R37 (R27's placement) put 67
# hold buffers at the collector after the tree stage against 337, and
# global routing overflowed 250 edges against 484, 66 of them east of
# 640 um against 359 (runs/seventh_pass.rst).
set scan_end_from [expr {620 * [$block getDbUnitsPerMicron]}]
source [file join $common_dir scan_stitch.tcl]
check_constrained

write_db [file join $build_dir global.odb]
