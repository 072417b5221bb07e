# Top scan flop swap

source [file join [file dirname [info script]] settings.tcl]
open_stage 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: scan_en drives nothing"
}

# Find the reset synchronizer and the reset stages
# rst_n clears the synchronizer's two flops and the nine reset stages of the partitions and the core
# directly. They stay off the chains, since no scan flop has an asynchronous reset and a chain must not
# end on the synchronizer's first stage.
set synchronizer {}
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    lappend synchronizer $inst
    puts "scan_swap: [$inst getName] ([[$inst getMaster] getName]) is left off the chains"
  }
}
if {[llength $synchronizer] != 11} {
  error "scan_swap: expected 11 flops on rst_n, found [llength $synchronizer]"
}

# Swap every flop for its scan twin, keeping name, pins and region
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> kind vt]} {
    continue
  }
  set twin [$db findMaster "[dict get $scan_map $kind]_ASAP7_75t_$vt"]
  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"

# Fail on any other register without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || $inst in $synchronizer} continue
  if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}

# Open every clock gate while the chains shift
# Synthesis ties the test enable of the gates that it infers to a constant low, so those registers would
# not shift. Each such gate takes scan_en instead.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
puts "scan_swap: $opened clock gates opened by scan_en"
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "scan_swap: clock gate [$inst getName] is not opened by scan_en"
  }
}

save_stage 2_2_scan_swap
