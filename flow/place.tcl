# stcpm_chip placement: global placement, scan chains, repair and legalization
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(STCPM_BUILD)

read_db $build_dir/2_floorplan.odb
source $flow_dir/corners.tcl
read_sdc $flow_dir/stcpm_func.sdc
set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# global placement
# Timing-driven: the product and sum registers of the arithmetic units ended
# up to several hundred um from their logic cones in build/n1, with the last
# gate of the cone driving the wire (0.18 pF, 1.8 ns at the slow corner).
# OpenROAD aborts in its rebuffering (signal 6 in the required times) when it
# reweights at an overflow of 0.3 or below on build/i1's netlist, at the
# default second point of 0.2 as well as alone at 0.3, while the reweight at
# 0.64 passes, and so does a second one at 0.49 after it. The nets are
# therefore reweighted once. The design-rule buffers that the reweight
# inserts stay, so the later it comes, the closer the placement is to where
# those buffers are needed. At 0.64, build/v3 placed the BMU's product
# registers 1.1 to 1.7 mm from their multipliers and global route stopped at
# -0.536 ns. Probes on build/v3's floorplan (four threads, no tree, global
# route without setup repair) read -1.463 ns (TNS -89.8 ns) with the
# reweight at 0.64, -0.817 ns (-25.2) at 0.5 and -0.543 ns (-10.6) at 0.4,
# so it comes at 0.4. Should it abort, the stage places again without
# timing (flow/Makefile.inc). The landing check places without it, as it
# places without repair.
if {$::env(STCPM_PLACE_REPAIR) && $::env(STCPM_PLACE_TIMING)} {
  global_placement -density $::env(STCPM_PLACE_DENSITY) -timing_driven -timing_driven_net_reweight_overflow {40}
} else {
  global_placement -density $::env(STCPM_PLACE_DENSITY)
}

# scan chains
source $flow_dir/scan_stitch.tcl

# The landing check stops after global placement and legalizes it without
# repair, which is most of this stage's time. Its checks read constraints,
# chains and the floorplan, not slack.
if {$::env(STCPM_PLACE_REPAIR)} {
  # SRAM outputs
  # A data output may drive 64 fF, and the routed survivor RAM outputs drove
  # up to 278 fF (build/p4). Repair after routing put a sg13g2_buf_1 at the
  # pin, which cost 0.4 ns on the traceback's read (build/p10c). Every data
  # output gets a sg13g2_buf_4 in the row just outside its pin edge, so the
  # macro sees one short wire and the buffer drives the rest.
  set sram_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lassign [$iterm getAvgXY] ok x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 8000}]
      } else {
        set y [expr {[$box yMax] + 8000}]
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_out
      incr sram_buffers
    }
  }
  puts "place: $sram_buffers SRAM outputs buffered"

  # repair
  estimate_parasitics -placement
  repair_design

  # Setup repair runs on legal positions, and the cells that it adds or
  # resizes are legalized again after it. The margin of 0.1 ns is for what the
  # clock tree and routing add, and the iteration cap bounds the run while
  # paths are still far from closure. Each round repairs with buffering, takes
  # out the chains of buffers that the rebuffering strings in one spot, and
  # repairs again by sizing alone (flow/chains.tcl). Legalizing the first
  # round cost about 0.7 ns in build/p6; the second round, a third of the
  # iterations, takes most of that back.
  source $flow_dir/chains.tcl
  detailed_placement
  foreach iterations [list $::env(STCPM_REPAIR_ITERATIONS) [expr {$::env(STCPM_REPAIR_ITERATIONS) / 3}]] {
    estimate_parasitics -placement
    setup_repair 0.1 $iterations
    detailed_placement
    estimate_parasitics -placement
    puts [format "repair round: worst setup slack %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  }
} else {
  detailed_placement
}

# legality
optimize_mirroring
check_placement -verbose

# SRAMs
# Each must stay where the floorplan put it: fixed, upright or mirrored only,
# inside the core and clear of the others.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "[$inst getName] is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "[$inst getName] is turned ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies
# Every supply pin must be on its net and every net must reach the grid.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/3_place.odb
