#!/bin/sh
# Build and run the bank unit testbench in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/tests/bank"
mkdir -p "$build"

echo "building tb_rxb_bank in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_rxb_bank -Mdir "$build/obj" -o tb_rxb_bank \
  "$root/rtl/rxb_pkg.sv" \
  "$root/tb/models/rxb_sram_fault_pkg.sv" \
  "$root/tb/models/fakeram_256x128.sv" \
  "$root/tb/models/fakeram_256x64.sv" \
  "$root/rtl/common/rxb_sram_256x128.sv" \
  "$root/rtl/common/rxb_sram_256x64.sv" \
  "$root/rtl/bank/rxb_secded_encode.sv" \
  "$root/rtl/bank/rxb_secded_decode.sv" \
  "$root/rtl/bank/rxb_bank_write.sv" \
  "$root/rtl/bank/rxb_bank_read.sv" \
  "$root/rtl/bank/rxb_bus_station.sv" \
  "$root/rtl/bank/rxb_free_map.sv" \
  "$root/rtl/bank/rxb_bank.sv" \
  "$root/tests/bank/tb_rxb_bank.sv"

echo "running tb_rxb_bank"
"$build/obj/tb_rxb_bank" "$@" | tee "$build/tb_rxb_bank.out"
grep -q "^BENCH PASS" "$build/tb_rxb_bank.out"
