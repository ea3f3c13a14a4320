#!/usr/bin/env bash
# ============================================================
# engine_run.sh  Build and run the engine testbench
# ============================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${ENGINE_WORK:-$root/build/unit/engine}
cases=${ENGINE_CASES:-minimal short}
credit_mode=${ENGINE_CREDIT_MODE:-1}
mkdir -p "$work"

# The kit's Verilog has the RVT clock gate only, so the LVT name is given
# to a copy of its model in the work directory.
kit_seq="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
{
  echo '`timescale 1ns/10ps'
  sed -n '/^`ifdef _udp_def_altos_latch_$/,/^`endif$/p' "$kit_seq"
  echo '`celldefine'
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule$/p' "$kit_seq" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
  echo '`endcelldefine'
} > "$work/icg_lvt.v"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module engine_tb -Mdir "$work/obj" \
  "$root"/rtl/macros/*.sv \
  "$root/rtl/tdec_rf128x64.sv" \
  "$root/rtl/tdec_rf64x64.sv" \
  "$root/rtl/tdec_ram256x128.sv" \
  "$root/rtl/tdec_ram256x64.sv" \
  "$root/rtl/tdec_clock_gate.sv" \
  "$work/icg_lvt.v" \
  "$root"/rtl/tdec_siso_*.sv \
  "$root/rtl/tdec_siso.sv" \
  "$root/rtl/tdec_qpp.sv" \
  "$root/rtl/tdec_extstore.sv" \
  "$root/rtl/tdec_chanbuf.sv" \
  "$root/rtl/tdec_hd_out.sv" \
  "$root/rtl/tdec_engine_ctrl.sv" \
  "$root/rtl/tdec_engine.sv" \
  "$here/engine_tb.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

status=0
cd "$root"
for name in $cases; do
  "$work/obj/Vengine_tb" +case="$name" +credit_mode="$credit_mode" | tee "$work/$name.log" | grep -E '^(PASS|FAIL)' || true
  grep -q '^PASS' "$work/$name.log" || status=1
done
exit $status
