# Balance the partition clock pins on the extracted routes, at the slow and the fast corner
#
# The tree stage balances the partitions at the slow corner on the placement's estimate of the wires. A
# path's cell delay about halves from the slow to the fast corner while its wire delay hardly changes, so
# paths with different shares of wire part at the fast corner, and the routed wires differ from the
# estimate by a few picoseconds from one path to the next. This step runs with both corners loaded and
# the extracted wires read, where a pin's latest arrival is the slow corner's and its earliest the fast
# corner's. It gives each partition's clock gate and delay buffers the master that brings the larger of
# the two corners' spreads of the eight clock pins lowest, one cell at a time, until no change lowers it.
# Only masters change, so the wires stay as they are; the cells that change are legalized and their nets
# routed again with the hold repair's. The fast corner's arrival here is the earliest one, with the fast
# corner's early slews; the clock report times the fast corner alone with its late slews, which puts each
# pin up to 5 ps later and moved the spread by about 1 ps on run 22's layout.

set balance_gate_cells {}
set balance_buffer_cells {}
foreach vt {R L SL} {
  foreach size {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {
    lappend balance_gate_cells ${size}_ASAP7_75t_$vt
  }
  foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f} {
    lappend balance_buffer_cells ${size}_ASAP7_75t_$vt
  }
}

# The partitions' clock pins, and for each the cells that only it uses: its gate and the delay buffers
# ahead of the gate
proc balance_cells {} {
  set block [ord::get_db_block]
  set pins {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_master} continue
    lappend pins [get_pins [$inst getName]/clk]
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "balance: [$inst getName]/clk is not driven by a clock gate"
    }
    lappend cells [list $gate $::balance_gate_cells]
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match gate_delay* [[$driver getInst] getName]]} {
      set buffer [$driver getInst]
      lappend cells [list $buffer $::balance_buffer_cells]
      set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    }
  }
  if {[llength $pins] != 8} {
    error "balance: [llength $pins] partition clock pins found"
  }
  return [list $pins $cells]
}

# The spread of the pins' arrivals at the slow and at the fast corner
proc balance_spreads {pins} {
  set spreads {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set arrivals [lmap pin $pins {get_property $pin $property}]
    lappend spreads [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  }
  return $spreads
}

# The larger spread decides; the smaller breaks ties
proc balance_cost {pins} {
  lassign [balance_spreads $pins] slow fast
  return [expr {max($slow, $fast) + 0.001 * min($slow, $fast)}]
}

proc balance_clock_pins {} {
  set db [ord::get_db]
  lassign [balance_cells] pins cells
  # Nominal delays, without the derates; the caller reads its constraints again afterwards
  unset_timing_derate
  lassign [balance_spreads $pins] slow fast
  puts [format "balance: partition clock pins spread %.1f ps (SS) and %.1f ps (FF) before, %d cells to choose" \
    $slow $fast [llength $cells]]
  # The tree stage holds its delay buffers; they are released here and held again below
  foreach cell $cells {
    [lindex $cell 0] setDoNotTouch 0
  }
  set best [balance_cost $pins]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set changed 0
    foreach cell $cells {
      lassign $cell inst masters
      set keep [[$inst getMaster] getName]
      foreach master $masters {
        $inst swapMaster [$db findMaster $master]
        set cost [balance_cost $pins]
        if {$cost < $best - 0.05} {
          set best $cost
          set keep $master
          incr changed
        }
      }
      $inst swapMaster [$db findMaster $keep]
    }
    lassign [balance_spreads $pins] slow fast
    puts [format "balance: pass %d, %d changes, spread %.1f ps (SS) and %.1f ps (FF)" $pass $changed $slow $fast]
    if {!$changed} break
  }
  foreach cell $cells {
    set inst [lindex $cell 0]
    puts "balance: [$inst getName] [[$inst getMaster] getName]"
  }
  foreach pin $pins {
    puts [format "balance: %s at %.1f ps (SS) and %.1f ps (FF)" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  # Hold the chosen cells through the repairs that follow
  set_dont_touch [get_cells [lmap cell $cells {[lindex $cell 0] getName}]]
}

# Trim the balance on the finished routes by threshold voltage alone
# A cell's three threshold-voltage flavours share one footprint and one set of pin shapes, so a swap
# among them needs neither legalization nor new wires. Each gate and delay buffer takes the flavour that
# brings the larger spread lowest, one cell at a time and then two at a time, since the latest partition
# at one corner often has a twin (the mirrored partition of the same row) that a single swap leaves as
# late, until no swap lowers it.
proc trim_flavours {inst} {
  set db [ord::get_db]
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} {
    error "trim: no threshold voltage in $name"
  }
  set width [[$inst getMaster] getWidth]
  set flavours {}
  foreach flavour {R L SL} {
    set master [$db findMaster $base$flavour]
    if {$master eq "NULL" || [$master getWidth] != $width} {
      error "trim: $base$flavour is missing or of another width than $name"
    }
    lappend flavours $master
  }
  return $flavours
}

proc trim_clock_pins {} {
  lassign [balance_cells] pins cells
  set insts [lmap cell $cells {lindex $cell 0}]
  unset_timing_derate
  lassign [balance_spreads $pins] slow fast
  puts [format "trim: partition clock pins spread %.1f ps (SS) and %.1f ps (FF) before" $slow $fast]
  foreach inst $insts {
    $inst setDoNotTouch 0
    set flavours($inst) [trim_flavours $inst]
  }
  set best [balance_cost $pins]
  set count [llength $insts]
  for {set pass 1} {$pass <= 6} {incr pass} {
    set changed 0
    # one cell at a time
    foreach inst $insts {
      set keep [$inst getMaster]
      foreach master $flavours($inst) {
        $inst swapMaster $master
        set cost [balance_cost $pins]
        if {$cost < $best - 0.05} {
          set best $cost
          set keep $master
          incr changed
        }
      }
      $inst swapMaster $keep
    }
    # two at a time, where one at a time gives nothing
    if {!$changed} {
      for {set i 0} {$i < $count} {incr i} {
        set first [lindex $insts $i]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
          set second [lindex $insts $j]
          set keep [list [$first getMaster] [$second getMaster]]
          foreach one $flavours($first) {
            foreach two $flavours($second) {
              $first swapMaster $one
              $second swapMaster $two
              set cost [balance_cost $pins]
              if {$cost < $best - 0.05} {
                set best $cost
                set keep [list $one $two]
                incr changed
              }
            }
          }
          $first swapMaster [lindex $keep 0]
          $second swapMaster [lindex $keep 1]
        }
      }
    }
    lassign [balance_spreads $pins] slow fast
    puts [format "trim: pass %d, %d changes, spread %.1f ps (SS) and %.1f ps (FF)" $pass $changed $slow $fast]
    if {!$changed} break
  }
  foreach inst $insts {
    puts "trim: [$inst getName] [[$inst getMaster] getName]"
  }
  foreach pin $pins {
    puts [format "trim: %s at %.1f ps (SS) and %.1f ps (FF)" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  set_dont_touch [get_cells [lmap inst $insts {$inst getName}]]
}
