# Bank partition placement repair and legalization

source [file join [file dirname [info script]] settings.tcl]
open_stage 3_2_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fan-out, scan_en included
buffer_ports
repair_design
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

# Repair setup once before the clock tree, on the placement's wire estimate
repair_timing -setup -setup_margin $setup_margin

# Legalize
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

save_stage 3_3_place
