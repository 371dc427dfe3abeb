# Board and chip-wide settings

set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# rst_n asserts at once and is released through a synchronizer in the clk and adc_clk domains, straight to the SPI flops,
# and straight to every flop in test modes.
# Bound it as the mode sets and drop hold, which has no meaning for an input without a clock.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# irq is a level that the host reads without a clock, so bound it to follow STATUS within two clk periods
set_max_delay 15.0 -ignore_clock_latency -to [get_ports irq]

# Propagate clocks once the tree is built, also when the flow reads this file again after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
