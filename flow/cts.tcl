# stcpm_chip clock tree, timing repair and post-tree timing
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(STCPM_BUILD)
set mode $::env(STCPM_MODE)
# the tree's handling of wires across the SRAMs and its SRAM clock offsets,
# as `make cts FLOW_CTS_SRAM_ENDS=1 FLOW_CTS_SRAM_OFFSETS="..."` sets them
# (run record "Clock nets across the SRAMs (probe build/mac)")
set ::stcpm_sram_ends [expr {[info exists ::env(STCPM_SRAM_ENDS)] && $::env(STCPM_SRAM_ENDS)}]

# A shift session delays the test clock inputs and reports.
if {$mode eq "func"} {
  read_db $build_dir/3_place.odb
} else {
  read_db $build_dir/4_cts.odb
}
source $flow_dir/corners.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

if {$mode eq "func"} {
  read_sdc $flow_dir/stcpm_func.sdc

  # tree
  # The kit's fanout limit of 8 holds on clock nets as well, so leaf clusters
  # stay at 8 sinks and the root gets buffers every 200 um. Non-default rules
  # stay off because repair_timing stops on them afterwards (ODB-0445), and
  # dummy loads stay off because the builder finds no master for them here
  # (CTS-0118).
  repair_clock_inverters
  clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -apply_ndr none -dont_use_dummy_load -repair_clock_nets

  source $flow_dir/dead_cells.tcl
  remove_dead_copies

  # spread leaves
  source $flow_dir/clock_split.tcl
  estimate_parasitics -placement
  split_clock_leaves 120 sg13g2_buf_4

  # wires across the SRAMs (flow/clock_macros.tcl), with STCPM_SRAM_ENDS=1
  source $flow_dir/clock_balance.tcl
  source $flow_dir/clock_macros.tcl
  report_clock_macro_detours 40
  if {$::stcpm_sram_ends} {
    route_clock_round_macros 40 sg13g2_buf_4
  }
}

# propagated clocks
# The SDC is read again with the tree built, as the sign-off reads it.
set ::clock_tree_built 1
read_sdc $flow_dir/stcpm_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {$mode eq "func"} {
  # latency balance
  # Three passes, since each chain shifts the loads and slews around it.
  # Sinks within 0.2 ns of the latest one are left alone.
  source $flow_dir/clock_balance.tcl
  source $flow_dir/chains.tcl

  # SRAM clock offsets
  # An SRAM's clock is balanced ahead of the flops by half the gap between
  # the setup slack into its pins and out of its data outputs, so that both
  # sides end with the same slack. Slacks from the global route of build/p11,
  # worst over the macros of each kind (ns):
  #
  #   macro            read    input   offset
  #   survivor RAMs   -0.903   1.252   1.1   traceback branch_q, write_q to A_MEN
  #   sample buffers   0.041   0.159   0.0   reader land, FIFO pointer to A_ADDR
  #   gain RAM         1.686   3.090   0.7   estimator base_gain, state to A_ADDR
  #
  # The sample buffers' 0.06 ns lies below the balance threshold, so they
  # stay with the flops. Hold out of the SRAMs had 1.7 ns or more at the
  # fast corner, and the earlier clock only adds hold slack at their inputs.
  set sram_offsets {RM_IHPSG13_1P_256x64_* 1.1 RM_IHPSG13_1P_512x32_* 0.0 RM_IHPSG13_1P_256x32_* 0.7}
  if {[info exists ::env(STCPM_SRAM_OFFSETS)] && $::env(STCPM_SRAM_OFFSETS) ne ""} {
    # survivor RAMs, sample buffers, gain RAM
    lassign $::env(STCPM_SRAM_OFFSETS) survivor sample gain
    set sram_offsets [list RM_IHPSG13_1P_256x64_* $survivor RM_IHPSG13_1P_512x32_* $sample RM_IHPSG13_1P_256x32_* $gain]
  }
  report_clock_spread clk $sram_offsets
  for {set pass 0} {$pass < 3} {incr pass} {
    balance_clock_latency clk 0.2 0.1 $sram_offsets
    report_clock_spread clk $sram_offsets
  }
  # the balance's delay chains can end far from their sinks, or across an
  # SRAM from them
  split_clock_leaves 120 sg13g2_buf_4
  if {$::stcpm_sram_ends} {
    route_clock_round_macros 40 sg13g2_buf_4
    estimate_parasitics -placement
  }
  report_clock_spread clk $sram_offsets
  detailed_placement

  # repair
  # scan_en is left free while repairing, so that the scan paths between
  # neighbouring flops get hold repair too. Their setup at the core period is
  # far from critical.
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  # test_mode reaches every clock gate's test pin and is constant in both
  # modes, so it is left free too, or its net is never buffered.
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  # with the chains of series buffers taken out (flow/chains.tcl)
  setup_repair 0.0 $::env(STCPM_REPAIR_ITERATIONS)
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(STCPM_HOLD_MARGIN) -verbose
  set_case_analysis 0 [get_ports scan_en]

  # late branches that the repair left
  trim_late_delays clk $sram_offsets 5
  if {$::stcpm_sram_ends} {
    route_clock_round_macros 40 sg13g2_buf_4
    estimate_parasitics -placement
  }
  report_clock_spread clk $sram_offsets

  remove_dead_copies
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  write_db $build_dir/4_cts.odb
}

