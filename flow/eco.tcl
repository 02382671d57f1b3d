# stcpm_chip post-route repair on extracted parasitics
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(STCPM_BUILD)

read_db $build_dir/5_route.odb
source $flow_dir/corners.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set ::clock_tree_built 1
read_sdc $flow_dir/stcpm_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/5_route_slow.spef
read_spef -corner fast $build_dir/5_route_fast.spef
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
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_dont_use $weak_buffers
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use $weak_buffers
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(STCPM_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -max_iterations $::env(STCPM_REPAIR_ITERATIONS) -verbose
unset_case_analysis [get_ports scan_en]
# With both corners in one session the forwarded out_clk takes the slow
# corner's latency at the fast corner too, and build/p10g spent the last 180 of its
# 448 hold buffers on out_valid, which holds by 7 ns with one corner loaded.
set_false_path -hold -to [get_ports {out_d[*] out_valid}]
repair_timing -hold -hold_margin $::env(STCPM_HOLD_MARGIN) -setup_margin $::env(STCPM_HOLD_SETUP_MARGIN) \
  -max_buffer_percent 0.5 -verbose
set_case_analysis 0 [get_ports scan_en]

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
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $resized resized or moved, [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion

# route
set drc_report $build_dir/5_3_eco_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
set rounds 0
while {[check_antennas -report_file $build_dir/5_3_eco_antennas.rpt] > 0 && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  check_placement -verbose
  global_connect
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
  incr rounds
}
set antennas [check_antennas -report_file $build_dir/5_3_eco_antennas.rpt]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $violations routing violations, $antennas antenna violations after $rounds repair rounds"
write_db $build_dir/5_3_eco.odb
