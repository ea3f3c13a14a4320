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
# Port cells
# ------------------------------------------------------------
# Trial R23 fenced the port buffers and port registers into a band in
# front of the south row, to keep them out of the bank channels, where
# their nets crossed the banks on M4. The channels are now placement
# blockages (macros.tcl), which keeps every cell out of them, and the
# fence is gone: global placement counts every blockage as fixed area
# inside a region wherever it lies (4,541 um2 in the 755 um2 band, a
# utilization of -2.5%), and diverged with GPL-0305 and GPL-0307.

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

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------
set scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
set scan_side   south
source [file join $common_dir scan_stitch.tcl]
check_constrained

write_db [file join $build_dir global.odb]
