# stcpm_chip post-route repair on extracted parasitics
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(STCPM_BUILD)
set from $::env(STCPM_ECO_FROM)
set to $::env(STCPM_ECO_TO)

read_db $build_dir/$from.odb
source $flow_dir/corners.tcl
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $flow_dir/stcpm_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/${from}_slow.spef
read_spef -corner fast $build_dir/${from}_fast.spef
set block [ord::get_db_block]

proc report_state {label} {
  puts [format "eco %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $label \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state before

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# repair
# The routed worst paths are weak drivers on wires that the router made
# longer than global route had them (build/p10c: a nand2b_1 on 0.23 pF with
# 2.1 ns of slew). Setup is repaired by sizing alone, since a new buffer has
# to find a free site among locked cells and can land far from its net; in
# build/p4's trial, buffering on the ACS store's broadcast lost 5.4 ns.
# Design rules come first, and hold buffers may not take setup below the
# margin.
# In the first run (build/p10e) the design-rule repair put a sg13g2_buf_1 on
# survivor RAM outputs and the traceback's read lost 0.4 ns, so the SRAM
# outputs are left to the buffers that placement puts at their pins. Hold
# buffers keep the margin that global route lacks against the routed layout
# (0.3 ns), since ACS read-network paths lost up to 0.3 ns there as well.
set sram_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_outputs [get_nets [[$iterm getNet] getName]]
    }
  }
}
set_dont_touch $sram_outputs

# In the second run (build/p10f) the design-rule repair's fanout buffer on
# the ACS array's row_shift broadcast was a sg13g2_buf_1 on 0.25 pF (1.32 ns),
# and setup went from -1.244 to -1.467 ns. The smallest buffer that meets the
# limit on the estimated wire is too weak on the routed one, so the repair
# sizes and buffers with drive 4 and up. In the third run (build/p10g), with
# buf_1 and buf_2 barred, it took sg13g2_dlygate4sd3_1 for the same buffer
# (1.76 ns), so delay cells are barred from it too. Hold buffers may use
# every cell.
# On build/n1 the repair left 17 slew and 9 capacitance misses by its own
# extraction, and sign-off's extraction of the same layout read 23 and 12, so
# the design rules are repaired to 20% inside their limits.
set weak_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
remove_fillers
global_route -start_incremental

# ADC domain balance
# The tree stage balances clk alone. In the ADC domain the registers behind
# the capture clock gate came out up to 2.4 ns after the ungated ones
# (build/q1, slow corner, shift: the capture FIFO's read-pointer
# synchronizer and the state synchronizers at 3.68 ns, the falling-edge data
# registers at 5.85 to 6.04 ns after their edge). In shift that whole domain
# hangs on one test clock input, so no delay there can bring both ends within
# the port-skew limit of the core's mean (the clocks check read 1.781 ns on
# build/q1). The early branches get delay cells as the tree stage gives them
# in clk (flow/clock_balance.tcl), with each register's latency taken after
# the edge that clocks it. A 104 ns clock loses nothing in func by it.
source $flow_dir/clock_balance.tcl
proc clock_sink_arrivals {clock} {
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set latency [register_clock_latency $pin $half]
    if {$latency ne ""} {
      lappend arrivals [list $pin $latency]
    }
  }
  return $arrivals
}
puts "eco: [report_clock_spread adc_clk]"
set adc_delay_cells [balance_clock_latency adc_clk 0.3 0.15]
puts "eco: [report_clock_spread adc_clk] after $adc_delay_cells delay cells"
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_dont_use $weak_buffers
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use $weak_buffers

# drivers left over a limit
# repair_design judges a net by its own estimate, so a few nets that the
# extraction puts over a limit stay as they were. On build/i1 a buf_1 drove
# 0.33 pF against 0.30, and survivor RAM data inputs at the end of 0.75 mm
# wires from sdfrbpq_1 flops saw 0.60 to 0.62 ns against the SRAM's 0.595 ns
# (sign-off's extraction read 0.629). Drivers of the nets that the
# extraction shows over a limit, and of SRAM inputs over 80% of theirs, are
# sized up to at most four times their drive. An SRAM input still over 80%
# gets a buffer beside the SRAM. Clock nets are left to the tree.
proc stronger_cell {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set best ""
  foreach size {2 4 8 16} {
    set name ${base}_$size
    if {$size > $drive && $size <= 4 * $drive && $name ni $::dont_use_cells
        && [llength [get_lib_cells -quiet $name]]} {
      set best $name
    }
  }
  return $best
}

