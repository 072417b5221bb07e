# Top routing

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage 4_cts

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the placement's adjustments, the north end's M2 included
lassign $north_end_adjustment layer adjustment
set_global_routing_layer_adjustment M2-M7 $layer_adjustment
set_global_routing_region_adjustment \
  [list 0 [expr {([$die yMax] - $north_end * $dbu) / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -layer $layer -adjustment $adjustment

# Route globally and repair on its parasitics
global_route -congestion_report_file $reports/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_global_route_wns.txt
report_tns >> $reports/5_global_route_wns.txt
report_worst_slack -min >> $reports/5_global_route_wns.txt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
write_def $results/5_1_global_route.def

# Route in detail
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/5_route_drc.rpt
filler_placement $fillers
check_placement

save_stage 5_route
