# Top clock tree

source [file join [file dirname [info script]] settings.tcl]
open_stage 3_3_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Build the trunk up the spine and the trees of the top's registers
# The partition clock gates already stand beside their partitions' clock pins, so each gated branch
# is one short net.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable
detailed_placement

# Time against the built tree, budgets from the mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Repair setup, then hold
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.txt
report_worst_slack -max > $reports/4_cts_wns.txt
report_tns >> $reports/4_cts_wns.txt
report_worst_slack -min >> $reports/4_cts_wns.txt
report_checks -path_delay max -group_path_count 10 > $reports/4_cts_paths.txt
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage 4_cts
