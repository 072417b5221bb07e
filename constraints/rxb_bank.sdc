# Bank partition constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set with_drivers [expr {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)}]

# Clock
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 941.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs by 10% because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Mode
if {$mode eq "shift"} {
  # Hold scan_en high because shift mode times only the chains
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Hold scan_en low because functional mode never shifts
  set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set spine_inputs [get_ports {rst_n bank_row* wr_* rd_* pr_* fs_take fs_free_*}]
set spine_outputs [get_ports {ptr_* fs_offer_* fs_freed* err_*}]
set bus_inputs [get_ports {rbs_*}]
set bus_outputs [get_ports {rbn_*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Drivers and loads
if {$with_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine registers launch and capture beside the east edge, so the spine and its 40 um of wire get 40%
# of the period on each side and the partition keeps 60% for its own wire and first or last stage.
set_input_delay {*}$outside -max [expr {0.40 * $period}] $spine_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $spine_outputs

# The read buses run register to register across a 10 um channel. The station below launches next
# to its north pins, so an input gets 30% for its clock-to-output and the channel. An output gets
# 65% for the 122 um crossing of the partition above and its merge, and 5% is left for the channel.
set_input_delay {*}$outside -max [expr {0.30 * $period}] $bus_inputs
set_output_delay {*}$outside -max [expr {0.65 * $period}] $bus_outputs

# Every input goes straight to a register, so its register must stand at least 30 ps behind the pin
set_input_delay {*}$outside -min -30 [concat $spine_inputs $bus_inputs]
set_output_delay {*}$outside -min 0 [concat $spine_outputs $bus_outputs]

# Scan ports shift at the spine's 40% in shift mode. In functional mode scan_en holds the scan inputs
# off every register, and scan_out follows the last flop of its chain, so both keep the same budgets.
set_input_delay {*}$outside -max [expr {0.40 * $period}] $scan_inputs
set_input_delay {*}$outside -min -30 $scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
