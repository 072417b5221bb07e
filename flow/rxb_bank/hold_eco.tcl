# Bank partition slew and hold repair on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

# Repair hold at the slow and the fast corner together, on extracted wires. The global-route estimate
# of the long bus wires from the south pins is slower than extraction, so a bus input that passes hold
# there can miss it here. At the slow corner the clock skew between the north band and the mean
# arrival is largest, at the fast corner the cells are quickest.
define_corners SS FF
foreach hold_corner {SS FF} {
  foreach lib [corner_libs $hold_corner] {
    read_liberty -corner $hold_corner $lib
  }
}
read_db $results/5_route.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M5 0.15

# Note every cell's place, to find afterwards the nets whose pins were added or moved
remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# Repair slew and hold, and legalize the new buffers. The bus input wires from the buffers at the
# south pins up to the stations in the north band are the longest, and only extraction prices them right.
extract_parasitics -ext_model_file $rc_rules
write_spef $results/5_2_hold_in.spef
foreach hold_corner {SS FF} {
  read_spef -corner $hold_corner $results/5_2_hold_in.spef
}
report_worst_slack -min > $reports/5_2_hold.txt
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
report_worst_slack -min >> $reports/5_2_hold.txt
report_worst_slack -max >> $reports/5_2_hold.txt

# Take the wires off every net of a new or moved cell, and route those nets again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold_eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $reports/5_2_hold_drc.rpt -verbose 1

# Fill the rows again and tie the fill to the supplies
filler_placement $fillers
global_connect
check_placement

save_stage 5_2_hold
