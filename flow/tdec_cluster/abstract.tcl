# ============================================================
# abstract.tcl  Cluster LEF and timing model for the chip
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir final.odb]
source $rc_script

set views_dir [file join $build_dir views]
file mkdir $views_dir
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir tdec_cluster.lef]
}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------
# Timing model
# ------------------------------------------------------------
# One corner per session, from the SDC without port drivers, as for the
# engine.
set ::abstract_views   1
set ::clock_tree_built 1
read_sdc_strictly $func_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name tdec_cluster_$role -cell_name tdec_cluster \
  [file join $views_dir tdec_cluster_$role.lib]
