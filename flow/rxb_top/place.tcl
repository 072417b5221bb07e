# Top placement repair and legalization

source [file join [file dirname [info script]] settings.tcl]
open_stage 3_2_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fan-out
buffer_ports
repair_design

# Legalize, the clock gates too
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Report slow-corner timing before the clock tree
estimate_parasitics -placement
report_worst_slack -max > $reports/3_place_wns.txt
report_tns > $reports/3_place_tns.txt
report_worst_slack -min > $reports/3_place_hold.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_place_paths.txt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

# Estimate congestion
set dbu [[ord::get_db_block] getDefUnits]
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
lassign $north_end_adjustment layer adjustment
set_global_routing_layer_adjustment M2-M7 $layer_adjustment
set_global_routing_region_adjustment [list 0 [expr {$height - $north_end}] $width $height] \
  -layer $layer -adjustment $adjustment
global_route -congestion_report_file $reports/3_place_congestion.rpt -allow_congestion

save_stage 3_3_place
