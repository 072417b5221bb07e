# Bus plan tables

proc fail {message} {
  puts "BUS PLAN FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set step [setting BUS_PLAN_STEP ""]
if {$step ni {partition top timing tables}} {
  fail "set BUS_PLAN_STEP to partition, top, timing or tables"
}
set out [setting BUS_PLAN_OUT build/bus_plan]
set bank_build [setting BANK_BUILD build/rxb_bank]
set top_build [setting TOP_BUILD build/rxb_top]
file mkdir $out
puts "bus plan: step $step, results in $out"

# Buses by the partition pins and top ports that they reach
# The pin names are the top's net names of the RTL. Each entry gives a key, a name, the partitions
# whose pins carry the bus, the pin patterns and the top port patterns.
set all_banks {0 1 2 3 4 5 6 7}
set buses [list \
  ingress {link ingress} {} {} {rx_*} \
  write {write bus} $all_banks {wr_*} {} \
  read_command {read commands} $all_banks {rd_*} {} \
  bus_west {read buses, west column} {2 4 6} {rbs_*} {} \
  bus_east {read buses, east column} {3 5 7} {rbs_*} {} \
  north {north-end crossing} {6 7} {rbn_*} {} \
  pointer_read {pointer reads} $all_banks {pr_*} {} \
  pointer_result {pointer results} $all_banks {ptr_*} {} \
  offer {free-slot offers} $all_banks {fs_offer_*} {} \
  take {takes} $all_banks {fs_take} {} \
  free {frees} $all_banks {fs_free_*} {} \
  freed {freed counts} $all_banks {fs_freed*} {} \
  credit {credit return} {} {} {crd_*}]

# Partition pin groups, read in the partition's own layout
set pin_groups {wr_* rd_* pr_* ptr_* fs_offer_* fs_take fs_free_* fs_freed* rbs_* rbn_*}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# Layout walks, shared by both levels
proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}
}

# Scan inputs of the flops and the partitions join the buses' registers into the chains, not the buses
proc is_scan_pin {iterm} {
  set pin [[$iterm getMTerm] getName]
  expr {$pin in {SI SE} || [string match scan_* $pin]}
}

# Collect the nets joined to a start net through buffers and inverters, the repeaters, and the other
# pins and ports on them
proc follow_repeaters {start} {
  set nets [dict create $start 1]
  set queue [list $start]
  set repeaters {}
  set ends {}
  set ports {}
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    foreach bterm [$net getBTerms] {
      lappend ports $bterm
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_scan_pin $iterm]} continue
      if {![is_repeater $inst]} {
        lappend ends $iterm
        continue
      }
      if {[dict exists $repeaters $inst]} continue
      dict set repeaters $inst 1
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {![dict exists $nets $other_net]} {
          dict set nets $other_net 1
          lappend queue $other_net
        }
      }
    }
  }
  list [dict keys $nets] [dict keys $repeaters] $ends $ports
}

proc driven_by_tie {iterms} {
  foreach iterm $iterms {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Find the registers at most depth cells of logic behind (back) or ahead of (ahead) a pin; repeaters
# do not count toward the depth
proc registers_from {iterm direction depth {seen {}}} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return [list $inst]
  }
  if {[$master isBlock] || [string match TIE* [$master getName]]} {
    return {}
  }
  if {![is_repeater $inst]} {
    if {$depth == 0} {
      return {}
    }
    incr depth -1
  }
  set found {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND} || [dict exists $seen $net]} continue
    if {($direction eq "back" && ![$pin isInputSignal]) || ($direction eq "ahead" && ![$pin isOutputSignal])} continue
    dict set seen $net 1
    foreach other [$net getITerms] {
      if {$other eq $pin || [is_scan_pin $other]} continue
      if {($direction eq "back" && [$other isOutputSignal]) || ($direction eq "ahead" && [$other isInputSignal])} {
        set found [concat $found [registers_from $other $direction $depth $seen]]
      }
    }
  }
  return $found
}

