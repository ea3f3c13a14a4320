# ============================================================
# modules.mk  Modules of the engine's hierarchy
# ============================================================

ENGINE_MODULES = tdec_chanbuf tdec_clock_gate tdec_engine tdec_engine_ctrl tdec_extstore \
                 tdec_hd_out tdec_qpp tdec_ram256x128 tdec_ram256x64 tdec_rf128x64 tdec_rf64x64 \
                 tdec_siso tdec_siso_acs tdec_siso_branch tdec_siso_llr tdec_siso_seed \
                 tdec_siso_stack tdec_siso_term tdec_siso_window
