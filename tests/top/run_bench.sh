#!/bin/sh
# Top testbench at another VC count
#
# Usage: NUM_VC=12 tests/top/run_bench.sh +test=NAME [+seed=N] ...
# Builds tb/rxb_tb.sv in Verilator with RXB_NUM_VC set, runs it once with the given plusargs, and
# fails unless the run ends with BENCH PASS. The sign-off's bench runs the default build of 6 VCs.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
num_vc=${NUM_VC:-12}
build="$root/build/tests/bench_vc$num_vc"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$build"

# check the inputs
if [ ! -f "$kit" ]; then
  echo "bench: kit cell models not found: $kit"
  exit 1
fi
if [ $# -eq 0 ]; then
  echo "bench: no +test= given"
  exit 1
fi

# build again only when the content of a source changes
sources="$root/rtl/rxb_pkg.sv $root/tb/models/rxb_sram_fault_pkg.sv $root/tb/models/fakeram_256x128.sv
  $root/tb/models/fakeram_256x64.sv $kit $(ls "$root"/rtl/common/*.sv "$root"/rtl/bank/*.sv "$root"/rtl/top/*.sv)
  $root/tb/rxb_ref_pkg.sv $root/tb/rxb_link_model.sv $root/tb/rxb_consumer_model.sv $root/tb/rxb_tb.sv"
key=$(cat $sources "$0" | sha256sum | cut -d' ' -f1)
if [ ! -x "$build/obj/rxb_tb" ] || [ "$(cat "$build/key" 2>/dev/null)" != "$key" ]; then
  echo "bench: building rxb_tb with $num_vc VCs in $build"
  rm -f "$build/key"
  rm -rf "$build/obj"
  verilator --cc --exe --main --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+RXB_NUM_VC=$num_vc --top-module rxb_tb -Mdir "$build/obj" -o rxb_tb \
    $sources > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "bench: build failed"; exit 1; }
  # The bench's timed initial processes become coroutines, which the C++ compiler cannot split, and the main
  # one holds every test inlined (over 100,000 lines). Their files are compiled without optimization, which
  # takes half a minute where the default optimization takes most of the build; the design's evaluation
  # keeps the default.
  (
    cd "$build/obj"
    bench_files=$(grep -l '_eval_initial__TOP__Vtiming' Vrxb_tb___024root__*.cpp | grep -v '__Slow' || true)
    [ -n "$bench_files" ] || { echo "bench: no file holds the bench's timed initial processes"; exit 1; }
    old=""
    for file in $bench_files; do
      object=${file%.cpp}.o
      echo "bench: compiling $file without optimization"
      make -f Vrxb_tb.mk -o Vrxb_tb__pch.h.fast.gch OPT_FAST=-O0 VK_PCH_I_FAST="-include Vrxb_tb__pch.h" \
        "$object" || exit 1
      old="$old -o $object"
    done
    make -f Vrxb_tb.mk -j 4 $old
  ) >> "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "bench: build failed"; exit 1; }
  echo "$key" > "$build/key"
fi

# run
name=$(echo "$*" | tr -c 'a-zA-Z0-9=,\n' '_' | tr -d '+')
log="$build/$name.log"
echo "bench: running $* with $num_vc VCs, log $log"
"$build/obj/rxb_tb" "$@" > "$log" 2>&1 || true
tail -5 "$log"
grep -q '^BENCH PASS' "$log" || { echo "bench: FAIL, $* with $num_vc VCs"; exit 1; }
echo "bench: PASS, $* with $num_vc VCs"
