# Bank partition placement repair and legalization

source [file join [file dirname [info script]] settings.tcl]
open_stage 3_2_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffer the ports, and keep the buffers through every repair, so that no port meets logic directly
buffer_ports
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept through repair"

# Keep the output buffers of the bus with their stations in the north band. The placer keeps every
# cell that is not in a region's group out of the region, so a free output buffer would be pushed
# down into the channels. The input buffers stay free beside their south pins, where each drives the
# long wire up to its station; at the station end the wire from the pin alone would miss the slew limit.
set grouped 0
foreach bterm [$block getBTerms] {
  if {![string match rbn_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    foreach neighbour [[[$buffer findITerm A] getNet] getITerms] {
      set group [[$neighbour getInst] getGroup]
      if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} {
        $group addInst $buffer
        incr grouped
      }
    }
  }
}
puts "place: $grouped bus output buffers kept with their stations"

# Repair slew, load and fan-out, scan_en included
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
