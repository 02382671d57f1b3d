# stcpm_chip, scan shift

# clocks
create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# In shift every flop runs on clk: test_mode turns the clock muxes to clk,
# opens every clock gate and bypasses the reset synchronizers, and scan_en
# selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 10.0 [all_outputs]

# Every port is timed against the scan clock's edge at its pad. The tester
# changes every input in the low phase of clk, after its falling edge: chain 0
# starts with falling-edge flops, so a scan bit launched after the rising edge
# would reach them half a period early and the chain would shift one cycle
# short, and no input then races the rising edge through the tree's latency.
set_input_delay -clock clk -clock_fall -max 16.0 [all_inputs -no_clocks]
set_input_delay -clock clk -clock_fall -min 2.0 [all_inputs -no_clocks]
set_output_delay -clock clk -max 15.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
