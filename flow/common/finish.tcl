# ============================================================
# finish.tcl  Final database, DEF and netlist
# ============================================================

source [file join [file dirname [info script]] setup.tcl]
read_db [file join $build_dir eco.odb]
global_connect
check_placement -verbose

write_db      [file join $build_dir final.odb]
write_def     [file join $build_dir final.def]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $build_dir final.v]
