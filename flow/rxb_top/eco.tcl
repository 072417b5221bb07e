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
for {set pass 1} {$pass <= 3} {incr pass} {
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
  if {![llength $pins]} break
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
}
release_partition_pins $guards

# Fill the rows again and tie the fill to the supplies
filler_placement $fillers
global_connect
check_placement

save_stage 5_3_eco
