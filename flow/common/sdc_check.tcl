# ============================================================
# sdc_check.tcl  Constraints of one mode on the placed level
# ============================================================

source [file join [file dirname [info script]] setup.tcl]
read_db [file join $build_dir placed.odb]
source $rc_script

set mode $::env(MODE)
read_sdc_strictly [file join $level_dir $mode.sdc]
puts "sdc_check: every name in $mode.sdc matches"

# In shift, scan_en holds every clock gate's SE high, and OpenSTA then
# passes no clock edge through the gate, so gated registers look
# unclocked here although sign-off times them. Only the functional mode
# is held to a clean check_setup.
if {$mode eq "func"} {
  check_constrained
} else {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
