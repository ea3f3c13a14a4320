# ============================================================
# tdec_cluster.toml  Sign-off configuration of the top level
# ============================================================

include = ["signoff/tdec_cluster.limits.toml", "signoff/tdec_cluster.bumps.toml"]
design  = "designs/tdec_cluster.json"
patience = 4

[files]
synth = "build/tdec_cluster/synth.v"
odb   = "build/tdec_cluster/final.odb"
gds   = "build/tdec_cluster/final.gds"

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
lef  = "build/tdec_engine/views/tdec_engine.lef"
gds  = "build/tdec_engine/final.gds"
lib  = { slow = "build/tdec_engine/views/tdec_engine_slow.lib", fast = "build/tdec_engine/views/tdec_engine_fast.lib", typical = "build/tdec_engine/views/tdec_engine_typical.lib" }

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
