# ============================================================
# shift.sdc  Engine constraints, scan shift mode
# ============================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------
# core_clk
# ------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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

# The SRAM macros have a typical view only, so they carry twice the
# derate of the cells. Their checks are only derated late, because an
# early derate would shrink their setup and hold times.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */$macro]
}

# ------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------
# write_timing_model counts the driving cell into every arc, so the
# abstract's session sets abstract_views to leave it out.
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ------------------------------------------------------------
# Engine ports on core_clk
# ------------------------------------------------------------
# 45% of the period is spent outside the engine in each direction.
set outside_budget [expr {round(0.45 * [get_property [get_clocks core_clk] period])}]
set outside        [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max $outside_budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0               [all_inputs -no_clocks]
set_output_delay {*}$outside -max $outside_budget [all_outputs]
set_output_delay {*}$outside -min 0               [all_outputs]