proc driver_of {pin} {
  if {[get_property $pin direction] eq "output"} {
    return $pin
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc size_up {pin} {
  set driver [driver_of $pin]
  if {![llength $driver]} {
    return 0
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set name [$inst getName]
  if {[string match clkbuf_* $name] || [string match clock_* $name] || [[$inst getMaster] isBlock]
      || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  set stronger [stronger_cell $master]
  if {$stronger eq ""} {
    # A buf_4 behind a buffer or inverter that is already the strongest
    # only weakens the net (build/v1: a buf_4 behind a buf_16 on 0.29 pF).
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      dict set ::weak_drivers [get_full_name $driver] $inst
    }
    return 0
  }
  replace_cell [get_cells -of_objects $driver] $stronger
  return 1
}

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set over {}
foreach line [split $violators "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    if {![string match u_pad_* $pin_name]} {
      dict set over $pin_name 1
    }
  }
}
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        lappend sram_inputs [list $pin $iterm]
      }
    }
  }
}
set sram_slew [expr {0.8 * 0.5952}]
set sram_over {}
foreach entry $sram_inputs {
  set pin [lindex $entry 0]
  if {[get_property $pin slew_max] > $sram_slew} {
    dict set over [get_full_name $pin] 1
    lappend sram_over $entry
  }
}

# Several pins of one net name the same driver, which is sized once.
set drivers {}
foreach pin_name [dict keys $over] {
  set driver [driver_of [get_pins $pin_name]]
  if {[llength $driver]} {
    dict set drivers [get_full_name $driver] 1
  }
}
set sized 0
set weak_drivers {}
foreach driver_name [dict keys $drivers] {
  incr sized [size_up [get_pins $driver_name]]
}

