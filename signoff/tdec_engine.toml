# ============================================================
# tdec_engine.toml  Sign-off configuration of the engine
# ============================================================

include = "signoff/tdec_engine.limits.toml"
design  = "designs/tdec_engine.json"

[files]
synth = "build/tdec_engine/synth.v"
odb   = "build/tdec_engine/final.odb"
gds   = "build/tdec_engine/final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/tdec_engine/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/tdec_engine/shift.sdc"]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------
# The top spends 45% of the period outside the engine in each direction,
# so the engine keeps the other 55% of every port path for itself.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.500]
output_ns = [0.0, 4.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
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
