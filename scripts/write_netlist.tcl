# Netlist of a saved stage

set level $::env(NETLIST_LEVEL)
set stage $::env(NETLIST_STAGE)
set out $::env(NETLIST_OUT)
source flow/$level/settings.tcl

# Read the stage
set db_file $results/$stage.odb
if {![file exists $db_file]} {
  puts "write_netlist: FAIL, no layout at $db_file"
  exit 1
}
read_db $db_file

# Write the netlist without taps and fillers
# They have supply pins only and no timing model, so the equivalence checker would find them unknown.
set physical_only [concat $fillers [list $tap_master]]
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr left_out
  }
}
file delete $out
write_verilog -remove_cells $physical_only $out
if {![file exists $out]} {
  puts "write_netlist: FAIL, no netlist written to $out"
  exit 1
}
puts "write_netlist: $level $stage written to $out, $left_out taps and fillers left out"
