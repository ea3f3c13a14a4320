# ============================================================
# finish.tcl  Final database, DEF and netlist
# ============================================================

source [file join [file dirname [info script]] setup.tcl]
read_db [file join $build_dir eco.odb]
global_connect
check_placement -verbose

# A net named like an instance makes the netlist unreadable (Yosys stops on
# the second declaration) and its parasitics unmatched, which the top's
# scripted trunk caused in run R21 (core_clk_engine_tap_0 was both).
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances"

write_db      [file join $build_dir final.odb]
write_def     [file join $build_dir final.def]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $build_dir final.v]
