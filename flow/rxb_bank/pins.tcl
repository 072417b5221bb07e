# Bank partition pins

source [file join [file dirname [info script]] settings.tcl]
open_stage 2_2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Find the SRAM columns, where M3 is blocked and only M5 crosses
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box xMax]) / $dbu + $macro_halo}]]
  }
}
proc over_sram {x} {
  foreach column $::columns {
    if {$x > [lindex $column 0] && $x < [lindex $column 1]} {
      return 1
    }
  }
  return 0
}

# Keep the pins off the M5 straps of the power grid
proc under_strap {x} {
  set start [expr {$::strap_pitch / 4}]
  set span [expr {2 * $::strap_width + $::strap_spacing + 0.1}]
  set into [expr {fmod($x - $start + 0.05, $::strap_pitch)}]
  expr {$into >= 0 && $into < $span}
}

# List the vertical pin places west to east: every M5 track over the SRAMs, where the bus crosses
# straight, and every other track of M3 and M5 east of them. The SRAM channels are left to the
# SRAMs' own wires.
set east_of_srams [expr {[tcl::mathfunc::max {*}[lmap column $columns { lindex $column 1 }]] + 1.0}]
set places {}
for {set x 0.012} {$x < $width - 1.0} {set x [expr {$x + 0.048}]} {
  if {[under_strap $x]} continue
  if {[over_sram $x] || ($x > $east_of_srams && round(($x - 0.012) / 0.048) % 2 == 0)} {
    lappend places [list $x M5]
  }
}
for {set x 0.045} {$x < $width - 1.0} {set x [expr {$x + 0.072}]} {
  if {$x > $east_of_srams} {
    lappend places [list $x M3]
  }
}
set places [lsort -real -index 0 $places]

# Order the bus bits west to east: word by word, the four buses' bit j side by side, then the tags
set bits {}
for {set word 0} {$word < 4} {incr word} {
  for {set bit 0} {$bit < 128} {incr bit} {
    for {set bus 0} {$bus < 4} {incr bus} {
      lappend bits [list data [expr {512 * $bus + 128 * $word + $bit}]]
    }
  }
}
for {set bus 0} {$bus < 4} {incr bus} {
  lappend bits [list valid $bus]
  for {set bit 0} {$bit < 4} {incr bit} { lappend bits [list vc [expr {4 * $bus + $bit}]] }
  for {set bit 0} {$bit < 2} {incr bit} { lappend bits [list type [expr {2 * $bus + $bit}]] }
  for {set bit 0} {$bit < 2} {incr bit} { lappend bits [list err [expr {2 * $bus + $bit}]] }
}
if {[llength $places] < [llength $bits]} {
  error "pins: [llength $places] places for [llength $bits] read-bus bits"
}

# Spread the bits evenly over the places, each north pin exactly above its south pin
set step [expr {double([llength $places]) / [llength $bits]}]
lassign $pin_size pin_width pin_depth
set index 0
foreach entry $bits {
  lassign $entry field bit
  lassign [lindex $places [expr {int($index * $step)}]] x layer
  place_pin -pin_name "rbs_$field\[$bit\]" -layer $layer -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size $pin_size
  place_pin -pin_name "rbn_$field\[$bit\]" -layer $layer -location [list $x [expr {$height - $pin_depth / 2}]] \
    -pin_size $pin_size
  incr index
}
puts [format "pins: %d read-bus bits on %d places, one in %.2f" [llength $bits] [llength $places] $step]

# Place the spine-side pins on the east edge in M4
set spine_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match rb* $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    lappend spine_pins $name
  }
}
set_io_pin_constraint -pin_names $spine_pins -region right:*
place_pins -hor_layers $spine_layer -ver_layers [lindex $bus_layers 0] -min_distance 0.096
puts "pins: [llength $spine_pins] spine pins on the east edge"

save_stage 2_3_pins
