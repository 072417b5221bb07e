#!/bin/bash
# Equivalence of a partition netlist with its RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
top=${EQUIV_TOP:-rxb_bank}
netlist=${EQUIV_NETLIST:-build/$top/synth.v}
stages=${EQUIV_STAGES:-$(dirname "$netlist")/stages}
work=${EQUIV_WORK:-build/equiv/$top}
wall=${EQUIV_WALL_S:-900}
libs=${EQUIV_LIBS:?EQUIV_LIBS must list the cell and macro Liberty files}
rtl=${EQUIV_RTL:?EQUIV_RTL must list the RTL files}

# check the inputs
for file in "$netlist" $libs $rtl; do
  [ -f "$file" ] || { echo "equiv: missing input $file"; exit 1; }
done
[ -d "$stages" ] || { echo "equiv: missing synthesis stages $stages"; exit 1; }
command -v gatesyn >/dev/null || { echo "equiv: gatesyn not found"; exit 1; }
command -v eqcheck >/dev/null || { echo "equiv: eqcheck not found"; exit 1; }

# Work in the real folder with the inputs one folder below, because the checker refuses a path
# through a symbolic link and inputs in its working folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp -r "$stages" "$work/in/stages"

# write the reference without the scan outputs
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$(realpath "$lib")")
done
echo "equiv: writing the reference of $top"
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  --threads 4 -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; echo "equiv: FAIL, no reference"; exit 1; }
if grep -qE '^(x|z|undriven|full_case|parallel_case|stop)\b' "$work/in/findings.txt"; then
  echo "equiv: the reference has findings that need dont_care:"
  grep -E '^(x|z|undriven|full_case|parallel_case|stop)\b' "$work/in/findings.txt" | head
  exit 1
fi

# copy the netlist with the scan outputs turned into an inner wire
# The port can stand anywhere in the top's port list: last in gatesyn's netlist, and among the others in
# laypnr's.
echo "equiv: copying $netlist without scan_out"
TOP=$top perl -0pe 's{(module\s+\Q$ENV{TOP}\E\s*\()([^;]*?)(\)\s*;)}{my ($head, $ports, $tail) = ($1, $2, $3);
    $head . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $ports)) . $tail}e;
  s/^(\s*)output(\s+\[\d+:0\])?\s+scan_out;/$1wire$2 scan_out;/m' "$netlist" > "$work/in/net.v"
header=$(TOP=$top perl -0ne 'print "$1\n" if /module\s+\Q$ENV{TOP}\E\s*\(([^;]*?)\)\s*;/' "$work/in/net.v")
if [ -z "$header" ]; then
  echo "equiv: FAIL, no module $top in the netlist copy"
  exit 1
fi
if grep -qw scan_out <<< "$header" || grep -qE '^ *output .*scan_out;' "$work/in/net.v"; then
  echo "equiv: FAIL, scan_out is still an output of the netlist copy"
  exit 1
fi

# write the job
liberty=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# prove; only exit 0 passes
echo "equiv: proving $netlist against the RTL, at most $wall s"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
tail -15 "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL, exit $status (1 not equivalent, 2 no answer, 3-5 refused or could not run)"
  exit 1
fi
echo "equiv: PASS"
