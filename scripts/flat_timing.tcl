# Flat timing across both levels

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# Take one mode and corner a session, and each level's sign-off folder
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
set top_out [expr {[info exists ::env(TOP_SIGNOFF)] ? $::env(TOP_SIGNOFF) : "build/signoff/rxb_top"}]
set bank_out [expr {[info exists ::env(BANK_SIGNOFF)] ? $::env(BANK_SIGNOFF) : "build/signoff/rxb_bank"}]
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/flat_timing"}]
file mkdir $reports
set label ${mode}_$corner
puts "flat timing: mode $mode, corner $corner"

# Read the cells of the corner and the SRAMs
source [file join [file dirname [info script]] corner_libs.tcl]
read_corner_libs $corner

# Link both levels' final netlists
read_verilog [need $bank_out/layout/final.v]
read_verilog [need $top_out/layout/final.v]
link_design rxb_top

# Annotate the top and every partition copy
set banks [get_cells -quiet -filter "ref_name == rxb_bank" *]
if {[llength $banks] != 8} {
  fail "expected eight partitions, found [llength $banks]"
}
read_spef [need $top_out/parasitics/$corner.spef]
foreach bank [lsort [lmap cell $banks {get_full_name $cell}]] {
  read_spef -path $bank [need $bank_out/parasitics/$corner.spef]
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially unannotated drivers} $annotation \
        -> missing listed partial]} {
  fail "unreadable parasitic annotation report"
}

# Count only the drivers with loads. An adder's unused carry or an SRAM's unused read bit drives a net
# that the extraction leaves out, and no path runs through it.
set names [split [string trim $listed] \n]
if {[llength $names] != $missing} {
  fail "the annotation report lists [llength $names] of $missing unannotated drivers"
}
set loaded 0
foreach name $names {
  set pin [get_pins -quiet [string trim $name]]
  if {![llength $pin]} {
    fail "unannotated driver [string trim $name] not found"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    incr loaded
    puts "unannotated driver with loads: [get_full_name $pin]"
  }
}
puts "parasitics: $missing unannotated drivers, $loaded of them with loads; $partial partly annotated"
if {$loaded > 0 || $partial > 0} {
  fail "$loaded loaded drivers without parasitics and $partial only partly annotated"
}

# Take the port budgets' reference among the top's own registers
source [file join [file dirname [info script]] top_reference.tcl]
lassign [find_top_reference] ::port_reference_pin arrival offset count
if {$count < 1000} {
  fail "only $count top register clock pins found"
}
puts [format "reference: %s at %.1f ps, %.1f ps from the mean of %d top registers" $::port_reference_pin \
  $arrival $offset $count]

# Read the top's constraints with a built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [need constraints/rxb_top.sdc]
# A case in tests/cases may add constraints, to show that the checks below fail on it
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  puts "extra constraints: $::env(FLAT_EXTRA_SDC)"
  read_sdc [need $::env(FLAT_EXTRA_SDC)]
}

# Every register and latch must get the clock, and every endpoint a constraint, or those paths go untimed
# and the slack below passes them unseen (a clock gate that the timer took as held would do that). Both
# lists are written to a report, and either one not empty fails.
with_output_to_variable gaps {check_setup -verbose -no_clock -unconstrained_endpoints}
set unclocked {}
set untimed {}
set list ""
foreach line [split $gaps \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (is|are) (\d+) unclocked register/latch pins?\.$} $line -> - count]} {
    set list unclocked
    set expected_unclocked $count
  } elseif {[regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} $line -> - count]} {
    set list untimed
    set expected_untimed $count
  } elseif {$list ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend $list $name
  } else {
    fail "unparsed line of the constraint check: $line"
  }
}
foreach kind {unclocked untimed} {
  if {[info exists expected_$kind] && [set expected_$kind] != [llength [set $kind]]} {
    fail "the constraint check counts [set expected_$kind] $kind pins and lists [llength [set $kind]]"
  }
}
set gap_report [open $reports/$label.gaps.txt w]
puts $gap_report "unclocked register and latch pins: [llength $unclocked]"
foreach name $unclocked {
  puts $gap_report "  $name"
}
puts $gap_report "unconstrained endpoints: [llength $untimed]"
foreach name $untimed {
  puts $gap_report "  $name"
}
close $gap_report
puts "constraints: [sta::endpoint_count] endpoints, [llength $unclocked] unclocked register pins,\
  [llength $untimed] unconstrained endpoints (list in $reports/$label.gaps.txt)"
if {[llength $unclocked]} {
  fail "[llength $unclocked] register or latch clock pins get no clock, first [lindex $unclocked 0]"
}
if {[llength $untimed]} {
  fail "[llength $untimed] endpoints are unconstrained, first [lindex $untimed 0]"
}

# Report setup and hold across the levels
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/$label.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/$label.hold.txt
report_tns > $reports/$label.tns.txt
# Report the worst slack through each partition port group at the boundary
set boundary [open $reports/$label.boundary.txt w]
foreach {group patterns} {
  "spine inputs" {rst_n bank_row* wr_* rd_* pr_* fs_take fs_free_*}
  "spine outputs" {ptr_* fs_offer_* fs_freed* err_*}
  "read buses in" {rbs_*}
  "read buses out" {rbn_*}
} {
  set pins [get_pins -quiet [lmap pattern $patterns {string cat u_bank*/ $pattern}]]
  if {![llength $pins]} {
    fail "no partition pins match $group"
  }
  set line [format "%-15s %5d pins" $group [llength $pins]]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    if {[llength $paths]} {
      append line [format "   %s %8.1f ps" $check [get_property [lindex $paths 0] slack]]
    } else {
      append line [format "   %s %8s   " $check "no path"]
    }
  }
  puts "boundary: $line"
  puts $boundary $line
}
close $boundary

puts [format "FIGURE flat_setup_slack_%s_ns %.4f" $label [expr {[sta::time_sta_ui $setup] / 1000.0}]]
puts [format "FIGURE flat_hold_slack_%s_ns %.4f" $label [expr {[sta::time_sta_ui $hold] / 1000.0}]]
if {$setup < 0 || $hold < 0} {
  fail "negative slack at $label, see $reports/$label.setup.txt and .hold.txt"
}
puts "FLAT PASS: $label"