# test clock inputs
# The shift session moves the ADC and host trees to the core's port
# registers in shift (flow/clock_balance.tcl) and keeps the database.
if {$mode eq "shift"} {
  source $flow_dir/clock_balance.tcl
  set half [expr {[get_property [get_clocks clk] period] / 2.0}]
  set muxes [list u_core.u_adc_clkmux.u_cell u_core.u_host_clkmux.u_cell]
  foreach mux $muxes {
    move_test_clock_input $mux
  }
  estimate_parasitics -placement
  balance_test_clock_inputs $muxes $half 0.15
  detailed_placement
  check_placement -verbose
  write_db $build_dir/4_cts.odb
}

# reports
estimate_parasitics -placement
set report $build_dir/4_cts_$mode.rpt
report_clock_skew -setup > $report
report_clock_latency >> $report

# Register clock spread of the core domain at the slow corner, flops only
if {$mode eq "func"} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set spread [format "clk register arrivals: %d flops, %.3f to %.3f ns, spread %.3f ns" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  puts $spread
  set file [open $report a]
  puts $file $spread
  close $file
}

# SRAM clock pins and the worst paths at their pins
# Read paths start at A_CLK, input paths end at the address, data and enable
# pins (the bit mask is tied).
if {$mode eq "func"} {
  proc worst_slack {delay corner args} {
    set paths [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $paths]} {
      return [format "%8s" none]
    }
    set path [lindex $paths 0]
    return [format "%8.3f %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set lines {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_*" *] {
    set name [get_full_name $cell]
    set clock_pin [get_pins $name/A_CLK]
    set inputs [get_pins -quiet [list $name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN]]
    lappend lines [format "sram %s: A_CLK %.3f ns" $name [get_property $clock_pin arrival_max_rise]]
    lappend lines "  read setup slow  [worst_slack max slow -from $clock_pin]"
    lappend lines "  read hold fast   [worst_slack min fast -from $clock_pin]"
    lappend lines "  input setup slow [worst_slack max slow -to $inputs]"
    lappend lines "  input hold slow  [worst_slack min slow -to $inputs]"
    lappend lines "  input hold fast  [worst_slack min fast -to $inputs]"
  }
  set file [open $report a]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

report_tns -max -digits 3 >> $report
report_wns -max -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_wns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -max -digits 3
report_wns -max -digits 3
report_tns -min -digits 3
report_wns -min -digits 3
