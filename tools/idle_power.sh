#!/bin/bash
# Idle power of the standard cells
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
levels=${POWER_LEVELS:-rxb_bank rxb_top}
out=${POWER_OUT:-build/idle_power}
threads=${POWER_THREADS:-4}
seed=${POWER_SEED:-1}
bank_netlist=${BANK_NETLIST:-build/rxb_bank/6_final.v}
bank_spef=${BANK_SPEF:-build/rxb_bank/6_final.spef}
bank_views=${BANK_VIEWS:-build/rxb_bank/views}
top_netlist=${TOP_NETLIST:-build/rxb_top/6_final.v}
top_spef=${TOP_SPEF:-build/rxb_top/6_final.spef}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "idle_power: FAIL: $*"
  exit 1
}

# check the tools and the kit's models
command -v poppy >/dev/null || fail "poppy not found"
command -v laypnr >/dev/null || fail "laypnr not found"
rvt_models=$(ls "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v 2>/dev/null) || fail "no RVT cell models in $kit_models"
[ -f "$kit_models/empty.v" ] || fail "no $kit_models/empty.v"
mkdir -p "$out/models"

# Copy the RVT models under the LVT and SLVT names, without their primitives, because the kit ships
# functional models for RVT only and the netlists mix threshold voltages.
for suffix in L SL; do
  cat $rvt_models "$kit_models/empty.v" \
    | awk '/^[ \t]*primitive/ { skip = 1 } !skip { print } /^[ \t]*endprimitive/ { skip = 0 }' \
    | sed -E "s/(_ASAP7_75t)_R\b/\1_$suffix/g" > "$out/models/cells_$suffix.v"
done

# take one window's edge from a figures file, in picoseconds
edge_ps() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { printf "%d\n", $3 * 1000 + 0.5; found = 1 }
    END { if (!found) exit 1 }' "$1" || { echo "idle_power: FAIL: no $2 in $1" >&2; exit 1; }
}

for level in $levels; do
  dir=$out/$level
  mkdir -p "$dir"

  # list the sources: the bank netlist under the top's RTL, or both netlists
  case $level in
    rxb_bank)
      design="rtl/top/*.sv $bank_netlist"
      scope=rxb_tb.dut.${POWER_BANK:-u_bank0}
      netlist=$bank_netlist
      spef=$bank_spef
      ;;
    rxb_top)
      design="$top_netlist $bank_netlist"
      scope=rxb_tb.dut
      netlist=$top_netlist
      spef=$top_spef
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
  for file in $netlist $bank_netlist $spef; do
    [ -s "$file" ] || fail "missing $file"
  done
  {
    echo rtl/rxb_pkg.sv
    echo tb/models/rxb_sram_fault_pkg.sv
    echo tb/rxb_ref_pkg.sv
    echo tb/models/fakeram_256x128.sv
    echo tb/models/fakeram_256x64.sv
    ls rtl/common/*.sv
    ls $design
    echo tb/rxb_link_model.sv
    echo tb/rxb_consumer_model.sv
    echo tb/rxb_tb.sv
    for file in $rvt_models "$kit_models/empty.v" "$out/models/cells_L.v" "$out/models/cells_SL.v"; do
      echo "-v $file"
    done
  } > "$dir/files.f"
  run=(poppy sim -f "$dir/files.f" --top rxb_tb --seed "$seed" --threads "$threads" --build-threads "$threads"
    -nospecify --timescale 1ns/1ps +test=workload +period_ns=0.941)

  # run the workload on the netlist for its windows
  echo "idle_power: $level workload on $netlist, log $dir/workload.log"
  status=0
  "${run[@]}" > "$dir/workload.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$dir/workload.log"; then
    grep -E 'ERROR|Error|error' "$dir/workload.log" | head -20 || true
    fail "$level workload did not pass (exit $status)"
  fi
  grep -E '^FIGURE (busy|idle)_(start|end)_ns ' "$dir/workload.log" > "$dir/windows.txt" || true
  windows=${POWER_WINDOWS:-$dir/windows.txt}
  echo "idle_power: $level windows from $windows"

  # Dump each window in its own run, which stops at the window's end. The simulator exits 1 at that
  # time-out, so the run passes only when its status names the time-out at the expected edge.
  for window in busy idle; do
    start=$(edge_ps "$windows" ${window}_start_ns)
    end=$(edge_ps "$windows" ${window}_end_ns)
    echo "idle_power: $level $window activity of $scope from $start to $end ps"
    rm -f "$dir/$window.saif" "$dir/$window.status"
    status=0
    "${run[@]}" --activity "$dir/$window.saif" --activity-scope "$scope" --activity-from "$start" -timeout "$end" \
      --status "$dir/$window.status" --status-ended > "$dir/$window.log" 2>&1 || status=$?
    if ! grep -qx "timeout $end" "$dir/$window.status" 2>/dev/null || [ ! -s "$dir/$window.saif" ]; then
      fail "$level $window run did not reach $end ps (exit $status, log $dir/$window.log)"
    fi
  done

  # compute the power of both windows
  echo "idle_power: $level power, log $dir/power.log"
  status=0
  POWER_LEVEL=$level POWER_SCOPE=$scope POWER_WINDOWS=$windows POWER_REPORTS=$dir \
    POWER_BUSY_SAIF=$dir/busy.saif POWER_IDLE_SAIF=$dir/idle.saif POWER_NETLIST=$netlist POWER_SPEF=$spef \
    POWER_VIEWS=$bank_views \
    laypnr -threads "$threads" -no_init -no_splash -exit scripts/idle_power.tcl > "$dir/power.log" 2>&1 || status=$?
  grep -E '^(idle_power|IDLE_POWER|FIGURE)|ERROR|Error' "$dir/power.log" || true
  [ "$status" -eq 0 ] || fail "$level idle power (exit $status)"
done
echo "idle_power: PASS"
