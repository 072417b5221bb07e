# Top output ECO on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage 5_2_hold
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign $north_end_adjustment layer adjustment
set_global_routing_layer_adjustment M2-M7 [expr {$layer_adjustment / 2}]
set_global_routing_region_adjustment \
  [list 0 [expr {([$die yMax] - $north_end * $dbu) / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -layer $layer -adjustment $adjustment
set guards [guard_partition_pins]
remove_fillers

# Find the hold buffers in front of the consumer outputs
# The hold repair times the outputs against the mean clock of the top's own registers. Sign-off reads
# the layout flat, where the partitions' registers set the mean, and there the consumer outputs keep
# over 30 ps of hold at the fast corner without these buffers while they miss setup at the slow corner
# (runs/2026-12-20-top-signoff). Each chain of hold buffers between an output buffer and its port goes.
set removed {}
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^cons[0-3]_(data|vc|type|err|valid)} $name]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} break
    lappend removed [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  lappend ports $name
}
puts "eco: [llength $removed] hold buffers in front of [llength $ports] consumer outputs"
if {![llength $ports]} {
  error "eco: no consumer output found"
}

# Remove them and route the joined nets again; where the hold repair put none there, nothing is removed
lassign [split $signal_layers -] bottom top
if {[llength $removed]} {
  foreach name $removed {
    if {[$block findInst $name] eq "NULL"} {
      error "eco: $name not found"
    }
  }
  global_route -start_incremental
  remove_buffers {*}$removed
  set touched 0
  foreach name $ports {
    set net [[$block findBTerm $name] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "eco: $touched nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/5_3_eco_drc.rpt -verbose 1
  check_antennas
}

# Strengthen the buffers of the edges still over the slew limit on the extracted routes, with every other
# cell held in place, and route their nets again. A net whose driver is no buffer, such as a partition's
# read-bus output, is routed again as it stands: the router had taken one such net of 39 um over 274 um,
# down across the partition and back, and alone it took 43 um.
source [file join [file dirname [info script]] slew.tcl]
proc slew_pass {pass} {
  global block rc_rules results reports bottom top slew_limit
  extract_parasitics -ext_model_file $rc_rules
  write_spef $results/5_3_eco_slew.spef
  read_spef $results/5_3_eco_slew.spef
  set pins [slew_pins $slew_limit]
  set drivers [stronger_drivers $pins]
  set nets {}
  foreach name $pins {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    dict set nets [$net getName] $net
  }
  puts "eco: pass $pass, [llength $pins] pins over the slew limit on the extracted routes, [dict size $drivers] buffers to strengthen"
  if {![llength $pins]} {
    return 0
  }
  global_route -start_incremental
  foreach net [strengthen $drivers 1] {
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: pass $pass, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/5_3_eco_slew${pass}_drc.rpt -verbose 1
  check_antennas
  return [llength $pins]
}
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[slew_pass $pass] == 0} break
}

# Buffer the nets that are still over the limit and have no buffer to strengthen
# On run 30c seven read-bus nets of the two northmost partitions, each from a partition output to one gate
# in the north end, came out of the passes above at 325 to 375 ps: the partition's output driver cannot be
# made stronger, and routing them again did not shorten them. On run 30e a BUFx16f, the strongest buffer,
# still gave 324 ps at its one load. Each such net with one load gets a buffer halfway between its driver
# and its load, so that each half carries half the wire. Every other cell is held in place.
proc halve_pass {} {
  global block rc_rules results reports bottom top slew_limit dbu
  extract_parasitics -ext_model_file $rc_rules
  write_spef $results/5_3_eco_slew.spef
  read_spef $results/5_3_eco_slew.spef
  set halved {}
  foreach name [slew_pins $slew_limit] {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[regexp {^(BUF\w+?)_ASAP7_75t_} [$master getName] -> kind] && [dict exists $::stronger_buffers $kind]} continue
    lassign [$driver getAvgXY] found_driver x0 y0
    set load [lsearch -inline -not [$net getITerms] $driver]
    lassign [$load getAvgXY] found_load x1 y1
    if {!$found_driver || !$found_load} {
      error "eco: no pin position on net [$net getName]"
    }
    lappend halved [list $name [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] [$net getName]]
  }
  puts "eco: [llength $halved] nets over the slew limit without a buffer to strengthen get a buffer halfway"
  if {![llength $halved]} {
    return
  }
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set nets {}
  foreach entry $halved {
    lassign $entry name x y net_name
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $name] -location [list $x $y] \
      -buffer_name slew_half -net_name slew_half
    set out [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    dict set nets $net_name [$block findNet $net_name]
    dict set nets [$out getName] $out
  }
  detailed_placement
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets routed again around the new buffers"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/5_3_eco_half_drc.rpt -verbose 1
  check_antennas
}

# Halve, then strengthen the new buffers' neighbours that the reroute takes over the limit (three pins of
# up to 332 ps on run 30d), until no pin is left or after three rounds
for {set pass 4} {$pass <= 6} {incr pass} {
  halve_pass
  if {[slew_pass $pass] == 0} break
}
extract_parasitics -ext_model_file $rc_rules
write_spef $results/5_3_eco_slew.spef
read_spef $results/5_3_eco_slew.spef
puts "eco: [llength [slew_pins $slew_limit]] pins over the slew limit on the extracted routes at the end"
release_partition_pins $guards

# Fill the rows again and tie the fill to the supplies
filler_placement $fillers
global_connect
check_placement

save_stage 5_3_eco
