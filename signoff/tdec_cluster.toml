# ============================================================
# tdec_cluster.toml  Sign-off configuration of the top level
# ============================================================

include = ["signoff/tdec_cluster.limits.toml", "signoff/tdec_cluster.bumps.toml"]
design  = "designs/tdec_cluster.json"
patience = 4

# The routed engine's views; CI's early check, which has only the placed
# engine, gives -D engine_views=build/tdec_engine/views/placed.
[vars]
engine_views = "build/tdec_engine/views"

[files]
synth = "build/tdec_cluster/synth.v"
odb   = "build/tdec_cluster/final.odb"
gds   = "build/tdec_cluster/final.gds"

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------
# The engine's Liberty views state no power, so each engine is loaded
# with the total of its own sign-off run. The feed points under the
# bumps are in the included bumps file.
[power]
macro_mw.tdec_engine = 150.1

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/tdec_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/tdec_cluster/shift.sdc"]

# ------------------------------------------------------------
# Engine partition and macros
# ------------------------------------------------------------
[[macro]]
name = "tdec_engine"
lef  = "$engine_views/tdec_engine.lef"
gds  = "build/tdec_engine/final.gds"
lib  = { slow = "$engine_views/tdec_engine_slow.lib", fast = "$engine_views/tdec_engine_fast.lib", typical = "$engine_views/tdec_engine_typical.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# ------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------
# Register port: a four-phase handshake on levels (interface.rst 6.1).
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_bridge.request"]
to     = ["u_regs.u_request_sync.meta"]
reason = "request level of the register handshake, two flops in core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge"]
reason = "acknowledge level of the register handshake, two flops in reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_bridge.command_write", "u_regs.u_bridge.command_index", "u_regs.u_bridge.command_hit", "u_regs.u_bridge.command_data"]
to     = ["u_regs.access_write", "u_regs.access_index", "u_regs.access_hit", "u_regs.access_data"]
reason = "command held by reg_clk from the request until the acknowledge; taken once the synchronised request starts the access"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_data"]
to     = ["u_regs.u_bridge.reg_rdata"]
reason = "read data held by core_clk while the acknowledge is high; taken once the synchronised acknowledge arrives"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage_n", "u_output_reset_sync.stage_n"]
modes  = ["func"]
reason = "asynchronous core reset into its synchronisers (interface.rst 7)"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.stage_n"]
modes  = ["func"]
reason = "asynchronous register-port reset into its synchroniser (interface.rst 7)"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
reason = "scan inputs are sampled only with scan_en = 1 in mode shift; in func the engines' scan inputs are never read"

# ------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map's writable fields are bits 7:0 (interface.rst 6.2); upper write-data bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axis_cb_tdata[120]", "s_axis_cb_tdata[121]", "s_axis_cb_tdata[122]", "s_axis_cb_tdata[123]", "s_axis_cb_tdata[124]", "s_axis_cb_tdata[125]", "s_axis_cb_tdata[126]", "s_axis_cb_tdata[127]"]
reason = "a codeblock beat carries its eight 15-bit triples in bits 119:0 (interface.rst 2); bits 127:120 hold no data and are not read"

# ------------------------------------------------------------
# Faults
# ------------------------------------------------------------
# Undriven values, which only a four-state simulation shows: the bench and
# the mutants run in Verilator, which gives an undriven bit 0. Each fault
# removes one constant driver, and make fourstate-decode, which decodes the
# case 'short' in Icarus Verilog at eight, seven and six engines and reads
# every register, must fail on it. The three spine faults lie in the empty
# engine slots, which only a six- or seven-engine build generates.
[[fault]]
patch   = "tests/cases/faults/engine_load_e2.patch"
command = "make fourstate-decode"
says    = "FAIL fourstate-decode"

[[fault]]
patch   = "tests/cases/faults/spine_empty_hd_valid.patch"
command = "make fourstate-decode"
says    = "FAIL fourstate-decode"

[[fault]]
patch   = "tests/cases/faults/spine_empty_word.patch"
command = "make fourstate-decode"
says    = "FAIL fourstate-decode"

[[fault]]
patch   = "tests/cases/faults/spine_empty_iter_max.patch"
command = "make fourstate-decode"
says    = "FAIL fourstate-decode"
