# ============================================================
# abstract.tcl  Engine LEF and timing model for the top
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir placed.odb]
source $rc_script

# The LEF blocks every layer the engine uses, so the top routes over
# it on M6 and M7 only.
file mkdir $engine_dir
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $engine_dir tdec_engine.lef]
}

# One corner per session: with several loaded, every view would get the
# slow clock-to-output. The SDC leaves out the port drivers, which
# write_timing_model would otherwise count into every arc.
set ::abstract_views 1
read_sdc_strictly $func_sdc
estimate_parasitics -placement
write_timing_model -library_name tdec_engine_$role -cell_name tdec_engine \
  [file join $engine_dir tdec_engine_$role.lib]
