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

# Every port is timed against the scan clock, from the mean clock arrival at
# the registers once the tree is built.
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival clk]
set scan_data [get_ports {scan_in[*]}]
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_in* [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set_input_delay {*}$scan_reference -max 16.0 $other_inputs
set_input_delay {*}$scan_reference -min 2.0 $other_inputs

# The tester changes scan_in in the low phase of clk, because chain 0 starts
# with falling-edge flops: launched after the rising edge, a bit would reach
# them half a period early and the chain would shift one cycle short.
set_input_delay {*}$scan_reference -clock_fall -max 16.0 $scan_data
set_input_delay {*}$scan_reference -clock_fall -min 2.0 $scan_data
set_output_delay {*}$scan_reference -max 15.0 [all_outputs]
set_output_delay {*}$scan_reference -min 0.0 [all_outputs]
