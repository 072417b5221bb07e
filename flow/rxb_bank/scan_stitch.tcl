# Bank partition scan chains

source [file join [file dirname [info script]] settings.tcl]
open_stage 3_1_gplace

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {![llength $flops]} {
  error "scan_stitch: no scan flops found"
}

# Order them as a snake over bands of 5 um, east to west and back
set band [expr {round(5.0 * $dbu)}]
set ordered {}
foreach flop $flops {
  lassign $flop inst x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? $x : -$x}]
  lappend ordered [list $inst $row $key]
}
set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]

# Find or make the net on a scan port
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a net that drives nothing, with the buffers and tie cells that drove only it. A constant left
# behind under the port's name would read as a second driver of the port.
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      return
    }
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      return
    }
    set input [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Stitch four chains of equal length, each from scan_in[c] to scan_out[c]
set count [llength $ordered]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set previous [port_net "scan_in\[$chain\]"]
  for {set i $first} {$i <= $last} {incr i} {
    set inst [lindex $ordered $i 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Drive scan_out from the last flop in place of the RTL's constant
  set out [$block findBTerm "scan_out\[$chain\]"]
  set constant [$out getNet]
  if {$constant ne "NULL"} {
    $out disconnect
    remove_dangling $constant
  }
  $out connect $previous
  puts "scan_stitch: chain $chain holds [expr {$last - $first + 1}] flops"
}

save_stage 3_2_scan_stitch
