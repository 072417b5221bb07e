# Top clock trim on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

# Load the slow and the fast corner, partitions included, and the extracted wires
open_stage_two_corners 5_3_eco
extract_two_corners $results/5_4_trim.spef

# Trim the partition clock pins' balance by threshold voltage, with the wires unchanged
source [file join [file dirname [info script]] clock_balance.tcl]
trim_clock_pins

save_stage 5_4_trim
