# ============================================================
# synth.tcl  Yosys synthesis with inferred clock gates
# ============================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Synchronizer flops are kept apart. Two synchronizers of one signal
# are equal registers, and merging them would undo a copy placed at
# the far edge for timing.
# Slang names each instance's module after the instance, hence the
# wildcard.
foreach module {tdec_sync tdec_reset_sync} {
  if {[llength [tee -q -s result.string select -list ${module}*]]} {
    setattr -set keep 1 ${module}*/t:*dff*
  }
}

# ------------------------------------------------------------
# Register arrays
# ------------------------------------------------------------
# Unpacked register arrays become flops word by word before the coarse
# pass. Its memory_share step merges the words of an array into one wide
# word, which renames every flop (entry0[2][10] became entry0[0][100])
# and leaves the sign-off rtl check without partners for them (run R17).
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# ------------------------------------------------------------
# Coarse and fine synthesis
# ------------------------------------------------------------
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# ------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------
# Every group of at least four flops with a common enable gets its own
# ICG. SE is tied low here and joined to scan_en by scan_connect.tcl,
# because the enable port does not exist inside Yosys' view of the cell.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# ------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
# Flops come from the first threshold voltage's library only.
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
