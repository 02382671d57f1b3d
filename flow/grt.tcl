# stcpm_chip global routing, antenna repair and timing at global route
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(STCPM_BUILD)
set mode $::env(STCPM_MODE)

if {$mode eq "func"} {
  read_db $build_dir/4_cts.odb
} else {
  read_db $build_dir/5_1_grt.odb
}
source $flow_dir/corners.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set ::clock_tree_built 1
read_sdc $flow_dir/stcpm_$mode.sdc
set_propagated_clock [all_clocks]

if {$mode eq "func"} {
  # layers and capacity
  # The tracks on the cells' grid come from the floorplan. Metal2 and Metal3
  # carry most pin access, so the router keeps more of their tracks free,
  # which cuts detailed routing time on this kit.
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15

  # global route
  # The router stops on any overflow. The routes so far are kept in a
  # database of their own, so that the congestion map can be drawn from it.
  set congestion $build_dir/5_1_grt_congestion.rpt
  if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
    write_db $build_dir/5_1_grt_failed.odb
    error $message
  }

  # repair
  # Hold, slew, capacitance and fanout are repaired on global-route
  # parasitics. Setup is left to the RTL.
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports scan_en]
  repair_design
  repair_timing -hold -hold_margin $::env(STCPM_HOLD_MARGIN) -verbose
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion

  # antennas
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas -report_file $build_dir/5_1_grt_antennas.rpt

  write_guides $build_dir/5_1_grt.guide
  write_db $build_dir/5_1_grt.odb
}

# reports
estimate_parasitics -global_routing
set report $build_dir/5_1_grt_$mode.rpt
report_tns -max -digits 3 > $report
report_wns -max -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_wns -min -digits 3 >> $report
report_clock_skew -setup >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -max -digits 3
report_wns -max -digits 3
report_tns -min -digits 3
report_wns -min -digits 3
