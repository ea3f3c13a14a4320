#!/usr/bin/env bash
# ============================================================
# extstore_run.sh  Build and run the store and QPP unit tests
# ============================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${EXTSTORE_WORK:-$root/build/unit/extstore}
mkdir -p "$work"

verilator --binary --timing --assert -j 4 -Wno-fatal \
  --top-module extstore_tb -Mdir "$work/obj" \
  "$root/rtl/macros/fakeregfile_128x64.sv" \
  "$root/rtl/tdec_rf128x64.sv" \
  "$root/rtl/tdec_extstore.sv" \
  "$here/extstore_tb.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

verilator --binary --timing --assert -j 4 -Wno-fatal \
  --top-module qpp_tb -Mdir "$work/qpp_obj" \
  "$root/rtl/tdec_qpp.sv" \
  "$here/qpp_tb.sv" > "$work/qpp_build.log" 2>&1 || { tail -30 "$work/qpp_build.log"; exit 1; }

status=0
for traffic in "" "+decoder"; do
  "$work/obj/Vextstore_tb" $traffic | tee "$work/run$traffic.log"
  grep -q '^PASS' "$work/run$traffic.log" || status=1
done
"$work/qpp_obj/Vqpp_tb" | tee "$work/qpp.log"
grep -q '^PASS' "$work/qpp.log" || status=1
exit $status
