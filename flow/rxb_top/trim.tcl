# Top clock trim on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

# Load the slow and the fast corner, partitions included, and the extracted wires
define_corners SS FF
foreach trim_corner {SS FF} {
  foreach lib [concat [corner_libs $trim_corner] [list [bank_lib $trim_corner]]] {
    read_liberty -corner $trim_corner $lib
  }
}
read_db $results/5_3_eco.odb
read_sdc $sdc_file
read_rc
extract_parasitics -ext_model_file $rc_rules
write_spef $results/5_4_trim.spef
foreach corner {SS FF} {
  read_spef -corner $corner $results/5_4_trim.spef
}

# Trim the partition clock pins' balance by threshold voltage, with the wires unchanged
source [file join [file dirname [info script]] clock_balance.tcl]
trim_clock_pins

save_stage 5_4_trim
