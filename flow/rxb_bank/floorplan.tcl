# Bank partition floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the netlist
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $results/synth.v
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl

# Measure the synthesized area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Add what layout will add to the synthesized cells: scan twins, port buffers, and an allowance for
# repair, hold and clock-tree buffers measured on this partition, so that the routed layout sits at
# the planned utilization
set db [ord::get_db]
set grid 0.432
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_([RL])$} [$master getName] -> kind vt]} {
    set twin [$db findMaster "[dict get $scan_map $kind]_ASAP7_75t_$vt"]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set buffer [$db findMaster $port_buffer]
set port_area [expr {[llength [$block getBTerms]] * double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set layout_area [expr {($cell_area + $scan_growth + $port_area) * (1.0 + $repair_allowance)}]

# Size the outline at the planned utilization, 3:2 and wider than tall
set core_area [expr {($layout_area + $macro_area) / $utilization}]
set height [expr {round(sqrt($core_area / $aspect) / 4.32) * 4.32}]
set width [expr {$height * $aspect}]
puts [format "floorplan: synthesized cells %.1f um2, scan %.1f, port buffers %.1f, repair allowance %.0f%%" \
  $cell_area $scan_growth $port_area [expr {100.0 * $repair_allowance}]]
puts [format "floorplan: cells at layout %.1f um2, macros %.1f um2, outline %.3f x %.3f um (%.3f:1), utilization %.1f%%" \
  $layout_area $macro_area $width $height [expr {$width / $height}] \
  [expr {100.0 * ($layout_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform/openRoad/make_tracks.tcl

# Find the SRAMs by master
set data_rams {}
set meta_rams {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $data_master} {
    lappend data_rams $inst
  } elseif {$name eq $meta_master} {
    lappend meta_rams $inst
  }
}
set data_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_rams]
if {[llength $data_rams] != 4 || [llength $meta_rams] != 1} {
  error "floorplan: expected 4 $data_master and 1 $meta_master, found [llength $data_rams] and [llength $meta_rams]"
}
set ram_width [expr {double([[[lindex $data_rams 0] getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[[lindex $data_rams 0] getMaster] getHeight]) / $dbu}]
set meta_height [expr {double([[[lindex $meta_rams 0] getMaster] getHeight]) / $dbu}]

# Place the data SRAM pairs, pins facing each pair's channel and turned upside down, so that the read
# data pins lie at the top beside the bus stations and the address and write pins below them
set ram_y $south_band
set channel [expr {ceil($channel_width / $grid) * $grid}]
set places [list \
  [list 0.0 R180] \
  [list [expr {$ram_width + $channel}] MX] \
  [list [expr {2 * $ram_width + $channel}] R180] \
  [list [expr {3 * $ram_width + 2 * $channel}] MX]]
foreach inst $data_rams place $places {
  lassign $place x orient
  place_macro -macro_name [$inst getName] -location [list $x $ram_y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at $x $ram_y $orient"
}

# Place the meta SRAM between the pairs and the spine-side logic, pins facing east
set meta [lindex $meta_rams 0]
set meta_x [expr {4 * $ram_width + 2 * $channel}]
set meta_y [expr {$ram_y + round(($ram_height - $meta_height) / 2 / 2.16) * 2.16}]
place_macro -macro_name [$meta getName] -location [list $meta_x $meta_y] -orientation R180
$meta setPlacementStatus FIRM
puts "floorplan: [$meta getName] at $meta_x $meta_y R180"

# Keep cells off a halo around every SRAM
proc um {value} {
  return [expr {round($value * $::dbu)}]
}
foreach inst [concat $data_rams $meta_rams] {
  set box [$inst getBBox]
  set halo [um $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep the bus stations in the north band, each data word's above its SRAM and its side of the
# channel, where the word's pins and decoder lie, and the tags east of the pairs
set band_bottom [expr {$ram_y + $ram_height + $macro_halo + 0.5}]
set spans {}
foreach {west east} $data_rams {
  set middle [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  lappend spans [list [[$west getBBox] xMin] $middle] [list $middle [[$east getBBox] xMax]]
}
lappend spans [list [[$east getBBox] xMax] [um $width]]
set station_groups {}
foreach span $spans name {word0 word1 word2 word3 tags} {
  set region [odb::dbRegion_create $block stations_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [lindex $span 0] [um $band_bottom] [lindex $span 1] [um $height]
  lappend station_groups [odb::dbGroup_create $region stations_$name]
}

# Put each station register in its group with its input gate and output inverter. Left free, the
# placer pulls the gates down beside the decoders, and the bus wire from the south pin then rises
# through the channel.
set stations 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $station_pattern $name] || ![[$inst getMaster] isSequential]} continue
  if {[regexp {north_data\\?\[([0-9]+)\\?\]} $name -> bit]} {
    set group [lindex $station_groups [expr {$bit / 128}]]
  } else {
    set group [lindex $station_groups end]
  }
  $group addInst $inst
  incr stations
  foreach pin {D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {$cell eq $inst || [$master isSequential] || [$cell getGroup] ne "NULL"} continue
      if {($pin eq "D" && [$iterm isOutputSignal]) || ($pin eq "QN" && [string match INV* [$master getName]])} {
        $group addInst $cell
      }
    }
  }
}
puts "floorplan: $stations bus station registers kept in the north band above y $band_bottom"
foreach group $station_groups {
  puts "floorplan: [$group getName] holds [llength [$group getInsts]] cells"
}

# Remove the rows along the north and south edges. The power grid reaches the rails on the die's
# edges only at the east end, so a cell there would see a drop that grows to the west.
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

# Insert taps and end caps, rows ending just outside the halo
set row_halo [expr {$macro_halo + 0.5}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo

# Report and save
report_design_area
save_stage 2_1_floorplan
