# Bank partition global placement

source [file join [file dirname [info script]] settings.tcl]
open_stage 2_4_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Place with timing and routability in view
global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_gplace
