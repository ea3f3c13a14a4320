# ============================================================
# detail.tcl  Repair, legal placement, checks and reports
# ============================================================

# Runs in a session of its own, because the resizer does not see the
# scan nets that scan_stitch.tcl joins by odb in the placement session.
source [file join [file dirname [info script]] setup.tcl]
read_db [file join $build_dir global.odb]
source $rc_script
source [file join $common_dir rules.tcl]
set_dont_use $dont_use

read_sdc_strictly $func_sdc

# The top's scan-enable and reset trees: run R21's routed top had one
# BUFx5 on 45 scan-enable pins spread over 95 um (410 ps at SS against
# 320 ps), which placement's estimate had passed. A fanout limit in the
# flow's sessions (not in the sign-off SDC) splits such nets into shorter
# ones.
if {$level eq "tdec_cluster"} {
  set_max_fanout 20 [current_design]
}

# The flow leaves scan_en and test_mode free, as in placement.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ------------------------------------------------------------
# Electrical repair and legal placement
# ------------------------------------------------------------
estimate_parasitics -placement

# Routed nets are longer than placement estimates them, and run R17's
# routed levels broke the 320 ps slew limit on port buffers' nets (up to
# 615 ps at the top) and the 92 fF load limit, so repair keeps a fifth
# of each limit in hand.
repair_design -slew_margin 20 -cap_margin 20

# The top's long nets (the core reset to the east synchronizer, west scan
# ports to the far engines) need sized repeaters, which repair_design does
# not choose for slack.
repair_timing -setup -setup_margin 0
detailed_placement -max_displacement $dpl_reach
optimize_mirroring

# The engine's row channels are placement blockages (macros.tcl), which
# have kept the logic and the port buffers in front of the rows through
# global placement and this legalization: port buffers legalized into
# the channels left 70 global-routing overflow edges over the south
# row's banks, where their nets crossed from the pins to the channels on
# M2 and M4 (trial R24). The blockages go now, so that the clock tree's
# buffers for the SRAMs' clock pins and the repair buffers may stand
# beside the pins: with the channels closed to them, those tree buffers
# stood up to 35 um away and the registers' tree was delayed to 472 ps to
# match, against 333 ps in R22 (trial R24). The check below also counts
# the taps under a blockage as off their rows.
set blockages [[ord::get_db_block] getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "detail: [llength $blockages] placement blockages removed"

# From here on a port's net keeps only its port buffer; the flag stays in
# the database for the later stages. In trial R24 the tree stage's hold
# repair put its buffers on the engine's input nets at the pins' end, in
# the bank channels beside the pins, and those nets then ran from the
# pins over the banks to the channels: most of global routing's 131
# overflow edges, on M2 and M4 below the banks. With the port nets left
# alone, repair buffers go behind the port buffers.
set port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {core_clk reg_clk}} continue
  $net setDoNotTouch 1
  incr port_nets
}
puts "detail: $port_nets port nets left untouched by later repair"
check_placement -verbose
check_macros
global_connect
check_supplies 0
check_constrained

write_db [file join $build_dir placed.odb]

# Reports use the functional mode as sign-off reads it.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source [file join $common_dir report.tcl]
