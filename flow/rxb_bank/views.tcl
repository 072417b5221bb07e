# Bank partition abstract for the top

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
open_stage $stage
set views $results/views
file mkdir $views

# Extract the routed layout at this session's one corner, or estimate an unrouted one
if {$stage eq "6_final"} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write the timing view of this corner and, once, the LEF
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
