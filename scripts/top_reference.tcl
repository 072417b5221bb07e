# Top reference register

# Find the top register nearest the mean clock arrival of the top's registers
# The top's port budgets count from that mean, which the top's sign-off finds among the top's registers
# alone, since the partitions are abstracts there. A flat session also holds the partitions' registers,
# which would set the mean and give a partition register as the reference, so the same choice is made
# here with the partitions left out, and the constraints take it as port_reference_pin. Each arrival is
# midway between early and late, with the constraints' derates. Returns the pin, its arrival, its distance
# from the mean and the number of registers.
proc find_top_reference {} {
  create_clock -name clk -period 941 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_bank*/* $name]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set arrivals $name [expr {($early + $late) / 2.0}]
  }
  if {![dict size $arrivals]} {
    return [list "" 0.0 0.0 0]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap {name time} $arrivals {list [expr {abs($time - $mean)}] $name}]]]
  lassign [lindex $ranked 0] offset name
  return [list $name [dict get $arrivals $name] $offset [dict size $arrivals]]
}