# Add up routed wire by layer, the part over the given boxes, and whether a wire crosses x
proc wire_use {nets boxes {cross_x ""}} {
  set lengths {}
  set over {}
  set crosses 0
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0) - $width}]
      if {$cross_x ne "" && $x0 < $cross_x && $x1 > $cross_x} {
        set crosses 1
      }
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set cx0 [expr {max($x0, $bx0)}]
        set cy0 [expr {max($y0, $by0)}]
        set cx1 [expr {min($x1, $bx1)}]
        set cy1 [expr {min($y1, $by1)}]
        if {$cx0 >= $cx1 || $cy0 >= $cy1} continue
        dict incr over $layer [expr {max(0, max($cx1 - $cx0, $cy1 - $cy0) - $width)}]
      }
    }
  }
  list $lengths $over $crosses
}

# Summarize instances as count, box in um and their two commonest names with the indices left out
proc spread {insts} {
  if {![llength $insts]} {
    return {0}
  }
  set xs {}
  set ys {}
  set names {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [um [$box xCenter]]
    lappend ys [um [$box yCenter]]
    set name [regsub {\$_.*$} [string map {\\ ""} [$inst getName]] ""]
    dict incr names [regsub -all {\[[0-9]+\]} $name {[*]}]
  }
  set common [lrange [lsort -integer -decreasing -stride 2 -index 1 $names] 0 3]
  list [llength $insts] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $common
}

proc save_data {path name data} {
  set channel [open $path w]
  puts $channel [list set $name $data]
  close $channel
  puts "bus plan: wrote $path"
}

# Partition: pins, repeaters, wires and registers of each pin group
if {$step eq "partition"} {
  set database [need $bank_build/6_final.odb]
  if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set result [dict create database $database outline [list [um [$die dx]] [um [$die dy]]]]

  foreach group $pin_groups {
    set pins {}
    set layers {}
    set xs {}
    set ys {}
    set nets {}
    set repeaters {}
    set registers {}
    set most 0
    foreach bterm [$block getBTerms] {
      if {![string match $group [$bterm getName]]} continue
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        fail "partition pin [$bterm getName] has no net"
      }
      lappend pins $bterm
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
          lappend xs [um [$box xCenter]]
          lappend ys [um [$box yCenter]]
        }
      }
      lassign [follow_repeaters $net] closure chain ends
      foreach item $closure {
        dict set nets $item 1
      }
      foreach item $chain {
        dict set repeaters $item 1
      }
      set most [expr {max($most, [llength $chain])}]
      set direction [expr {[$bterm getIoType] eq "INPUT" ? "ahead" : "back"}]
      foreach iterm $ends {
        if {($direction eq "ahead" && ![$iterm isInputSignal]) || ($direction eq "back" && ![$iterm isOutputSignal])} continue
        foreach inst [registers_from $iterm $direction 2] {
          dict set registers $inst 1
        }
      }
    }
    if {![llength $pins]} {
      fail "no partition pin matches $group"
    }
    lassign [wire_use [dict keys $nets] {}] lengths
    dict set result groups $group [dict create pins [llength $pins] \
      direction [string tolower [[lindex $pins 0] getIoType]] layers [dict keys $layers] \
      x [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] \
      y [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] \
      repeaters [dict size $repeaters] most $most registers [spread [dict keys $registers]] \
      lengths [dict map {layer length} $lengths {um $length}]]
    puts [format "bus plan: partition %-12s %5d pins, %5d repeaters, %5d registers" $group [llength $pins] \
      [dict size $repeaters] [dict size $registers]]
  }
  save_data $out/partition.tcl partition $result
  exit 0
}