# A driver with no stronger cell (build/q1's repair: an o21ai_1 on 160 um and
# a nor3_2 on 480 um, 2.6 to 2.9 ns against 2.51) gets a buf_4 beside it,
# which then drives the wire.
set driver_buffers 0
dict for {pin_name inst} $weak_drivers {
  set net [get_nets -of_objects [get_pins $pin_name]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name weak_driver_buffer_$driver_buffers -net_name weak_driver_net_$driver_buffers
  incr driver_buffers
}
# SRAM inputs are judged on the extraction, before any of these edits. The
# session times a net that it has changed on estimates, and on build/v1 the
# survivor RAM address pins read 0.72 ns once extracted where the session
# had them under 80% after sizing, since most of their slew comes from the
# wire along the RAM column.
set buffered 0
foreach entry $sram_over {
  lassign $entry pin iterm
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  set step [ord::microns_to_dbu 6.0]
  switch $side {
    0 { set y [expr {[$box yMin] - $step}] }
    1 { set y [expr {[$box yMax] + $step}] }
    2 { set x [expr {[$box xMin] - $step}] }
    3 { set x [expr {[$box xMax] + $step}] }
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_input_buffer_$buffered -net_name sram_input_net_$buffered
  incr buffered
}
puts "eco: [dict size $over] pins over a limit, $sized drivers sized up, $driver_buffers buffered, $buffered SRAM inputs buffered"
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# No pin swaps: the session times a net it has changed without its wire
# (review R54), and a swap, which moves a net to another pin of its cell,
# cost 0.037 ns once rerouted where the session had counted 0.039 ns of
# gain (build/r2nd). With sizing alone, build/q1's route ended at +0.031 ns
# on the flow's extraction, against -0.009 ns with swaps (build/w1).
repair_timing -setup -setup_margin $::env(STCPM_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -max_iterations $::env(STCPM_REPAIR_ITERATIONS) -verbose
unset_case_analysis [get_ports scan_en]
# With both corners in one session the forwarded out_clk takes the slow
# corner's latency at the fast corner too, and build/p10g spent the last 180 of its
# 448 hold buffers on out_valid, which holds by 7 ns with one corner loaded.
set_false_path -hold -to [get_ports {out_d[*] out_valid}]
repair_timing -hold -hold_margin $::env(STCPM_HOLD_MARGIN) -setup_margin $::env(STCPM_HOLD_SETUP_MARGIN) \
  -max_buffer_percent 0.5 -verbose
set_case_analysis 0 [get_ports scan_en]

# hold in shift
# In shift the ADC and host domains run on clk through the test clock muxes,
# so paths that are crossings in func get hold checks (build/i1: the host
# FIFO's overflow toggle into its synchronizer missed by 0.018 ns). The
# session changes to the shift constraints for a second hold repair. On
# build/k1's global route this switch gave the same 40 worst hold endpoints,
# setup and port paths as a shift session of its own.
delete_generated_clock [get_clocks out_clk]
delete_clock [all_clocks]
unset_disable_timing -from A1 -to X [get_cells {u_core.u_adc_clkmux.u_cell u_core.u_host_clkmux.u_cell}]
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -from [get_ports {rst_n adc_rst_n host_rst_n}]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
read_sdc $flow_dir/stcpm_shift.sdc
set_propagated_clock [all_clocks]
report_state shift

# test clock inputs
# The tree stage centres the port registers behind each test clock input on
# the core's mean by placement estimates, and the routed core tree came out
# later (build/v1, slow corner: the host FIFO's registers at 3.854 ns against
# a mean of 5.201 ns, 1.347 ns apart where the port-skew limit is 1.2 ns).
# Each round centres them again on the extraction, ahead of the hold repair
# that the delay concerns. The cells sit on the test input alone, so func
# timing does not change.
set half [expr {[get_property [get_clocks clk] period] / 2.0}]
set test_clock_cells [balance_test_clock_inputs {u_core.u_adc_clkmux.u_cell u_core.u_host_clkmux.u_cell} $half 0.15]
puts "eco: $test_clock_cells test clock delay cells"
repair_timing -hold -hold_margin $::env(STCPM_HOLD_MARGIN) -setup_margin $::env(STCPM_HOLD_SETUP_MARGIN) \
  -max_buffer_percent 0.5 -verbose
report_state "shift repaired"

# scan inputs on changed nets
# A scan input wired straight to a flop's output holds only by that output's
# own delay, and the session times a net that it has changed on estimates.
# On build/v1 such hops lost 0.30 ns of hold at the fast corner (and up to
# 0.39 ns at the slow one) once rerouted, where a sizing or a buffer on
# another load of the same output made that output faster. Every scan input
# on a net that this round changed gets a delay cell while its shift hold
# slack is under 0.4 ns; shift setup has more than 2 ns to spare.
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets [$net getName] $net
  }
}
set scan_delays 0
foreach net [dict values $changed_nets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD" || ![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/SCD"]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= 0.4} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name scan_hold_delay_$scan_delays -net_name scan_hold_net_$scan_delays
    incr scan_delays
  }
}
puts "eco: $scan_delays scan inputs on changed nets delayed"
report_state "shift delayed"

# legalization
# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before [$inst getName]] 0] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set wanted {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A cell pushed far from where the repair wanted it pays for the move in wire.
set farthest 0
set far_name ""
dict for {name location} $wanted {
  set inst [$block findInst $name]
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$moved > $farthest} {
    set farthest $moved
    set far_name $name
  }
}
puts [format "eco: %d cells placed, farthest moved %.1f um (%s)" [dict size $wanted] $farthest $far_name]

# reroute
# Every net with a new, resized or moved cell on it loses its wires, and the
# incremental route gives it new guides.
set touched {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
    continue
  } else {
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
# Nets whose extraction fell in two parts on the route are rerouted as well
# (build/q1: one net, whose wire the DEF shows joined at a point where a
# second path starts, but whose extracted resistors left three of its loads
# apart from the driver).
set split_file [open $::env(STCPM_SPLIT)]
set split 0
foreach name [split [string trim [read $split_file]] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {"\\" ""} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: split net $name not found"
  }
  dict set touched $name $net
  incr split
}
close $split_file
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $resized resized or moved, [dict size $touched] nets rerouted, $split of them split in the extraction"
global_route -end_incremental -allow_congestion

# route
set drc_report $build_dir/${to}_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
set rounds 0
while {[check_antennas -report_file $build_dir/${to}_antennas.rpt] > 0 && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  check_placement -verbose
  global_connect
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
  incr rounds
}
set antennas [check_antennas -report_file $build_dir/${to}_antennas.rpt]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $violations routing violations, $antennas antenna violations after $rounds repair rounds"
write_db $build_dir/$to.odb
