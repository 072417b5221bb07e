# Bank partition final reports

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage 5_route

# Extract and time at the slow corner
extract_parasitics -ext_model_file $rc_rules
report_worst_slack -max > $reports/6_final_timing.txt
report_tns >> $reports/6_final_timing.txt
report_worst_slack -min >> $reports/6_final_timing.txt
report_checks -path_delay max -group_path_count 10 >> $reports/6_final_timing.txt
report_design_area

# Write the layout for sign-off and the netlist
save_stage 6_final
write_verilog $results/6_final.v

# Merge the cell layouts into the GDS; the SRAMs have abstracts only
write_gds -tech $platform/KLayout/asap7.lyt \
  -cells [list $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds] \
  -allow_empty {fakeram.*} $results/6_final.gds
