# Partition and top synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir [file dirname $out]

# Read the libraries, slow corner first and macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the RTL so that the sign-off register compare can follow the netlist
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, hardened partitions as black boxes
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach module $::env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top -include rtl {*}$boxes {*}$::env(SYNTH_RTL)

# Gate the clocks of registers that share an enable, where the level asks for it; the layout ties each
# inferred gate's test enable to scan_en
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8
}

# Read the functional constraints
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages [file join [file dirname $out] stages]

# Write the netlist and the figures
write_netlist $out
report_results > [file rootname $out].results.txt
report_cell_usage > [file rootname $out].cells.txt
report_checks -path_count 20 > [file rootname $out].paths.txt
report_results
