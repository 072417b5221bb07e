# Bank partition routing

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage 4_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M5 0.15

# Route globally. Under the east SRAM column the write data cross in the south band, where the global
# router can end above its adjusted capacity, though with free tracks underneath, so the detailed
# router is left to close it.
global_route -allow_congestion -congestion_report_file $reports/5_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_1_grt_timing.txt
report_tns >> $reports/5_1_grt_timing.txt
report_worst_slack -min >> $reports/5_1_grt_timing.txt

# Repair on the global routes and reroute what the repair touched
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max >> $reports/5_1_grt_timing.txt
report_tns >> $reports/5_1_grt_timing.txt
report_worst_slack -min >> $reports/5_1_grt_timing.txt
report_design_area

# Protect long nets against antenna faults, where the kit's LEF states rules
repair_antennas

# Route in detail
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas

# Fill the rows and tie the fill to the supplies
filler_placement $fillers
global_connect
check_placement

save_stage 5_route