# Top: partition placements, and each bus's stations, repeaters, wires and partitions crossed
if {$step eq "top"} {
  set database [need $top_build/6_final.odb]
  if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set result [dict create database $database die [list [um [$die dx]] [um [$die dy]]]]

  # Find the partitions and their rows
  set banks {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxb_bank"} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      fail "no bank number in [$inst getName]"
    }
    set box [$inst getBBox]
    dict set banks $index $inst
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set result banks $index [dict create name [$inst getName] orient [$inst getOrient] \
      box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
  }
  if {[lsort -integer [dict keys $banks]] ne $all_banks} {
    fail "expected partitions 0 to 7, found [lsort -integer [dict keys $banks]]"
  }

  foreach {key name bank_list pin_patterns port_patterns} $buses {
    # Gather the bus's pins, by row
    set starts {}
    foreach index $bank_list {
      set inst [dict get $banks $index]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![matches [[$iterm getMTerm] getName] $pin_patterns]} continue
        lappend starts [list [expr {$index / 2}] $iterm [$iterm getNet]]
      }
    }
    foreach bterm [$block getBTerms] {
      if {[matches [$bterm getName] $port_patterns]} {
        lappend starts [list port $bterm [$bterm getNet]]
      }
    }
    if {![llength $starts]} {
      fail "no pin or port of $name"
    }

    # Follow each pin through its repeaters to the registers on both sides
    set nets {}
    set repeaters {}
    set most 0
    set crossing 0
    set through {}
    set stations {}
    set tied 0
    set open 0
    foreach start $starts {
      lassign $start row object net
      if {$net eq "NULL"} {
        fail "[expr {$row eq "port" ? [$object getName] : [[$object getInst] getName]/[[$object getMTerm] getName]}] of $name has no net"
      }
      lassign [follow_repeaters $net] closure chain ends ports
      if {[llength [lsearch -all -inline -not -exact [concat $ends $ports] $object]] == 0} {
        incr open
        continue
      }
      if {[driven_by_tie $ends]} {
        incr tied
        continue
      }
      foreach item $closure {
        dict set nets $item 1
      }
      foreach item $chain {
        dict set repeaters $item 1
      }
      set most [expr {max($most, [llength $chain])}]
      if {$key eq "north" && [lindex [wire_use $closure {} $centre] 2]} {
        incr crossing
      }
      foreach iterm $ends {
        set inst [$iterm getInst]
        set side [expr {[$iterm isOutputSignal] ? "launch" : "capture"}]
        if {[[$inst getMaster] isBlock]} {
          dict set stations $row $side partition [$inst getName] 1
          continue
        }
        set direction [expr {$side eq "launch" ? "back" : "ahead"}]
        set found [registers_from $iterm $direction 2]
        foreach register $found {
          dict set stations $row $side registers $register 1
        }
        if {![llength $found]} {
          dict set stations $row $side logic $inst 1
        }
      }
      foreach port $ports {
        set side [expr {[$port getIoType] eq "INPUT" ? "launch" : "capture"}]
        dict set stations $row $side port [$port getName] 1
      }
    }

    # Count the partitions that the bus passes through, pin to pin
    if {$pin_patterns eq "rbs_*"} {
      foreach index $bank_list {
        set inst [dict get $banks $index]
        set fed 0
        set driven 0
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          if {$net eq "NULL" || [driven_by_tie [$net getITerms]]} continue
          if {[string match rbs_* $pin]} {
            set fed 1
          } elseif {[string match rbn_* $pin]} {
            set driven 1
          }
        }
        if {$fed && $driven} {
          lappend through [$inst getName]
        }
      }
    }

    lassign [wire_use [dict keys $nets] $boxes] lengths over
    set summary {}
    dict for {row sides} $stations {
      dict for {side kinds} $sides {
        dict for {kind members} $kinds {
          if {$kind in {registers logic}} {
            dict set summary $row $side $kind [spread [dict keys $members]]
          } else {
            dict set summary $row $side $kind [lsort -dictionary [dict keys $members]]
          }
        }
      }
    }
    dict set result buses $key [dict create name $name pins [llength $starts] tied $tied open $open \
      repeaters [dict size $repeaters] \
      most $most lengths [dict map {layer length} $lengths {um $length}] \
      over [dict map {layer length} $over {um $length}] crossing $crossing through $through stations $summary]
    puts [format "bus plan: top %-16s %5d pins (%d tied, %d open), %5d repeaters, %5d nets" $key [llength $starts] \
      $tied $open [dict size $repeaters] [dict size $nets]]
  }
  save_data $out/top.tcl top $result
  exit 0
}

