# Top hold repair on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

# Load the slow and the fast corner, partitions included
# Earlier stages repair hold at the slow corner alone. At the fast corner the partitions' outputs come
# soonest, and the wires are extracted here, since the timer sees extraction only through a SPEF.
open_stage_two_corners 5_route
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign $north_end_adjustment layer adjustment
set_global_routing_layer_adjustment M2-M7 [expr {$layer_adjustment / 2}]
set_global_routing_region_adjustment \
  [list 0 [expr {([$die yMax] - $north_end * $dbu) / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -layer $layer -adjustment $adjustment

# Note every cell's place and master, to find afterwards the nets whose pins were added, moved or resized
set guards [guard_partition_pins]
remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Report hold at each corner and setup at the slow one
proc report_hold_corners {} {
  foreach hold_corner {SS FF} {
    report_checks -path_delay min -corner $hold_corner -format end -group_path_count 1 >> $::reports/5_2_hold.txt
  }
  report_checks -path_delay max -corner SS -format end -group_path_count 1 >> $::reports/5_2_hold.txt
  report_worst_slack -min
  report_worst_slack -max
}

# Extract and repair hold at both corners
extract_two_corners $results/5_2_hold_in.spef
set hold_report [open $reports/5_2_hold.txt w]
puts $hold_report "before repair"
close $hold_report
report_hold_corners
global_route -start_incremental

# Balance the partition clock pins at both corners, then time with the derates again
source [file join [file dirname [info script]] clock_balance.tcl]
balance_clock_pins
read_sdc $sdc_file

repair_timing -hold -hold_margin $hold_margin

# Win back the setup that the hold buffers took
# Hold buffers on the consumer ready inputs cost those paths up to 30 ps at the slow corner, so the
# setup repair runs again on the extracted wires, with the hold margin kept. It aims 10 ps past zero,
# because the rerouted nets come out a few picoseconds slower than their estimate. It skips its buffering
# moves: with them its 2,083 buffers took the reroute from 21,870 nets (run 29) to 28,524, and the detailed
# router stopped with 391 violations at the foot of the north end (run 30b). Without them it inserted 54,
# and the route closed (run 30c).
set eco_setup_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -hold_margin $hold_margin -skip_buffering
detailed_placement
set hold_report [open $reports/5_2_hold.txt a]
puts $hold_report "after repair"
close $hold_report
report_hold_corners

# Take the wires off every net of a new or moved cell, and route those nets again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold_eco: [dict size $touched] nets routed again"
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/5_2_hold_drc.rpt -verbose 1
check_antennas
release_partition_pins $guards

# Fill the rows again and tie the fill to the supplies
filler_placement $fillers
global_connect
check_placement

save_stage 5_2_hold
