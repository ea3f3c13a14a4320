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
# Fillers of both flavours, since a gap between SLVT cells needs an SLVT
# filler to keep its implant.
set fillers {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------
# The layers are those of rules.tcl. In the engine the violations fell
# from 13,233 to 760 in eight iterations and by about ten an iteration
# after that, at six minutes each (run R15), so eight iterations bound
# the run. What they leave is reported in droute_violations.rpt and
# judged by sign-off.
detailed_route \
  -output_drc [file join $report_dir droute_violations.rpt] \
  -droute_end_iter 8 -verbose 1
write_db [file join $build_dir routed.odb]
