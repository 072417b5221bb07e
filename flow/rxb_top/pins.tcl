# Top pins

source [file join [file dirname [info script]] settings.tcl]
open_stage 2_2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Sort the ports by edge
# Link ingress, credit return, clock, reset and scan face the link layer on the south edge, centred
# on the spine. The consumer ports face the network on the north edge, ports 0 and 1 west of the
# centre line and ports 2 and 3 east of it.
set south_pins {}
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^cons([0-3])_} $name -> port]} {
    if {$port < 2} {
      lappend west_pins $name
    } else {
      lappend east_pins $name
    }
  } else {
    lappend south_pins $name
  }
}
set centre [expr {$width / 2}]
set_io_pin_constraint -pin_names $south_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - $south_pin_span / 2}] [expr {$centre + $south_pin_span / 2}]]
set_io_pin_constraint -pin_names $west_pins -region [format "top:%.3f-%.3f" $north_pin_margin $centre]
set_io_pin_constraint -pin_names $east_pins -region [format "top:%.3f-%.3f" $centre [expr {$width - $north_pin_margin}]]
puts "pins: [llength $south_pins] south, [llength $west_pins] north-west, [llength $east_pins] north-east"

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layers -min_distance 0.096

save_stage 2_3_pins
