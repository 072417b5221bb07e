# Top routing

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage 4_cts

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the north end's M2 adjustment of the placement, and half its general one
# The repairs on global routes add some 12,000 buffers, and with 10% of every layer held back the
# reroute ends a few tracks short in the north end.
lassign $north_end_adjustment layer adjustment
set_global_routing_layer_adjustment M2-M7 [expr {$layer_adjustment / 2}]
set_global_routing_region_adjustment \
  [list 0 [expr {([$die yMax] - $north_end * $dbu) / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -layer $layer -adjustment $adjustment

# Keep the read buses straight on M5 across the channels
# Each bus bit runs from a partition's north pin to the same bit's south pin of the partition above, at
# the same x. Left free, the global router lifts these nets to M6 and M7 where the channel's edge gcells
# look full, and the detailed router cannot fit two via stacks a bit at the 48 nm pin pitch.
set channel_pins {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} continue
  set pins {}
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne $bank_master} break
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[llength $pins] == 2 && [llength [lsearch -all -glob $pins */rbn_*]] == 1 && [llength [lsearch -all -glob $pins */rbs_*]] == 1} {
    lappend channel_pins [lindex $pins 0]
  }
}
set channel_nets [get_nets -of_objects [get_pins $channel_pins]]
puts "route: [llength $channel_nets] read-bus nets kept on M5 across the channels"
set_net_routing -layers M5 $channel_nets

# Guard the partitions' pins from vias
set guards [guard_partition_pins]

# Route globally, with no overflow allowed
global_route -congestion_report_file $reports/5_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_1_grt_timing.txt
report_tns >> $reports/5_1_grt_timing.txt
report_worst_slack -min >> $reports/5_1_grt_timing.txt

# Repair on the global routes and reroute what the repair touched
# repair_design is left out here: on global routes it buffers every net into or over the partitions
# against crosstalk (27,000 buffers), which no limit asks for and which overflows the north end. On the
# placement estimate it finds almost nothing here (4 buffers in run 21), since the slew misses show only
# on extracted wires.
# Setup repair here skips its buffering moves. With them it inserted 6,235 buffers for 7 ps of WNS and a
# worse TNS (run 30a), and their reroute overflowed the foot of the north end by 330,650 against 46,073 in
# run 29, which put the read buses into port 0's output stage at -248 ps. Without them it still inserts
# about 1,100 buffers by its other moves, and the reroute's overflow was 75,945 (run 30b).
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_timing -hold -hold_margin $hold_margin

detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_congestion_repair.rpt

# Strengthen the buffers of slow edges on the global routes, 20% under the slew limit
# At 10% the output ECO found 111 pins over the limit on the extracted routes, 95 of them on BUFx3 nets of
# about 90 um that cross the spine at the foot of the north end, where the detailed router's detours do not
# show on the global routes. Rerouting that many nets there left the ECO's router at 11,487 violations
# (runs/2026-12-23-top-relayout).
source [file join [file dirname [info script]] slew.tcl]
set slew_margin 0.20
estimate_parasitics -global_routing
set over [slew_pins $slew_limit]
set near [slew_pins [expr {(1.0 - $slew_margin) * $slew_limit}]]
set drivers [stronger_drivers $near]
puts "route: [llength $over] pins over the slew limit on global routes, [llength $near] within [expr {round($slew_margin * 100)}]% of it, [dict size $drivers] buffers to strengthen"
global_route -start_incremental
set touched [strengthen $drivers 0]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_congestion_slew.rpt
estimate_parasitics -global_routing
puts "route: [llength $touched] nets routed again, [llength [slew_pins $slew_limit]] pins over the slew limit after"

estimate_parasitics -global_routing
report_worst_slack -max >> $reports/5_1_grt_timing.txt
report_tns >> $reports/5_1_grt_timing.txt
report_worst_slack -min >> $reports/5_1_grt_timing.txt
report_checks -path_delay max -group_path_count 10 > $reports/5_1_grt_paths.txt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
write_def $results/5_1_global_route.def

# Protect long nets against antenna faults
repair_antennas

# Route in detail
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas
release_partition_pins $guards

# Fill the rows and tie the fill to the supplies
filler_placement $fillers
global_connect
check_placement

save_stage 5_route