# Flat timing of both levels, one mode and corner a session
if {$step eq "timing"} {
  foreach name {MODE CORNER} {
    if {![info exists ::env($name)]} {
      fail "set $name (mode func or shift, corner SS, TT or FF)"
    }
  }
  set mode $::env(MODE)
  set corner $::env(CORNER)
  if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    fail "unknown mode $mode or corner $corner"
  }

  # Take the sign-off's netlists and parasitics, or the flow's own with BUS_PLAN_PARASITICS=flow
  set source [setting BUS_PLAN_PARASITICS signoff]
  if {$source eq "signoff"} {
    set top_out [setting TOP_SIGNOFF build/signoff/rxb_top]
    set bank_out [setting BANK_SIGNOFF build/signoff/rxb_bank]
    set bank_netlist $bank_out/layout/final.v
    set top_netlist $top_out/layout/final.v
    set top_spef $top_out/parasitics/$corner.spef
    set bank_spef $bank_out/parasitics/$corner.spef
  } elseif {$source eq "flow"} {
    # The flow extracts once, with the kit's one set of rules, so every corner reads the same file
    set bank_netlist $bank_build/6_final.v
    set top_netlist $top_build/6_final.v
    set top_spef $top_build/6_final.spef
    set bank_spef $bank_build/6_final.spef
  } else {
    fail "BUS_PLAN_PARASITICS is signoff or flow, not $source"
  }
  puts "bus plan: timing $mode $corner, $source parasitics"

  # Read the cells of the corner and the SRAMs
  source [file join [file dirname [info script]] corner_libs.tcl]
  source [file join [file dirname [info script]] top_reference.tcl]
  read_corner_libs $corner

  # Link both levels and annotate the top and every partition copy
  read_verilog [need $bank_netlist]
  read_verilog [need $top_netlist]
  link_design rxb_top
  set bank_cells [get_cells -quiet -filter "ref_name == rxb_bank" *]
  if {[llength $bank_cells] != 8} {
    fail "expected eight partitions, found [llength $bank_cells]"
  }
  set bank_names {}
  foreach cell $bank_cells {
    set cell_name [get_full_name $cell]
    if {![regexp {(\d+)\D*$} $cell_name -> index]} {
      fail "no bank number in $cell_name"
    }
    dict set bank_names $index $cell_name
  }
  read_spef [need $top_spef]
  dict for {index cell_name} $bank_names {
    read_spef -path $cell_name [need $bank_spef]
  }

  # Stop on loaded drivers without parasitics
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially unannotated drivers} $annotation \
          -> missing listed partial]} {
    fail "unreadable parasitic annotation report"
  }
  set loaded 0
  foreach line [split [string trim $listed] \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      fail "unannotated driver $name not found"
    }
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} {
      puts "bus plan: unannotated driver with loads: $name"
      incr loaded
    }
  }
  if {$loaded > 0 || $partial > 0} {
    fail "$loaded loaded drivers without parasitics and $partial only partly annotated"
  }

  # Take the port budgets' reference among the top's own registers, as flat timing does
  lassign [find_top_reference] ::port_reference_pin arrival offset count
  if {$count < 1000} {
    fail "only $count top register clock pins found"
  }
  puts [format "bus plan: reference %s, %.1f ps from the mean of %d top registers" $::port_reference_pin $offset $count]

  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [need constraints/rxb_top.sdc]

  # Take each bus's worst setup and hold path through its pins
  set result [dict create mode $mode corner $corner source $source \
    inputs [list $bank_netlist $top_netlist $top_spef $bank_spef]]
  foreach {key name bank_list pin_patterns port_patterns} $buses {
    set pins {}
    foreach index $bank_list {
      foreach pattern $pin_patterns {
        set pins [concat $pins [get_pins -quiet [dict get $bank_names $index]/$pattern]]
      }
    }
    set ports {}
    foreach pattern $port_patterns {
      set ports [concat $ports [get_ports -quiet $pattern]]
    }
    if {![llength $pins] && ![llength $ports]} {
      fail "no pin or port of $name in the flat netlist"
    }
    foreach side {max min} {
      if {[llength $pins]} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
      } elseif {[get_property [lindex $ports 0] direction] eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
      }
      set worst {}
      foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
        }
      }
      dict set result buses $key $side $worst
      if {[llength $worst]} {
        puts [format "bus plan: %-16s %s %8.1f ps  %s -> %s" $key $side {*}$worst]
      } else {
        puts [format "bus plan: %-16s %s no timed path" $key $side]
      }
    }
  }
  save_data $out/timing_${mode}_$corner.tcl timing $result
  exit 0
}

