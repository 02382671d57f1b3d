# stcpm_chip, functional mode

# clocks
create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name adc_clk -period 104.16 [get_ports adc_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]

# The forwarded clock is timed at its own pad, where the board samples out_d.
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 4 [get_ports out_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in functional mode, so scan_en and test_mode are held low
# and the clock muxes pass adc_clk and host_clk.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The timer still sees clk on the ADC and host registers through the held
# clock muxes, so their scan-clock arcs are cut as well.
set_disable_timing -from A1 -to X [get_cells {u_core.u_adc_clkmux.u_cell u_core.u_host_clkmux.u_cell}]

# board
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 10.0 [all_outputs]

# Port budgets count from the clock's edge at its pad, as the board sees it.
# The tree's latency then lies inside the chip's own paths, and the flow
# repairs the hold time that it takes from an input.

# ADC port, I on the rising and Q on the falling edge
set adc_data [get_ports {adc_d[*]}]
set_input_delay -clock adc_clk -max 20.0 $adc_data
set_input_delay -clock adc_clk -min 2.0 $adc_data
set_input_delay -clock adc_clk -clock_fall -add_delay -max 20.0 $adc_data
set_input_delay -clock adc_clk -clock_fall -add_delay -min 2.0 $adc_data

# host port
set host_data [get_ports {host_d[*] host_valid}]
set_input_delay -clock host_clk -max 16.0 $host_data
set_input_delay -clock host_clk -min 2.0 $host_data

# output port, against the forwarded clock
set out_data [get_ports {out_d[*] out_valid}]
set_output_delay -clock out_clk -max 15.0 $out_data
set_output_delay -clock out_clk -min 0.0 $out_data

# The output registers load one core cycle after the divider raises out_clk.
# Data launched at core edge 4k+1 is captured by out_clk edge k+1, three
# core cycles later (26.04 ns), and must hold past out_clk edge k, one core
# cycle before the launch (8.68 ns). Both counts are in core cycles (-start).
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to [get_clocks out_clk]
set_multicycle_path -hold -start 3 -from [get_clocks clk] -to [get_clocks out_clk]

# scan ports
# scan_in reaches only scan data pins, which scan_en = 0 never selects here,
# and the chains cross every domain, so scan_in is taken as asynchronous in
# this mode: one core period and no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 15.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous resets are released through stcpm_rst_sync in each domain, so
# only a bound of one core period is kept and hold is not checked.
set resets [get_ports {rst_n adc_rst_n host_rst_n}]
set_max_delay 8.68 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Every crossing between clk, adc_clk and host_clk goes through a synchronizer
# or a Gray-pointer FIFO, so it keeps a bound of one core period and no hold check.
foreach {launch capture} {clk adc_clk adc_clk clk clk host_clk host_clk clk} {
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# The only path from adc_clk to host_clk is scan chain 0, from the lockup
# latch after the ADC segment into the first host flop's scan input, which
# scan_en = 0 deselects here. It gets the same bound and no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks host_clk]
