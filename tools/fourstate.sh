#!/bin/bash
# Four-state reset simulation of the top
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=${FOURSTATE_RTL:-rtl}
out=${FOURSTATE_OUT:-build/fourstate}
seed=${FOURSTATE_SEED:-1}
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# check the inputs
command -v poppy >/dev/null || { echo "fourstate: poppy not found"; exit 1; }
[ -f "$kit_cells" ] || { echo "fourstate: kit cell models not found: $kit_cells"; exit 1; }
[ -f "$rtl/rxb_pkg.sv" ] || { echo "fourstate: no RTL in $rtl"; exit 1; }
mkdir -p "$out"

# list the sources, package first
{
  echo "$rtl/rxb_pkg.sv"
  echo tb/models/rxb_sram_fault_pkg.sv
  echo tb/models/fakeram_256x128.sv
  echo tb/models/fakeram_256x64.sv
  echo "-v $kit_cells"
  ls "$rtl"/common/*.sv "$rtl"/bank/*.sv "$rtl"/top/*.sv
  echo tests/fourstate/tb_fourstate.sv
} > "$out/files.f"

# run in four states
echo "fourstate: simulating $rtl in four states, log $out/sim.log"
status=0
poppy sim -f "$out/files.f" --top tb_fourstate --seed "$seed" --threads 4 --build-threads 4 -nospecify \
  --timescale 1ns/1ps "$@" > "$out/sim.log" 2>&1 || status=$?
grep -E '^\[|FOURSTATE|ERROR|Error|error:' "$out/sim.log" | head -40 || true

# pass only on a clean exit that printed the verdict
if [ "$status" -ne 0 ] || ! grep -q '^FOURSTATE PASS' "$out/sim.log"; then
  echo "fourstate: FAIL (exit $status)"
  exit 1
fi
echo "fourstate: PASS"
