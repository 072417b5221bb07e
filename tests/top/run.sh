#!/bin/sh
# Build and run the top smoke test in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/tests/top"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$build"

# find the clock gate cell model in the kit
if [ ! -f "$kit" ]; then
  echo "kit cell models not found: $kit"
  exit 1
fi

echo "building tb_rxb_top_smoke in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_rxb_top_smoke -Mdir "$build/obj" -o tb_rxb_top_smoke "$@" \
  "$root/rtl/rxb_pkg.sv" \
  "$root/tb/models/rxb_sram_fault_pkg.sv" \
  "$root/tb/models/fakeram_256x128.sv" \
  "$root/tb/models/fakeram_256x64.sv" \
  "$kit" \
  "$root"/rtl/common/*.sv \
  "$root"/rtl/bank/*.sv \
  "$root"/rtl/top/*.sv \
  "$root/tests/top/tb_rxb_top_smoke.sv"

echo "running tb_rxb_top_smoke"
"$build/obj/tb_rxb_top_smoke" | tee "$build/tb_rxb_top_smoke.out"
grep -q "^SMOKE PASS" "$build/tb_rxb_top_smoke.out"
