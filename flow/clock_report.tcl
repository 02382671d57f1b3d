# Core-domain skew, clock-gate coverage and clock-path slew
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set modes {func shift}

# Liberty names of each corner: standard cells, pads, SRAMs
set corner_views {
  slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {stdcell_typ_1p20V_25C  io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# The skew limit binds only at the slow corner. A transition limit on clock
# paths, where the SDC sets one, binds at every corner and mode.
set clock_slew_limits {}
foreach mode $modes {
  set sdc_text [read [set sdc_file [open $flow_dir/stcpm_$mode.sdc]]]
  close $sdc_file
  foreach line [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} $sdc_text] {
    set value [lsearch -inline -regexp [lrange $line 1 end] {^[0-9.]+$}]
    if {$value eq ""} {
      error "no value in $mode SDC line: $line"
    }
    lappend clock_slew_limits $mode $value
  }
}
set corner $::env(STCPM_CORNER)
set mode $::env(STCPM_MODE)

read_db $::env(STCPM_ODB)
lassign [dict get $corner_views $corner] stdcell_view io_view sram_view
read_liberty $platform_dir/lib/sg13g2_$stdcell_view.lib
read_liberty $platform_dir/lib/sg13g2_$io_view.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_view.lib
}
set ::clock_tree_built 1
read_sdc $flow_dir/stcpm_$mode.sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
if {[info exists ::env(STCPM_SPEF)] && $::env(STCPM_SPEF) ne ""} {
  read_spef $::env(STCPM_SPEF)
} else {
  estimate_parasitics -placement
}

set failures {}
puts "database $::env(STCPM_ODB), corner $corner, mode $mode"

# core-domain skew
# report_clock_skew pairs launch and capture registers of timed paths only,
# so we take the spread of clk arrival over every register clock pin instead.
if {$corner eq "slow" && $mode eq "func"} {
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend failures "no clock arrival at [get_full_name $pin]"
      continue
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  if {$earliest eq ""} {
    error "no register clock pins on clk"
  }
  set skew [expr {$latest - $earliest}]
  # The SRAM clock pins are balanced ahead of the flops on purpose (the tree
  # stage's offsets), so the flops' own spread is given beside the check,
  # which counts every register clock pin.
  set flop_arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flop_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set flop_arrivals [lsort -real $flop_arrivals]
  puts [format "clk arrival, flops only: %d flops, %.3f to %.3f ns, spread %.3f ns" [llength $flop_arrivals] \
    [lindex $flop_arrivals 0] [lindex $flop_arrivals end] [expr {[lindex $flop_arrivals end] - [lindex $flop_arrivals 0]}]]
  puts [format "clk arrival: earliest %.3f ns at %s" $earliest $earliest_pin]
  puts [format "clk arrival: latest %.3f ns at %s" $latest $latest_pin]
  puts [format "core-domain skew %.3f ns (limit 0.600)" $skew]
  if {$skew > 0.6} {
    lappend failures [format "core-domain skew %.3f ns, at most 0.6 ns allowed" $skew]
  }
}

# flops behind clock gates
# We walk each flop's clock net back towards its source through single-input
# cells. The test clock muxes carry the functional clock on A0 (test_mode
# low), so the walk continues there.
proc gated_net {net} {
  global gated_nets
  set name [$net getName]
  if {[dict exists $gated_nets $name]} {
    return [dict get $gated_nets $name]
  }
  dict set gated_nets $name 0
  set result 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      set result 1
    } elseif {[string match sg13g2_mux2_* $master]} {
      set result [gated_net [[$inst findITerm A0] getNet]]
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] == 1} {
        set result [gated_net [[lindex $inputs 0] getNet]]
      }
    }
  }
  dict set gated_nets $name $result
  return $result
}

if {$corner eq "slow" && $mode eq "func"} {
  set gated_nets {}
  set flops 0
  set gated 0
  set ungated_by_net {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    incr flops
    if {[gated_net $net]} {
      incr gated
    } else {
      dict incr ungated_by_net [$net getName]
    }
  }
  set gated_share [expr {100.0 * $gated / $flops}]
  puts [format "flops behind clock gates: %d of %d (%.2f%%, limit 95%%)" $gated $flops $gated_share]
  foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $ungated_by_net] 0 9] {
    puts "  ungated: $count flops on $name"
  }
  if {$gated_share < 95.0} {
    lappend failures [format "%.2f%% of flops behind clock gates, at least 95%% needed" $gated_share]
  }
}

# clock-path slew
# The tree is collected backwards from every register and SRAM clock pin,
# through each cell input that carries a clock in this mode.
if {[dict exists $clock_slew_limits $mode]} {
  set limit [dict get $clock_slew_limits $mode]
  set pending [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */A_CLK]]
  set tree_nets {}
  set clock_pins {}
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [dict exists $tree_nets [get_full_name $net]]} continue
    dict set tree_nets [get_full_name $net] 1
    foreach net_pin [get_pins -quiet -of_objects $net] {
      lappend clock_pins $net_pin
      if {[get_property $net_pin direction] ne "output"} continue
      foreach input [get_pins -quiet -of_objects [get_cells -of_objects $net_pin] -filter "direction == input"] {
        if {[llength [get_property $input clocks]]} {
          lappend pending $input
        }
      }
    }
  }
  if {![llength $clock_pins]} {
    error "no clock-tree pins found"
  }
  set worst 0.0
  set over 0
  foreach pin $clock_pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "clock-path slew: worst %.3f ns at %s over %d pins, limit %.3f ns" $worst $worst_pin [llength $clock_pins] $limit]
  if {$over} {
    lappend failures "$over clock-tree pins over the $limit ns transition limit in $mode at $corner"
  }
} else {
  puts "clock-path slew: the $mode SDC sets no set_max_transition -clock_path, so no limit applies"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS clock report $corner $mode"