# Tables: read every step's results and write the reStructuredText tables
set run [setting BUS_PLAN_RUN ""]
if {$run eq ""} {
  fail "set BUS_PLAN_RUN to the run that the tables come from"
}
source [need $out/partition.tcl]
source [need $out/top.tcl]
set timings {}
foreach mode [setting BUS_PLAN_MODES {func shift}] {
  foreach corner [setting BUS_PLAN_CORNERS {SS TT FF}] {
    source [need $out/timing_${mode}_$corner.tcl]
    lappend timings $timing
  }
}
set sources [lsort -unique [lmap timing $timings {dict get $timing source}]]
set words [lmap source $sources {expr {$source eq "signoff" ? "the sign-off's parasitics" : "the flow's own parasitics"}}]
set stamp ".. Generated by scripts/bus_plan.tcl from $run with [join $words { and }], do not edit."

# Write one table, with each column as wide as its longest entry
proc write_table {path title header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set channel [open $path w]
  puts $channel $::stamp
  puts $channel ""
  puts $channel ".. table:: $title"
  puts $channel ""
  foreach line [list $rule [join [lmap cell $header width $widths {format %-*s $width $cell}] "  "] $rule] {
    puts $channel "   [string trimright $line]"
  }
  foreach row $rows {
    puts $channel "   [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]"
  }
  puts $channel "   $rule"
  close $channel
  puts "bus plan: wrote $path"
}

proc layer_text {lengths} {
  set parts {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    if {$length >= 0.5} {
      lappend parts [format "%s %.0f" $layer $length]
    }
  }
  expr {[llength $parts] ? [join $parts ", "] : "none"}
}

proc range_text {low high} {
  expr {abs($high - $low) < 0.05 ? [format %.1f $low] : [format %.1f-%.1f $low $high]}
}

proc place_text {spread {named 1}} {
  if {[lindex $spread 0] == 0} {
    return ""
  }
  lassign $spread count x0 x1 y0 y1 common
  set text "$count at x [range_text $x0 $x1], y [range_text $y0 $y1]"
  if {$named} {
    append text ": " [join [lmap {name number} $common {expr {"``$name`` ($number)"}}] ", "]
  }
  return $text
}

proc end_text {ends} {
  set parts {}
  if {[dict exists $ends registers]} {
    lappend parts "registers: [place_text [dict get $ends registers]]"
  }
  if {[dict exists $ends logic]} {
    lappend parts "logic cells: [place_text [dict get $ends logic] 0]"
  }
  if {[dict exists $ends partition]} {
    set names [dict get $ends partition]
    lappend parts [expr {[llength $names] > 2 ? "[llength $names] partitions" : "pins of [join $names { and }]"}]
  }
  if {[dict exists $ends port]} {
    lappend parts "[llength [dict get $ends port]] ports"
  }
  expr {[llength $parts] ? [join $parts "; "] : "none"}
}

# Partition placements
set rows {}
dict for {index bank} [dict get $top banks] {
  lassign [dict get $bank box] x0 y0 x1 y1
  lappend rows [list [dict get $bank name] [expr {$index / 2}] [dict get $bank orient] \
    [format "%.2f, %.2f" $x0 $y0] [format "%.2f, %.2f" $x1 $y1]]
}
write_table $out/placement.rst "Partition placements (die um)" {Partition Row Orientation {Lower left} {Upper right}} \
  [lsort -index 0 -dictionary $rows]

