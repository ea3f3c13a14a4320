#!/usr/bin/env bash
# ============================================================
# siso_run.sh  Build and run the SISO unit test
# ============================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${SISO_WORK:-$root/build/unit/siso}
mkdir -p "$work"

blocks=${SISO_BLOCKS:-40:clean:3,104:random:4,48:low:3,56:random:2,64:clean:6,104:extreme:4,104:clean:15}
stall=${SISO_STALL:-20}
seed=${SISO_SEED:-1}

python3 "$here/siso_vectors.py" "$work/siso_vectors.txt" --blocks "$blocks" --seed "$seed"

verilator --binary --timing --assert -j 4 -Wno-fatal \
  --top-module siso_tb -Mdir "$work/obj" \
  "$root/rtl/macros/fakeregfile_64x64.sv" \
  "$root/rtl/macros/fakeram_256x64.sv" \
  "$root/rtl/tdec_rf64x64.sv" \
  "$root/rtl/tdec_ram256x64.sv" \
  "$root"/rtl/tdec_siso_*.sv \
  "$root/rtl/tdec_siso.sv" \
  "$here/siso_tb.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

"$work/obj/Vsiso_tb" +vectors="$work/siso_vectors.txt" +stall="$stall" +seed="$seed"
