# Top global placement

source [file join [file dirname [info script]] settings.tcl]
open_stage 2_4_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Place with timing and routability in view
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Report slow-corner timing after global placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -max > $reports/3_1_gplace_wns.txt
report_tns > $reports/3_1_gplace_tns.txt

save_stage 3_1_gplace
