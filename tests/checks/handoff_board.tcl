# Soft outputs at the board, from a timing model

read_liberty $::env(HANDOFF_MODEL)
read_verilog $::env(HANDOFF_BOARD)
link_design board

# Clock the chip from its clk pin and take out_clk at its pin, as the board sees them
create_clock -name clk -period 7.5 [get_ports clk]
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 2 [get_ports out_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Load every forwarded output with the board's 10 pF and hold the soft outputs to the host's window
set soft_outputs [get_ports {out_data[*] out_valid out_sos}]
set_load 10.0 [get_ports {out_clk out_data[*] out_valid out_sos}]
set_output_delay -clock out_clk -max 6.0 $soft_outputs
set_output_delay -clock out_clk -min -1.0 $soft_outputs

# The soft outputs change only on the clk edges between out_clk's rising edges, while the model's
# arcs start at every clk edge, so hold is checked against the out_clk edge before the launch
set_multicycle_path -hold 1 -start -from [get_clocks clk] -to [get_clocks out_clk]

# Report the worst soft output each way
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
foreach delay {max min} {
  set path_end [find_timing_paths -path_group out_clk -path_delay $delay]
  if {$path_end eq ""} {
    puts "handoff-board: no path to the soft outputs ($delay)"
    exit 1
  }
  puts "handoff-board: slack $delay [format %.6f [get_property $path_end slack]]"
}
