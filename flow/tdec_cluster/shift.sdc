# ============================================================
# shift.sdc  Cluster constraints, scan shift mode
# ============================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------
# core_clk and reg_clk
# ------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [get_clocks reg_clk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------
# Scan flops shift SI to QN and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on for every test operation.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
# The kit's slew limit, 320 ps, made a design limit so that it also binds
# the engines' input pins, whose Liberty views carry none: on run R41's
# routed top the engines' scan inputs, long wires from the input buffers,
# read up to 4.35 ns at SS, which neither repair nor sign-off judged.
set_max_transition 320 [current_design]

# ------------------------------------------------------------
# Ports
# ------------------------------------------------------------
# The register port, its reset and the last scan chain, which holds the
# register bridge's flops, belong to reg_clk. Every other port is on
# core_clk.
set reg_chain      [expr {[llength [get_ports scan_in*]] - 1}]
set reg_inputs     [get_ports [list reg_req reg_we reg_addr* reg_wdata* reg_rst_n "scan_in\[$reg_chain\]"]]
set reg_outputs    [get_ports [list reg_ack reg_rdata* "scan_out\[$reg_chain\]"]]
set core_inputs    {}
set core_outputs   {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $reg_inputs $port] < 0} { lappend core_inputs $port }
}
foreach port [all_outputs] {
  if {[lsearch -exact $reg_outputs $port] < 0} { lappend core_outputs $port }
}

set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 445  $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 555  $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

set reg_outside [at_mean_arrival reg_clk]
set_input_delay  {*}$reg_outside  -max 2500 $reg_inputs
set_input_delay  {*}$reg_outside  -min 0    $reg_inputs
set_output_delay {*}$reg_outside  -max 2500 $reg_outputs
set_output_delay {*}$reg_outside  -min 0    $reg_outputs

# ------------------------------------------------------------
# reg_clk and core_clk crossings
# ------------------------------------------------------------
# The clocks are asynchronous. Each access crosses through two-stage
# synchronizers on a four-phase handshake, with address and data held
# for the whole access, so a crossing only needs its delay bounded to
# one period of the receiving clock, and has no hold relation.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 10000
# Asynchronous crossing, bounded by the set_max_delay above.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge and read data back to reg_clk are bounded the same way.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 10000
# Asynchronous crossing, bounded by the set_max_delay above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
