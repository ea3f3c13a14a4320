# ============================================================
# droute.tcl  Filler cells and detailed routing
# ============================================================

source [file join [file dirname [info script]] setup.tcl]
read_db [file join $build_dir groute.odb]
source $rc_script
source [file join $common_dir rules.tcl]

# ------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------
# Fillers go in before the detailed router so that every row is filled
# and no cell added later can break spacing to a routed wire.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# ------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------
# Thirty iterations bound the run; violations left after them are
# reported in droute_violations.rpt and judged by sign-off.
set top_layer [expr {$level eq "tdec_engine" ? "M5" : "M7"}]
detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer \
  -output_drc [file join $report_dir droute_violations.rpt] \
  -droute_end_iter 30 -verbose 1
write_db [file join $build_dir routed.odb]
