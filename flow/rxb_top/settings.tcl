# Top layout settings

set design rxb_top
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set rc_rules $platform/rcx_patterns.rules
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*DC* DHL* DLL* DFFL*}
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL}

# Partition abstract
set bank_master rxb_bank
if {[info exists ::env(BANK_VIEWS)]} {
  set bank_views $::env(BANK_VIEWS)
} else {
  set bank_views [file join [file dirname $results] rxb_bank views]
}
set bank_lef $bank_views/rxb_bank.lef
proc bank_lib {corner} {
  return $::bank_views/rxb_bank_$corner.lib
}

# Corners
# Synthesis maps to RVT and LVT; the layout's repair may also take SLVT cells, for the paths from the
# partitions' pointer pins that the architecture's four-cycle loop leaves in one cycle.
proc corner_libs {corner} {
  set dir $::platform/lib/NLDM
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend libs [lindex [lsort [glob $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  return $libs
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Constraints
set sdc_file $::env(SDC_FILE)

# Floorplan, in um
set south_end 30.0
set north_end 70.0
set channel_width 10.0
set channel_limit 12.0
set spine_width 40.0
set macro_halo 2.0
set tap_distance 25
set station_pattern u_stations*
set station_density 0.35

# Pins
set south_pin_span 120.0
set north_pin_margin 10.0
set pin_hor_layer M4
set pin_ver_layers M5

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.1
# Keep half of M2 in the north end for the cells' own hookups, so that the crossing of the consumer
# buses takes M4 and M6 there. Over rows 2 and 3 the partitions leave the top only M6 and M7.
set north_end_adjustment {M2 0.5}

# Power grid
# Straps are layer, width, spacing, pitch and offset in um; the offset is the first strap's centre.
set rail_width 0.018
set cell_strap {M3 0.090 0.162 4.32}
set mesh {
  M6 0.288 0.096 10.8 2.0
  M7 0.544 0.096 10.8 2.0
  M8 1.800 1.000 5.6 4.05
  M9 1.800 1.000 5.6 4.05
}
# Sign-off feeds a partition's current into the middle of each of its M5 straps, so one more M6 pair
# crosses every partition at mid-height, its VSS and VDD straps this far below and above the middle
set middle_pair_offset 0.192
# Bumps of each rail 50.4 um apart both ways, the two rails staggered by half that, with a 16 um pad
set bump_pitch 50.4
set bump_pad 16.0
set bump_point_step 4.0

# Placement
set place_density 0.60

# Scan
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains 16
set bank_scan_chains 4
set scan_chain_limit 4000

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R

# Repair
set setup_margin 0.0
set hold_margin 20
# Time the consumer ports 30 ps tighter than their budgets, which the constraints read from here
set flow_port_margin 30

# Load a saved stage with its constraints
proc open_stage {name} {
  read_stage_views
  read_db $::results/$name.odb
  read_sdc $::sdc_file
  read_rc
  set_dont_use $::dont_use
}

# Set wire and via values
# The platform gives M8 and M9 no resistance, which stops the grid analysis, so they take the
# extraction rules' values.
proc read_rc {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Read the cells' and the partition's timing views
# The partition's Liberty is read when the bank flow has written it; without it the paths into and
# out of the partitions are not timed, which the log says.
proc read_stage_views {} {
  foreach lib [corner_libs $::corner] {
    read_liberty $lib
  }
  if {[file exists [bank_lib $::corner]]} {
    read_liberty [bank_lib $::corner]
  } else {
    puts "note: no partition timing view [bank_lib $::corner]; paths through the partitions are not timed"
  }
}

# Read the partition's internal clock latency
# The min and max clock tree path tables on the clk pin of the partition's view give the latency
# behind the pin against the pin's slew. Their mean stands for the partition's registers.
proc bank_tree_latency {slew} {
  if {![info exists ::bank_tree_tables]} {
    set channel [open [bank_lib $::corner]]
    set liberty [read $channel]
    close $channel
    set pin [string first {pin("clk")} $liberty]
    set ::bank_tree_tables {}
    foreach kind {min max} {
      set arc [string first "timing_type : ${kind}_clock_tree_path" $liberty $pin]
      set text [string range $liberty $arc [expr {$arc + 2000}]]
      if {$pin < 0 || $arc < 0 || ![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "no $kind clock tree path on clk in [bank_lib $::corner]"
      }
      set start [string first "lu_table_template($template)" $liberty]
      set text [string range $liberty $start [expr {$start + 500}]]
      if {$start < 0 || ![regexp {index_1\("([^"]+)"\)} $text -> index]} {
        error "no index for $template in [bank_lib $::corner]"
      }
      lappend ::bank_tree_tables [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
  }
  set sum 0.0
  foreach table $::bank_tree_tables {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    set sum [expr {$sum + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return [expr {$sum / [llength $::bank_tree_tables]}]
}

# Open a saved stage with the slow and the fast corner loaded, partitions included
# In such a session a pin's latest arrival is the slow corner's and its earliest the fast corner's.
proc open_stage_two_corners {name} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] [list [bank_lib $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::results/$name.odb
  read_sdc $::sdc_file
  read_rc
  set_dont_use $::dont_use
}

# Extract the wires and read them at both corners; the timer sees extraction only through a SPEF
proc extract_two_corners {spef} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

# List the clock pins of the top's own registers, partitions left out
proc top_register_clocks {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ne $::bank_master} {
      lappend pins $pin
    }
  }
  return $pins
}

# Estimate wires from a global route
# The north end keeps part of M2 for the cells' own hookups, as in every global route of the top.
proc estimate_from_global_route {{congestion_report ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  lassign $::north_end_adjustment layer adjustment
  set_global_routing_layer_adjustment M2-M7 $::layer_adjustment
  set_global_routing_region_adjustment [list 0 [expr {$height - $::north_end}] $width $height] \
    -layer $layer -adjustment $adjustment
  if {$congestion_report eq ""} {
    global_route -allow_congestion
  } else {
    global_route -congestion_report_file $congestion_report -allow_congestion
  }
  estimate_parasitics -global_routing
}

# Guard the partitions' pins on the layers beside them while routing
# A partition's pins sit at its edge in holes of its obstruction. The detailed router may reach such a pin
# with a via from the layer above or below, whose landing then lies in the partition's obstruction, so
# while routing the top blocks those two layers over a band as deep as the pins plus 0.1 um along each
# edge that holds pins, and each pin is reached in its own layer from outside the partition.
proc guard_partition_pins {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [expr {round(0.1 * [$block getDefUnits])}]
  set guards {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_master} continue
    set box [$inst getBBox]
    set bands {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          set pin [$iterm getBBox]
          foreach {edge touches depth low high} [list \
              west [expr {[$pin xMin] == [$box xMin]}] [expr {[$pin xMax] - [$box xMin]}] [$pin yMin] [$pin yMax] \
              east [expr {[$pin xMax] == [$box xMax]}] [expr {[$box xMax] - [$pin xMin]}] [$pin yMin] [$pin yMax] \
              south [expr {[$pin yMin] == [$box yMin]}] [expr {[$pin yMax] - [$box yMin]}] [$pin xMin] [$pin xMax] \
              north [expr {[$pin yMax] == [$box yMax]}] [expr {[$box yMax] - [$pin yMin]}] [$pin xMin] [$pin xMax]] {
            if {!$touches} continue
            set key [list [$layer getRoutingLevel] $edge]
            if {[dict exists $bands $key]} {
              lassign [dict get $bands $key] old_depth old_low old_high
              set depth [expr {max($depth, $old_depth)}]
              set low [expr {min($low, $old_low)}]
              set high [expr {max($high, $old_high)}]
            }
            dict set bands $key [list $depth $low $high]
          }
        }
      }
    }
    dict for {key band} $bands {
      lassign $key level edge
      lassign $band depth low high
      set depth [expr {$depth + $margin}]
      switch $edge {
        west {set rect [list [$box xMin] $low [expr {[$box xMin] + $depth}] $high]}
        east {set rect [list [expr {[$box xMax] - $depth}] $low [$box xMax] $high]}
        south {set rect [list $low [$box yMin] $high [expr {[$box yMin] + $depth}]]}
        north {set rect [list $low [expr {[$box yMax] - $depth}] $high [$box yMax]]}
      }
      foreach neighbour [list [expr {$level - 1}] [expr {$level + 1}]] {
        set layer [$tech findRoutingLayer $neighbour]
        if {$layer eq "NULL"} continue
        lappend guards [odb::dbObstruction_create $block $layer {*}$rect]
      }
    }
  }
  puts "guards: [llength $guards] bands beside the partitions' pins"
  return $guards
}

proc release_partition_pins {guards} {
  foreach guard $guards {
    odb::dbObstruction_destroy $guard
  }
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