# Stations of each bus
set rows {}
foreach {key name bank_list pin_patterns port_patterns} $buses {
  set stations [dict get $top buses $key stations]
  set label $name
  foreach row [lsort -dictionary [dict keys $stations]] {
    set sides [dict get $stations $row]
    lappend rows [list $label [expr {$row eq "port" ? "ports" : $row}] \
      [end_text [expr {[dict exists $sides launch] ? [dict get $sides launch] : {}}]] \
      [end_text [expr {[dict exists $sides capture] ? [dict get $sides capture] : {}}]]]
    set label ""
  }
}
write_table $out/stations.rst "Stations of each bus at the top (die um)" {Bus Row Launch Capture} $rows

# Wires and repeaters of each bus at the top
set rows {}
foreach {key name bank_list pin_patterns port_patterns} $buses {
  set bus [dict get $top buses $key]
  set through [dict get $bus through]
  set crossing [expr {$key eq "north" ? ", [dict get $bus crossing] cross the centre line" : ""}]
  set notes {}
  foreach {count what} [list [dict get $bus tied] tied [dict get $bus open] open] {
    if {$count} {
      lappend notes "$count $what"
    }
  }
  set pins [expr {[llength $notes] ? "[dict get $bus pins] ([join $notes {, }])" : [dict get $bus pins]}]
  lappend rows [list $name "$pins$crossing" [dict get $bus repeaters] [dict get $bus most] \
    [layer_text [dict get $bus lengths]] [layer_text [dict get $bus over]] \
    [expr {[llength $through] ? [join $through ", "] : "none"}]]
}
write_table $out/wires.rst "Wires and repeaters of each bus at the top (um of routed wire)" \
  {Bus Pins Repeaters {Most for one pin} {Wire by layer} {Over partitions} {Through partitions}} $rows

# Partition side of each pin group
set rows {}
foreach group $pin_groups {
  set entry [dict get $partition groups $group]
  lassign [dict get $entry x] x0 x1
  lassign [dict get $entry y] y0 y1
  lappend rows [list "``$group``" [dict get $entry pins] [dict get $entry direction] [join [dict get $entry layers] ", "] \
    "x [range_text $x0 $x1], y [range_text $y0 $y1]" [place_text [dict get $entry registers]] \
    [dict get $entry repeaters] [layer_text [dict get $entry lengths]]]
}
write_table $out/partition.rst "Pin groups inside the partition (partition um, spine side east)" \
  {Pins Count Direction Layer {Pin place} {Registers behind the pins} Repeaters {Wire by layer}} $rows

# Worst flat slack of each bus over every mode and corner
set rows {}
foreach {key name bank_list pin_patterns port_patterns} $buses {
  set row [list $name]
  foreach side {max min} {
    set worst {}
    foreach timing $timings {
      set found [dict get $timing buses $key $side]
      if {[llength $found] && (![llength $worst] || [lindex $found 0] < [lindex $worst 0])} {
        set worst [concat $found [list "[dict get $timing mode] [dict get $timing corner]"]]
      }
    }
    set bus [dict get $top buses $key]
    if {![llength $worst] && [dict get $bus open] + [dict get $bus tied] == [dict get $bus pins]} {
      lappend row "" "" "no path, every pin open or tied"
      continue
    }
    if {![llength $worst]} {
      fail "no timed $side path through $name in any mode and corner"
    }
    lassign $worst slack from to where
    lappend row [format "%+.1f" $slack] $where "``$from`` to ``$to``"
  }
  lappend rows $row
}
write_table $out/slack.rst "Worst flat slack of each bus (ps)" \
  {Bus Setup {Mode, corner} {Setup path} Hold {Mode, corner} {Hold path}} $rows
puts "bus plan: tables written for $run"
