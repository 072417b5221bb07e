# Bank floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(RESULTS)]} {
  set ::env(RESULTS) $root/build/rxb_bank
}
set ::env(REPORTS) $::env(RESULTS)/reports
set ::env(SDC_FILE) $root/constraints/rxb_bank.sdc
source $root/flow/rxb_bank/settings.tcl

set def_file $results/3_3_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
if {![file exists $def_file]} {
  puts "check_floorplan: FAIL, no layout at $def_file"
  exit 1
}

set failures 0
proc verdict {name ok detail} {
  puts [format "check_floorplan: %-4s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
puts "check_floorplan: $def_file, outline $width x $height um"

# Outline 3:2, wider than tall, within 1%
set ratio [expr {$width / $height}]
verdict outline [expr {abs($ratio - $aspect) <= 0.01 * $aspect}] [format "%.3f:1 against %.2f:1" $ratio $aspect]

# Utilization 46% of the core, with 4 points for repair buffers and taps
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}
set core [$block getCoreArea]
set measured [expr {100.0 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
verdict utilization [expr {abs($measured - 100.0 * $utilization) <= 4.0}] \
  [format "%.1f%% against %.0f%% +/- 4" $measured [expr {100.0 * $utilization}]]

# SRAMs: pins facing the channel of their pair, meta SRAM facing the spine side
set data {}
set meta {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {$name eq $data_master} {
    lappend data [list [[$inst getBBox] xMin] [$inst getOrient] [$inst getName]]
  } elseif {$name eq $meta_master} {
    lappend meta [list [[$inst getBBox] xMin] [$inst getOrient] [$inst getName]]
  }
}
proc pin_side {orient} {
  if {$orient in {MY R180}} {
    return east
  } elseif {$orient in {R0 MX}} {
    return west
  }
  return other
}
set data [lsort -integer -index 0 $data]
set orients [lmap entry $data { lindex $entry 1 }]
set sides [lmap orient $orients { pin_side $orient }]
verdict data_srams [expr {[llength $data] == 4 && $sides eq {east west east west}}] "west to east $orients, pins $sides"
set meta_x [lindex $meta 0 0]
verdict meta_sram [expr {[llength $meta] == 1 && [pin_side [lindex $meta 0 1]] eq "east" && $meta_x > [lindex $data end 0]}] \
  "[lindex $meta 0 2] [lindex $meta 0 1]"

# Keep-outs: a hard blockage around every SRAM, and no cell inside it
set halo [expr {round($macro_halo * $dbu)}]
set covered 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area_box [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && [$area_box xMin] <= [$box xMin] - $halo && [$area_box yMin] <= [$box yMin] - $halo
        && [$area_box xMax] >= [$box xMax] + $halo && [$area_box yMax] >= [$box yMax] + $halo} {
      incr covered
      break
    }
  }
}
set intruders 0
foreach inst $cells {
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
verdict keepouts [expr {$covered == [llength $macros] && $intruders == 0}] \
  "$covered of [llength $macros] SRAMs with a ${macro_halo} um halo, $intruders cells inside"

# Pins: read buses on the south and north edges in M5, the rest on the east edge in M4
set wrong {}
set places {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name unplaced"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  if {[string match rbs_* $name]} {
    set ok [expr {$layer in $bus_layers && [$shape yMin] == [$die yMin]}]
  } elseif {[string match rbn_* $name]} {
    set ok [expr {$layer in $bus_layers && [$shape yMax] == [$die yMax]}]
  } else {
    set ok [expr {$layer eq $spine_layer && [$shape xMax] == [$die xMax]}]
  }
  if {!$ok} {
    lappend wrong "$name on $layer"
  }
  dict set places $name [list $x $layer]
}
verdict pin_sides [expr {![llength $wrong]}] "[llength $wrong] misplaced [lrange $wrong 0 4]"

# Bus alignment: each north pin exactly above its south pin, on the same layer
set misaligned {}
dict for {name place} $places {
  if {[string match rbs_* $name]} {
    set north rbn_[string range $name 4 end]
    if {![dict exists $places $north] || [dict get $places $north] ne $place} {
      lappend misaligned $name
    }
  }
}
verdict bus_alignment [expr {![llength $misaligned]}] "[llength $misaligned] south pins without their north pin above"

# Routing layers: M1 to M5 in the settings and in the power grid
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M1 M2 M3 M4 M5} && ![string match V* $layer]} {
        lappend high "[$net getName] $layer"
      }
    }
  }
}
verdict layers [expr {$max_layer eq "M5" && $min_layer eq "M1" && ![llength $high]}] \
  "settings $min_layer to $max_layer, [llength $high] supply shapes above M5"

# Scan: every flop is a scan flop on one of four chains from scan_in to scan_out
set flops 0
set plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr plain
  }
}
# Follow a net through buffers and inverters to the next scan input or the scan output port
proc next_on_chain {net out} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $out] >= 0} {
      return [list port $net]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [[$inst findITerm QN] getNet]]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list none NULL]
}

set on_chain 0
set chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $flops} {
    lassign [next_on_chain $net "scan_out\[$chain\]"] kind net
    if {$kind eq "port"} {
      set ended 1
      break
    } elseif {$kind eq "flop"} {
      incr length
    }
  }
  if {$ended && $length > 0} {
    incr chains
    incr on_chain $length
  }
  puts "check_floorplan: chain $chain holds $length flops, [expr {$ended ? "ends on" : "does not reach"}] scan_out\[$chain\]"
}
verdict scan [expr {$chains == $scan_chains && $on_chain == $flops && $plain == 0 && $flops > 0}] \
  "$chains chains, $on_chain of $flops scan flops on a chain, $plain flops without scan"

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
