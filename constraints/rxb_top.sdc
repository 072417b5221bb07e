# Chatham-RXB top constraints

# Modes func and shift are sign-off's. The layout flow sets no mode and gets the functional clock with
# scan_en left free, so that the chains' hold is repaired along with the functional paths.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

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

# Mode
if {$mode eq "shift"} {
    # Hold scan_en high because shift mode times only the chains, with every clock gate open
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
    # Hold scan_en low because functional mode never shifts
    set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs by 10% because their Liberty has a typical view only. They are linked only in a
# flat session across both levels, so the derate is skipped where the partitions are abstracts.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
if {[llength $typical_only] > 0} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Port groups
set ingress [get_ports {rx_valid rx_vc* rx_type* rx_data*}]
set credit [get_ports {crd_valid crd_init crd_count*}]
set ready [get_ports {cons0_ready cons1_ready cons2_ready cons3_ready}]
set consumer [get_ports {cons*_valid cons*_data* cons*_vc* cons*_type* cons*_err*}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets against the mean clock arrival
# The budgets count from the mean arrival at the top's own registers. A flat session also holds the
# partitions' registers, so flat timing names the top register nearest that mean in port_reference_pin.
if {[info exists ::port_reference_pin]} {
    set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} elseif {[info exists ::env(SYNTH_TOP)]} {
    # Synthesis times a port delay on clk from the clock source, so an input would gain the whole tree's
    # latency. The budgets go on a virtual clock of the same period, which counts from the registers' edge.
    create_clock -name clk_ports -period $period
    set outside [list -clock clk_ports]
} else {
    source /opt/signoff/sdc.tcl
    set outside [at_mean_arrival clk]
}

# Link ingress and credit return
set_input_delay {*}$outside -min 0 $ingress
set_input_delay {*}$outside -max 425 $ingress
set_output_delay {*}$outside -min 0 $credit
set_output_delay {*}$outside -max 375 $credit

# Consumer ports
# The layout flow sets flow_port_margin to time these ports tighter than their budgets, because its
# extraction puts the north end's clock about 30 ps earlier than sign-off's does (run 17). Sign-off and the
# hand-off views leave it unset.
# Synthesis takes 100 ps off them. With the derates, sign-off sees the reference register's late clock and
# an early one at the port register, about 108 ps apart and with no common path to credit (run 30f).
if {[info exists ::flow_port_margin]} {
    set port_margin $::flow_port_margin
} elseif {[info exists ::env(SYNTH_TOP)]} {
    set port_margin 100
} else {
    set port_margin 0
}
set_input_delay {*}$outside -min 0 $ready
set_input_delay {*}$outside -max [expr {495 + $port_margin}] $ready
set_output_delay {*}$outside -min 0 $consumer
set_output_delay {*}$outside -max [expr {470 + $port_margin}] $consumer

# Scan ports shift in shift mode. In the other modes scan_out still follows the end of its chain, so
# both keep a short budget of their own.
if {$mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget 100
}
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs

# Asynchronous reset
# rst_n reaches only the reset synchronizer and the reset stages of the partitions and the core, which
# release from the synchronizer's output. The bound keeps its wire within one functional cycle, and hold is left out
# because the release is retimed.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
