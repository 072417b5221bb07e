# Bank partition routing

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage 4_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M5 0.15

# Route globally and repair on its parasitics
global_route -congestion_report_file $reports/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Route in detail
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $reports/5_route_drc.rpt
filler_placement $fillers
check_placement

save_stage 5_route
