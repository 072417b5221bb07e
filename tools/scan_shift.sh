#!/bin/bash
# Scan shift simulation of the routed netlists
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: tools/scan_shift.sh rxb_bank|rxb_top [NETLIST [PARTITION_NETLIST]]"
  exit 1
}
[ $# -ge 1 ] || usage
level=$1
bank_netlist=${SCAN_BANK_NETLIST:-build/rxb_bank/6_final.v}
case "$level" in
  rxb_bank)
    netlist=${2:-$bank_netlist}
    [ $# -le 2 ] || usage
    ;;
  rxb_top)
    netlist=${2:-${SCAN_TOP_NETLIST:-build/rxb_top/6_final.v}}
    bank_netlist=${3:-$bank_netlist}
    [ $# -le 3 ] || usage
    ;;
  *)
    usage
    ;;
esac
out=${SCAN_SHIFT_OUT:-build/scan_shift/$level}
seed=${SCAN_SHIFT_SEED:-1}
time_limit=${SCAN_SHIFT_TIME_LIMIT:-1800}
patch=${SCAN_SHIFT_PATCH:-}
kit_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

# check the inputs
command -v poppy >/dev/null || { echo "scan_shift: FAIL: poppy not found"; exit 1; }
command -v python3 >/dev/null || { echo "scan_shift: FAIL: python3 not found"; exit 1; }
for file in "$netlist" tb/models/rxb_sram_fault_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
    "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -f "$file" ] || { echo "scan_shift: FAIL: missing $file"; exit 1; }
done
if [ "$level" = rxb_top ] && [ ! -f "$bank_netlist" ]; then
  echo "scan_shift: FAIL: missing $bank_netlist"
  exit 1
fi
if [ -n "$patch" ] && [ ! -f "$patch" ]; then
  echo "scan_shift: FAIL: missing patch $patch"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# apply a test patch to a copy of the netlist
if [ -n "$patch" ]; then
  echo "scan_shift: patching $netlist with $patch"
  sed -f "$patch" "$netlist" > "$out/patched.v"
  if cmp -s "$netlist" "$out/patched.v"; then
    echo "scan_shift: FAIL: $patch changes nothing in $netlist"
    exit 1
  fi
  netlist=$out/patched.v
fi

# trace the chains and write the simulation copies
echo "scan_shift: tracing $level chains in $netlist"
trace=(python3 tests/scan/trace_chains.py --top "$level" --netlist "$netlist" --out-dir "$out"
  --args "$out/chains.args")
if [ "$level" = rxb_top ]; then
  echo "scan_shift: partition netlist $bank_netlist"
  trace+=(--partition rxb_bank --partition-netlist "$bank_netlist")
fi
"${trace[@]}" || { echo "scan_shift: FAIL: the chains of $netlist cannot be traced"; exit 1; }
chains=$(sed -n 's/^+chains=//p' "$out/chains.args")

# list the sources
{
  echo tb/models/rxb_sram_fault_pkg.sv
  echo tb/models/fakeram_256x128.sv
  echo tb/models/fakeram_256x64.sv
  for file in "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v; do
    echo "-v $file"
  done
  [ "$level" = rxb_top ] && echo "$out/rxb_bank.v"
  echo "$out/$level.v"
  echo tests/scan/tb_scan_shift.sv
  cat "$out/chains.args"
  echo "+seed=$seed"
} > "$out/files.f"

# simulate in four states
echo "scan_shift: simulating $chains chains, log $out/sim.log"
status=0
timeout "$time_limit" poppy sim -f "$out/files.f" --top tb_scan_shift --seed "$seed" --threads 4 --build-threads 4 \
  -nospecify --timescale 1ns/1ps +define+SCAN_TOP="$level" +define+SCAN_CHAINS="$chains" \
  > "$out/sim.log" 2>&1 || status=$?
grep -E '^scan_shift: (chain|flush|shift|[0-9]+ of)|SCAN SHIFT|ERROR|[Ee]rror|FATAL|[Ff]atal' "$out/sim.log" | head -60 || true
seconds=$(( $(date +%s) - start ))

# pass only on a clean exit with every chain passing
if [ "$status" -eq 124 ]; then
  echo "scan_shift: FAIL: no verdict within $time_limit s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$out/sim.log" || \
    ! grep -q "^scan_shift: $chains of $chains chains pass" "$out/sim.log"; then
  echo "scan_shift: FAIL: $level (exit $status, $seconds s)"
  exit 1
fi
echo "scan_shift: PASS: $level, $chains of $chains chains in $seconds s"
