# Top power grid

source [file join [file dirname [info script]] settings.tcl]
open_stage 2_3_pins

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# Rails on M1 and M2 follow the rows of the spine and the ends, and M3 straps take them up to the
# mesh. M3 is used because the channels' read-bus wires run on M5.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
lassign $cell_strap layer width spacing pitch
add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers [list M2 $layer]

# Build the mesh from M6 to M9
# M6 and M7 cross the partitions and meet their M5 straps. M6 stays sparse because the north-end
# crossing runs on it over rows 2 and 3. M8 and M9 spread the current from the bumps on M9.
foreach {layer width spacing pitch offset} $mesh {
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid top -layers [list [lindex $cell_strap 0] M6]
# Spread the V6 cuts to 0.34 um and the V8 cuts to 0.114 um, because pdngen's default arrays break
# the kit's cut spacing there
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M5 straps from M6
define_pdn_grid -macro -cells $bank_master -name partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {M5 M6}

# Keep the cell straps out of the channels
# The read buses cross the channels as straight M3 and M5 wires from pin to pin, so the straps are
# held out of the channels by temporary obstructions, which are removed after the grid is built.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set straps [[ord::get_db_tech] findLayer [lindex $cell_strap 0]]
set keepouts {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getBBox]
  }
}
foreach lower $banks {
  foreach upper $banks {
    if {[$upper xMin] == [$lower xMin] && [$upper yMin] > [$lower yMax] && [$upper yMin] - [$lower yMax] <= $channel_limit * $dbu} {
      lappend keepouts [odb::dbObstruction_create $block $straps [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    }
  }
}
puts "pdn: [llength $keepouts] channels kept clear of [lindex $cell_strap 0] straps"

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# List the bump feed points
# Bumps sit on every other M9 strap of each rail and one bump pitch apart along it, so that each
# rail has a bump every 50.4 um both ways. Sign-off takes these points as the grid's sources.
set die [$block getDieArea]
set top_layer [lindex $mesh end-4]
set out [open $reports/bumps.txt w]
foreach net_name {VDD VSS} {
  set centres {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $top_layer} continue
      if {[$box getDY] < [$die dy] / 2} continue
      lappend centres [$box xCenter]
    }
  }
  set count 0
  foreach x [lsort -integer -unique $centres] position [lsearch -all [lsort -integer -unique $centres] *] {
    if {$position % 2 != 0} continue
    for {set y [expr {$bump_pitch / 2}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
      puts $out [format "%s %s %.3f %.3f" $net_name $top_layer [expr {double($x) / $dbu}] $y]
      incr count
    }
  }
  puts "pdn: $count bumps on $net_name"
}
close $out

save_stage 2_4_pdn
