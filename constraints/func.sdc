# Functional mode

set constraints [file dirname [info script]]

# Select the functional clocks at the test muxes
set_case_analysis 0 [get_ports test_mode]

# Hold the scan flops in capture
set_case_analysis 0 [get_ports scan_en]

set clk_period 7.5
set divided_clocks 1
source $constraints/clk.sdc
source $constraints/adc.sdc
source $constraints/spi.sdc
source $constraints/soft_out.sdc

# Release rst_n to its synchronizers and the SPI flops within one clk period
set reset_bound 7.5
source $constraints/chip.sdc
source $constraints/scan_idle.sdc
