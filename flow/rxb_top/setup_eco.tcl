# Top setup ECO on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

# Load the slow and the fast corner, partitions included, and the extracted wires
open_stage_two_corners 5_4_trim
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign $north_end_adjustment layer adjustment
set_global_routing_layer_adjustment M2-M7 [expr {$layer_adjustment / 2}]
set_global_routing_region_adjustment \
  [list 0 [expr {([$die yMax] - $north_end * $dbu) / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -layer $layer -adjustment $adjustment
extract_two_corners $results/5_5_setup_in.spef

# Note every cell's place and master
set guards [guard_partition_pins]
remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# Take out the hold buffers that paths short of the setup margin can spare
# Run 31's path from port 3's take register to a port one-hot register had +8.0 ps on this extraction and
# -2.4 ps at sign-off, behind two hold buffers that left it 57.9 ps of hold at the fast corner. The setup
# repair with sizing alone changed no cell there. A hold buffer on a path within 15 ps of the clock goes
# where every path through it keeps the hold margin without the buffer's delay at the fast corner. One
# buffer goes at a time, and the timer is asked again before the next.
set eco_setup_margin 15
proc spare_hold_buffer {setup_margin} {
  set paths [find_timing_paths -path_delay max -corner SS -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_property $pin instance]
      if {$inst eq "" || [get_property $pin direction] ne "output"} continue
      set name [get_full_name $inst]
      if {![string match hold* $name] || ![string match BUF* [get_property $inst ref_name]]} continue
      set hold_path [lindex [find_timing_paths -through $pin -path_delay min -corner FF] 0]
      set arrivals {}
      foreach hold_point [get_property $hold_path points] {
        if {[get_property [get_property $hold_point pin] instance] eq $inst} {
          lappend arrivals [get_property $hold_point arrival]
        }
      }
      if {[llength $arrivals] != 2} {
        error "setup_eco: no arrival at both pins of $name on its hold path"
      }
      set delay [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
      set hold [get_property $hold_path slack]
      if {$hold - $delay >= $::hold_margin} {
        puts [format "setup_eco: %s goes, setup %.1f ps at %s, hold %.1f ps less %.1f ps" $name \
          [get_property $path slack] [get_full_name [get_property $path endpoint]] $hold $delay]
        return $name
      }
    }
  }
  return ""
}

set removed 0
set joined {}
while {[set name [spare_hold_buffer $eco_setup_margin]] ne ""} {
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    error "setup_eco: $name was removed before"
  }
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend joined [$net getName]
    }
  }
  remove_buffers $name
  incr removed
}
puts "setup_eco: $removed hold buffers removed"
report_worst_slack -max
report_worst_slack -min

# Take the wires off every net of a moved or resized cell, and route those nets again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $joined {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "setup_eco: $changed cells moved or changed, [dict size $touched] nets routed again"
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/5_5_setup_drc.rpt -verbose 1
check_antennas
release_partition_pins $guards

# Check slew on the new routes
source [file join [file dirname [info script]] slew.tcl]
extract_two_corners $results/5_5_setup.spef
puts "setup_eco: [llength [slew_pins $slew_limit]] pins over the slew limit on the extracted routes"

# Fill the rows again and tie the fill to the supplies
filler_placement $fillers
global_connect
check_placement

save_stage 5_5_setup
