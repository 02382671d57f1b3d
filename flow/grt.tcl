# stcpm_chip global routing, antenna repair and timing at global route
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(STCPM_BUILD)
set mode $::env(STCPM_MODE)

# The func session writes its result as 5_1_grt_func.odb, which the shift
# session reads, so that the shift session can be run again on its own.
if {$mode eq "func"} {
  read_db $build_dir/4_cts.odb
} else {
  read_db $build_dir/5_1_grt_func.odb
}
source $flow_dir/corners.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set ::clock_tree_built 1
read_sdc $flow_dir/stcpm_$mode.sdc
set_propagated_clock [all_clocks]

source $flow_dir/chains.tcl

proc hold_repair {} {
  if {[catch {repair_timing -hold -hold_margin $::env(STCPM_HOLD_MARGIN) -max_buffer_percent 1.0 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "hold repair: stopped at the buffer count ($message)"
  }
}

if {$mode eq "func"} {
  # layers and capacity
  # The tracks on the cells' grid come from the floorplan. Every net of a
  # survivor-RAM pair leaves its channel through the west mouth on Metal3 and
  # Metal5 (design review R8), right beside the ACS array. Keeping more of
  # Metal2 and Metal3 free, which shortens detailed routing on this kit,
  # overflowed there: 2,221 overflows at 0.5 and 0.35, 831 at 0.4 and 0.25.
  # Region adjustments cannot give capacity back at the mouth, since they only
  # reduce further.
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.2
  set_global_routing_layer_adjustment Metal3 0.1
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15

  # global route
  # The router stops on any overflow. The route as the router leaves it is
  # kept in a database of its own, from which the congestion map is drawn,
  # since the later incremental routes do not update the gcell usage. A probe
  # run with STCPM_GRT_ALLOW_CONGESTION set to 1 goes on past an overflow to
  # the detailed router.
  set congestion $build_dir/5_1_grt_congestion.rpt
  set congestion_options {}
  if {[info exists ::env(STCPM_GRT_ALLOW_CONGESTION)] && $::env(STCPM_GRT_ALLOW_CONGESTION)} {
    set congestion_options -allow_congestion
  }
  file delete -force $congestion
  set failed [catch {global_route -congestion_report_file $congestion -verbose {*}$congestion_options} message]
  write_db $build_dir/5_1_grt_route.odb
  if {$failed} {
    error $message
  }
  if {[file exists $congestion]} {
    set file [open $congestion]
    set overflows [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "global route: $overflows congested regions left to the detailed router"
  }

  # repair
  # Around the SRAM columns routed wires ran up to 2.5 times their pins'
  # spread: in build/p4 a write-group buffer of the ACS array drove 1,554 um
  # of wire for 621 um of spread (0.35 pF on a sg13g2_buf_1). Repair on
  # placement parasitics did not see it, and routing left slews of 5.7 ns and
  # -5.4 ns of setup. Design rules, setup and hold are therefore repaired on
  # the global route's parasitics, as the stock flow does: each repair runs
  # outside an incremental route, and one incremental route with legalization
  # follows it. Inside an incremental route the resizer legalized the whole
  # design after every few buffers (56 buffers in 25 minutes in build/p6).
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports scan_en]
  # test_mode reaches every clock gate's test pin and is constant in both
  # modes, so it is left free too, or its net is never buffered.
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$congestion_options -congestion_report_file $congestion

  # The routed layout reads worse than this stage on the paths that matter:
  # on build/p10c the 300 worst endpoints after extraction were 0.27 ns
  # worse on average (median 0.30 ns) than on the global route's parasitics,
  # with detours at the ACS store's group gates up to 1.45 ns. Setup is
  # repaired here to that margin (STCPM_SETUP_MARGIN).
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(STCPM_SETUP_MARGIN) -max_iterations $::env(STCPM_REPAIR_ITERATIONS) -verbose
  # The chains of series buffers that the rebuffering strings in one spot
  # come out, their nets are routed again, and the repair goes on by sizing
  # alone (flow/chains.tcl).
  if {[remove_chain_buffers]} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$congestion_options -congestion_report_file $congestion
    estimate_parasitics -global_routing
  }
  repair_timing -setup -setup_margin $::env(STCPM_SETUP_MARGIN) -skip_buffering -max_iterations $::env(STCPM_REPAIR_ITERATIONS) -verbose
  # Hold repair ends at 1% of the design's cells in new buffers (about
  # 1,500), and it does not stop at -max_iterations. At 0.3% build/p8
  # stopped with -0.137 ns left on the host FIFO's scan inputs, and at 0.5%
  # build/p11 stopped at its 748 buffers with 1,300 endpoints inside the
  # margin and -0.061 ns left. Reaching that count is an error of the resizer
  # (RSZ-0060); the stage reports it and goes on, and what is left shows in
  # the stage's hold report.
  # With both corners in one session the forwarded out_clk takes the slow
  # corner's latency at the fast corner too, so its output ports read about
  # 0.25 ns short of hold here, where a session with the fast corner alone
  # reads +7.0 ns (build/p10b). The hold repair leaves them out; the sign-off
  # times them one corner at a time.
  set_false_path -hold -to [get_ports {out_d[*] out_valid}]
  hold_repair
  set_case_analysis 0 [get_ports scan_en]
  source $flow_dir/dead_cells.tcl
  remove_dead_copies
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental {*}$congestion_options -congestion_report_file $congestion

  # antennas
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas -report_file $build_dir/5_1_grt_antennas.rpt

  write_guides $build_dir/5_1_grt.guide
  write_db $build_dir/5_1_grt_func.odb
}

# delay lines at the chain heads
# In shift the inputs change from 2 ns after the falling edge of clk at the
# pad, and the falling-edge flops at the head of chain 0 take that edge about
# 8 ns after the pad through the test clock mux and the ADC tree: their scan
# input and their ADC data inputs miss hold by 3 to 4 ns, which the hold
# repair does not reach within its buffer count. Each endpoint more than
# 0.5 ns short of hold whose path starts at a port gets sg13g2_dlygate4sd3_1
# cells in front of it, one at a time, until it holds with the margin at
# every corner, with at least 1 ns of setup left and at most 12 cells. The
# cells go in inside an incremental route, so that their nets are routed
# before the global route's parasitics are estimated again.
# On build/p10c the line at scan_in[0] held by 0.107 ns here and missed by
# 0.276 ns on the routed layout, so the lines keep 0.4 ns more than the hold
# margin. The ports have over 20 ns of setup to give.
proc delay_short_inputs {} {
  set margin [expr {$::env(STCPM_HOLD_MARGIN) + 0.4}]
  set pairs {}
  foreach end [find_timing_paths -path_delay min -slack_max -0.5 -group_path_count 200 -endpoint_path_count 1] {
    lappend pairs [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }
  set total 0
  set count 0
  foreach {start endpoint} $pairs {
    if {![llength [get_ports -quiet $start]]} continue
    set pin [get_pins $endpoint]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    set cells 0
    while {[get_property $pin slack_min] < $margin && $cells < 12} {
      if {$cells > 0 && [get_property $pin slack_max] < 1.0} break
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
        -buffer_name chain_head_delay_$total -net_name chain_head_delay_net_$total
      incr cells
      incr total
    }
    incr count
    puts [format "delay line: %s -> %s, %d cells, hold %.3f ns, setup %.3f ns" $start $endpoint $cells [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  puts "delay lines: $count endpoints, $total cells"
}

# hold in shift
# In shift the ADC and host domains take clk through the test clock muxes and
# trees of their own, which are not balanced against the core tree, so paths
# from them into the core's synchronizers miss hold. They are repaired with
# the shift constraints, and the route is updated around the new buffers.
if {$mode eq "shift"} {
  set congestion_options {}
  if {[info exists ::env(STCPM_GRT_ALLOW_CONGESTION)] && $::env(STCPM_GRT_ALLOW_CONGESTION)} {
    set congestion_options -allow_congestion
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
  # The resizer places each new cell through the legalizer, which has no
  # rows in a session read afresh until a detailed placement has run
  # (SIGFPE in the legalizer otherwise).
  detailed_placement
  delay_short_inputs
  detailed_placement
  global_route -end_incremental {*}$congestion_options -congestion_report_file $build_dir/5_1_grt_congestion_shift.rpt
  estimate_parasitics -global_routing
  hold_repair
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$congestion_options -congestion_report_file $build_dir/5_1_grt_congestion_shift.rpt
  check_placement -verbose
  write_guides $build_dir/5_1_grt.guide
  write_db $build_dir/5_1_grt.odb
}

# reports
estimate_parasitics -global_routing
if {$mode eq "func"} {
  # the clock's arrivals on the global route, against the tree's estimate
  source $flow_dir/clock_balance.tcl
  report_clock_spread clk
}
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
