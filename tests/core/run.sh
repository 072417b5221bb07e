#!/bin/sh
# Build and run the core unit testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
num_vc=${NUM_VC:-8}
seed=${SEED:-1}
out=${OUT:-$root/build/tests/core/sim_$num_vc}
mkdir -p "$out"
echo "building core testbench, NUM_VC $num_vc"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +define+RXB_NUM_VC=$num_vc --top-module tb_core -Mdir "$out" -o tb_core \
  "$root/rtl/rxb_pkg.sv" \
  "$root/rtl/top/rxb_offer_queue.sv" \
  "$root/rtl/top/rxb_alloc.sv" \
  "$root/rtl/top/rxb_sched.sv" \
  "$root/rtl/top/rxb_output_stage.sv" \
  "$root/rtl/top/rxb_core_flight.sv" \
  "$root/rtl/top/rxb_core.sv" \
  "$root/tests/core/tb_core.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
echo "running seed $seed"
"$out/tb_core" +seed=$seed | tee "$out/run_$seed.log"
grep -q "^PASS core testbench" "$out/run_$seed.log"
