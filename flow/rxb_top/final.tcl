# Top final reports

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage 5_5_setup

# Write the layout for sign-off and the netlist before extraction
save_stage 6_final
write_verilog $results/6_final.v

# Extract and time at the slow corner; the timer sees the extraction only through the SPEF
extract_parasitics -ext_model_file $rc_rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_worst_slack -max > $reports/6_final_timing.txt
report_tns >> $reports/6_final_timing.txt
report_worst_slack -min >> $reports/6_final_timing.txt
report_checks -path_delay max -group_path_count 10 >> $reports/6_final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_final_timing.txt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
