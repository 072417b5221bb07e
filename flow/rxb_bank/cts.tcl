# Bank partition clock tree

source [file join [file dirname [info script]] settings.tcl]
open_stage 3_3_place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M2 M3 M4 M5}

# Take the SRAM clock pins off the clock net so that the tree builder does not give them a macro tree
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# Build the tree with leaves of at most 16 registers, so that the dense station rows in the north band
# still get sharp clock edges at the typical corner
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size 16

# Give each SRAM a leaf buffer of its own beside its clock pin, fed from the net that feeds the leaf
# buffer of its nearest register, so that the SRAM is clocked at the registers' latency
set db [ord::get_db]
foreach entry $sram_clocks {
  lassign $entry pin root
  set sram [$pin getInst]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set leaf_net [[$best findITerm CLK] getNet]
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set name [string map {. _ / _ \\ ""} [$sram getName]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set side [expr {[$sram getOrient] in {MY R180} ? 1 : -1}]
  $buffer setLocation [expr {$x + $side * round(2.0 * [$block getDefUnits])}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$sram getName]/clk on [$buffer getName], fed from [$parent_net getName]"
}
global_connect
detailed_placement

# Time against the built tree, budgets from the mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Repair setup, then hold at the fast corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.txt
report_worst_slack -max > $reports/4_cts_wns.txt
report_tns >> $reports/4_cts_wns.txt
report_worst_slack -min >> $reports/4_cts_wns.txt
report_checks -path_delay max -group_path_count 10 > $reports/4_cts_paths.txt
report_design_area
report_worst_slack -max
report_worst_slack -min

save_stage 4_cts
