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

# Find the data SRAMs in word order and the edges of each pair, split at the middle of its channel
set data_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $data_master} {
    lappend data_rams $inst
  }
}
set data_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_rams]
set spans {}
foreach {west east} $data_rams {
  set left [expr {double([[$west getBBox] xMin]) / $dbu}]
  set right [expr {double([[$east getBBox] xMax]) / $dbu}]
  set middle [expr {(double([[$west getBBox] xMax]) + [[$east getBBox] xMin]) / 2 / $dbu}]
  lappend spans [list $left $middle] [list $middle $right]
}
set east_of_pairs [lindex $spans end 1]

# List the pin places of a span west to east, all on M5 so that a mirrored copy of the partition
# keeps every pin on track: a share of the tracks over an SRAM, so that the power straps and other
# vertical wires keep the rest, and every track elsewhere
proc span_places {left right} {
  set places {}
  set first [expr {int(ceil(($left - 0.012) / 0.048))}]
  for {set track $first} {0.012 + 0.048 * $track < $right} {incr track} {
    set x [expr {0.012 + 0.048 * $track}]
    if {[under_strap $x] || $x < $::pin_edge_margin || $x > $::width - $::pin_edge_margin} continue
    if {![over_sram $x] || ($track % 5) in $::sram_pin_tracks} {
      lappend places [list $x M5]
    }
  }
  return $places
}

# Take count places of a span: every SRAM place, and the channel places evenly spread
proc pick_places {places count} {
  set sram {}
  set channel {}
  foreach place $places {
    if {[over_sram [lindex $place 0]]} {
      lappend sram $place
    } else {
      lappend channel $place
    }
  }
  set wanted [expr {$count - [llength $sram]}]
  if {$wanted > [llength $channel]} {
    error "pins: $count pins for [llength $places] places in a span"
  }
  set picked $sram
  set step [expr {double([llength $channel]) / max($wanted, 1)}]
  for {set i 0} {$i < $wanted} {incr i} {
    lappend picked [lindex $channel [expr {int(($i + 0.5) * $step)}]]
  }
  lsort -real -index 0 $picked
}

# Put each data word above its SRAM and its half of the channel, where its decoder lies, with the
# four buses' bit j side by side so that the corrected bit rises straight to its four stations
set pins {}
for {set word 0} {$word < 4} {incr word} {
  set bits {}
  for {set bit 0} {$bit < 128} {incr bit} {
    for {set bus 0} {$bus < 4} {incr bus} {
      lappend bits [list data [expr {512 * $bus + 128 * $word + $bit}]]
    }
  }
  lassign [lindex $spans $word] left right
  set places [pick_places [span_places $left $right] [llength $bits]]
  foreach entry $bits place $places {
    lappend pins [concat $entry $place]
  }
  set over 0
  foreach place $places {
    incr over [over_sram [lindex $place 0]]
  }
  puts [format "pins: word %d on x %.2f to %.2f, %d of them over its SRAM" $word \
    [lindex $places 0 0] [lindex $places end 0] $over]
}

# Put the tags east of the SRAMs, beside the meta word decoder on the spine side
set bits {}
for {set bus 0} {$bus < 4} {incr bus} {
  lappend bits [list valid $bus]
  for {set bit 0} {$bit < 4} {incr bit} { lappend bits [list vc [expr {4 * $bus + $bit}]] }
  for {set bit 0} {$bit < 2} {incr bit} { lappend bits [list type [expr {2 * $bus + $bit}]] }
  for {set bit 0} {$bit < 2} {incr bit} { lappend bits [list err [expr {2 * $bus + $bit}]] }
}
set places {}
foreach place [span_places [expr {$east_of_pairs + $macro_halo}] [expr {$width - 1.0}]] {
  if {![over_sram [lindex $place 0]]} {
    lappend places $place
  }
}
set step [expr {double([llength $places]) / [llength $bits]}]
set index 0
foreach entry $bits {
  lappend pins [concat $entry [lindex $places [expr {int(($index + 0.5) * $step)}]]]
  incr index
}

# Place each north pin exactly above its south pin
lassign $pin_size pin_width pin_depth
foreach pin $pins {
  lassign $pin field bit x layer
  place_pin -pin_name "rbs_$field\[$bit\]" -layer $layer -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size $pin_size
  place_pin -pin_name "rbn_$field\[$bit\]" -layer $layer -location [list $x [expr {$height - $pin_depth / 2}]] \
    -pin_size $pin_size
}
puts "pins: [llength $pins] read-bus bits placed"

# Keep the stations of every few bits in a slice of the north band right above their pins, so that
# the placer cannot crowd them over the channels, next to the decoders. Slices meet halfway between
# neighbouring pins.
set ram_top 0
set station_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $data_master} {
    set ram_top [expr {max($ram_top, [[$inst getBBox] yMax])}]
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && [string match stations_* [$group getName]] && [[$inst getMaster] isSequential]
      && [regexp {g_bus\\?\[([0-9])\\?\]\.u_station\.north_([a-z]+)(\\?\[([0-9]+)\\?\])?} [$inst getName] -> bus field - index]} {
    set cells [list $inst]
    foreach pin {D QN} {
      foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        set cell [$iterm getInst]
        if {$cell ne $inst && [$cell getGroup] eq $group && $cell ni $cells} {
          lappend cells $cell
        }
      }
    }
    dict set station_cells $field/$bus/[expr {$index eq "" ? 0 : $index}] $cells
  }
}
set band_bottom [expr {$ram_top + round(($macro_halo + 0.5) * $dbu)}]
set widths {data 512 vc 4 type 2 err 2 valid 1}

set slices {}
for {set first 0} {$first < 2048} {incr first [expr {4 * $station_slice_bits}]} {
  lappend slices [lrange $pins $first [expr {$first + 4 * $station_slice_bits - 1}]]
}
lappend slices [lrange $pins 2048 end]
set west 0
set slice_index 0
foreach slice $slices next [concat [lrange $slices 1 end] [list {}]] {
  if {[llength $next]} {
    set east [expr {round(([lindex $slice end 2] + [lindex $next 0 2]) / 2 * $dbu)}]
  } else {
    set east [$die xMax]
  }
  set region [odb::dbRegion_create $block station_slice$slice_index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $band_bottom $east [$die yMax]
  set group [odb::dbGroup_create $region station_slice$slice_index]
  foreach pin $slice {
    lassign $pin field bit
    set size [dict get $widths $field]
    foreach cell [dict get $station_cells $field/[expr {$bit / $size}]/[expr {$bit % $size}]] {
      [$cell getGroup] removeInst $cell
      $group addInst $cell
    }
  }
  set west $east
  incr slice_index
}
puts "pins: stations kept above their pins in $slice_index slices of the north band"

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
