# Clock latency balancing across the clock gates
#
# The tree builder balances each gated net on its own, so the gate hierarchy
# leaves whole units up to 4.4 ns apart. We delay the early branches instead:
# every sink arriving more than `window` before the latest one needs the
# difference, each tree node takes the smallest need below it less what its
# ancestors already took, and a chain of delay cells goes in ahead of the node.
# Sinks inside the window cost nothing, which keeps the chains few.
# A sink whose master matches a pattern in `offsets` aims earlier, at the
# latest arrival less the window and its offset.

proc clock_tree_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_slgcp_* $master]} {
    set pin_name CLK
  } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
    set pin_name A
  } else {
    return ""
  }
  foreach input [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $input lib_pin_name] eq $pin_name} {
      return [list [get_full_name $cell] $input]
    }
  }
  return ""
}

proc clock_sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

proc sink_offset {pin offsets} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  foreach {pattern offset} $offsets {
    if {[string match $pattern $master]} {
      return $offset
    }
  }
  return 0.0
}

proc balance_clock_latency {clock window threshold {offsets {}}} {
  set arrivals [clock_sink_arrivals $clock]
  set latest 0.0
  foreach entry $arrivals {
    set latest [expr {max($latest, [lindex $entry 1])}]
  }

  # smallest need below each node
  array set need {}
  array set sink_need_of {}
  array set parent {}
  array set input {}
  array set direct {}
  foreach entry $arrivals {
    lassign $entry sink arrival
    set sink_need [expr {max(0.0, $latest - $window - [sink_offset $sink $offsets] - $arrival)}]
    set pin $sink
    set child ""
    set sink_need_of($sink) $sink_need
    while {1} {
      set found [clock_tree_driver $pin]
      if {$found eq ""} break
      lassign $found node_name pin
      if {$child ne ""} {
        set parent($child) $node_name
      } else {
        lappend direct($node_name) $sink
      }
      if {[info exists need($node_name)] && $need($node_name) <= $sink_need} {
        break
      }
      set need($node_name) $sink_need
      set input($node_name) $pin
      set child $node_name
    }
  }

  # own share of each node
  set plan {}
  foreach node_name [array names need] {
    set above 0.0
    if {[info exists parent($node_name)]} {
      set above $need($parent($node_name))
    }
    set extra [expr {$need($node_name) - $above}]
    if {$extra >= $threshold} {
      lappend plan [list $input($node_name) $extra]
    }
  }

  # Sinks hung on a node whose other branches arrive later get a chain of
  # their own, one for all such sinks of the node.
  foreach node_name [array names direct] {
    set early {}
    set least ""
    foreach sink $direct($node_name) {
      set extra [expr {$sink_need_of($sink) - $need($node_name)}]
      if {$extra >= $threshold} {
        lappend early $sink
        if {$least eq "" || $extra < $least} {
          set least $extra
        }
      }
    }
    if {$early ne ""} {
      lappend plan [list $early $least]
    }
  }

  # delay chains
  # Each cell is picked by the delay still missing at the node's input and
  # measured after insertion, since the cells' delays follow their loads.
  set cells 0
  foreach entry $plan {
    lassign $entry pins extra
    set pin [lindex $pins 0]
    set target [expr {[get_property $pin arrival_max_rise] + $extra}]
    for {set step 0} {$step < 12} {incr step} {
      set missing [expr {$target - [get_property $pin arrival_max_rise]}]
      if {$missing < 0.5 * $threshold} break
      if {$missing > 0.9} {
        set cell sg13g2_dlygate4sd3_1
      } elseif {$missing > 0.5} {
        set cell sg13g2_dlygate4sd1_1
      } else {
        set cell sg13g2_buf_2
      }
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clock_delay -net_name clock_delay_net
      incr cells
    }
  }
  puts [format "clock balance %s: latest sink %.3f ns, %d nodes delayed, %d cells" $clock $latest [llength $plan] $cells]
  return $cells
}

# The spread is taken over the sinks without an offset.
proc report_clock_spread {clock {offsets {}}} {
  set values {}
  foreach entry [clock_sink_arrivals $clock] {
    lassign $entry sink arrival
    if {[sink_offset $sink $offsets] == 0.0} {
      lappend values $arrival
    }
  }
  set values [lsort -real $values]
  set message [format "%s sink arrivals: %d sinks, %.3f to %.3f ns, spread %.3f ns" $clock [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  puts $message
  return $message
}

# Test clock inputs
# In shift the ADC and host domains take clk through their test clock muxes,
# whose test input move_test_clock_input hangs on the net after the clock
# pad's first buffer, ahead of the core's tree. The sign-off holds every
# register on a port path within 1.2 ns of their mean.
# Delay cells in front of a mux's test input, which only test_mode selects,
# move its domain in shift alone: each mux gets cells until the middle of
# its domain's port registers lies within `window` of the mean of all port
# registers. Run in a shift session.

# clock latency of a register clock pin, for either edge of a clock whose
# falling edge comes at half its period
proc register_clock_latency {pin half} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || $arrival > 1e6} {
    return ""
  }
  return [expr {$arrival - $half * floor($arrival / $half)}]
}

# registers that a path from an input or to an output starts or ends at
proc port_registers {} {
  set names {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min_max -group_path_count 20000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 20000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[llength [get_pins -quiet $start]]} {
      lappend names [get_full_name [get_cells -of_objects $start]]
    }
  }
  set pins {}
  foreach name [lsort -unique $names] {
    set cell [get_cells $name]
    if {[string match sg13g2_IOPad* [get_property $cell ref_name]]} continue
    foreach pin_name {CLK A_CLK GATE_N} {
      set pin [get_pins -quiet $name/$pin_name]
      if {[llength $pin]} {
        lappend pins [get_full_name $pin]
        break
      }
    }
  }
  return $pins
}

# clock pins below a net, through buffers, inverters, delay cells and gates
proc clock_sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|mux2)} $master]} {
          if {[string match sg13g2_slgcp* $master] && [get_property $pin lib_pin_name] ne "CLK"} continue
          if {[string match sg13g2_mux2* $master]} continue
          foreach out [get_pins -of_objects $cell -filter "direction==output"] {
            set out_net [get_nets -quiet -of_objects $out]
            if {[llength $out_net]} {
              lappend next [get_full_name $out_net]
            }
          }
        } else {
          lappend sinks [get_full_name $pin]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# The tree builder takes a test clock input for a leaf and clocks it as late
# as the core's registers, which leaves the domain behind it late in shift
# with nothing to take out. We hang the input on the net after the clock
# pad's first buffer, ahead of the core's tree, remove the buffers that fed
# it alone, and let the delay line below bring it to the core's mean.
proc move_test_clock_input {mux} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $mux] findITerm A1]
  set net [$iterm getNet]
  set chain {}
  set root ""
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "test clock input $mux: no cell drives [$net getName]"
    }
    set cell [$driver getInst]
    if {[string match sg13g2_IOPad* [[$cell getMaster] getName]]} {
      break
    }
    set root $net
    lappend chain $cell
    set input [$cell findITerm [expr {[string match sg13g2_slgcp* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "test clock input $mux: no input on [$cell getName]"
    }
    set net [$input getNet]
  }
  if {$root eq "" || ![regexp {^sg13g2_buf} [[[lindex $chain end] getMaster] getName]]} {
    error "test clock input $mux: no buffer after the clock pad"
  }

  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $root

  # buffers left without a load
  set removed 0
  set net $old_net
  while {[$net getName] ne [$root getName]} {
    set loads 0
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} break
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} break
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  puts [format "test clock input %s: moved to %s after %d tree cells, %d unloaded buffers removed" \
    $mux [$root getName] [expr {[llength $chain] - 1}] $removed]
  return $removed
}

proc balance_test_clock_inputs {muxes half window} {
  set ports [port_registers]
  array set is_port {}
  set sum 0.0
  set count 0
  foreach pin $ports {
    set is_port($pin) 1
    set latency [register_clock_latency [get_pins $pin] $half]
    if {$latency eq ""} continue
    set sum [expr {$sum + $latency}]
    incr count
  }
  set mean [expr {$sum / $count}]
  puts [format "port registers: %d, mean clock latency %.3f ns" $count $mean]
  set cells 0
  foreach mux $muxes {
    set cell [get_cells $mux]
    set test_pin [get_pins -of_objects $cell -filter "lib_pin_name==A1"]
    set out_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    set group {}
    foreach pin [clock_sinks_below [get_full_name $out_net]] {
      if {[info exists is_port($pin)]} {
        lappend group $pin
      }
    }
    if {![llength $group]} {
      puts "test clock input $mux: no port register below it"
      continue
    }
    for {set step 0} {$step < 16} {incr step} {
      set values {}
      foreach pin $group {
        set latency [register_clock_latency [get_pins $pin] $half]
        if {$latency ne ""} {
          lappend values $latency
        }
      }
      set values [lsort -real $values]
      set low [lindex $values 0]
      set high [lindex $values end]
      set missing [expr {$mean - ($low + $high) / 2.0}]
      puts [format "test clock input %s: %d port registers, %.3f to %.3f ns, %.3f ns short of the mean" \
        $mux [llength $values] $low $high $missing]
      if {$missing < $window} break
      if {$missing > 0.9} {
        set master sg13g2_dlygate4sd3_1
      } elseif {$missing > 0.5} {
        set master sg13g2_dlygate4sd1_1
      } else {
        set master sg13g2_buf_2
      }
      insert_buffer -buffer_cell $master -load_pins $test_pin -buffer_name test_clock_delay -net_name test_clock_delay_net
      incr cells
    }
  }
  puts "test clock inputs: $cells delay cells"
  return $cells
}

# Late branches after repair
# Repair after the balance leaves a few branches late (build/n1: the gated
# net of one ACS store group at 5.96 ns against 5.34 ns for the rest), and
# the balance can only delay, so every other sink would follow them. A
# balance cell below which every register arrives past the high percentile
# comes out again, where that leaves its earliest register above the low
# percentile. Cells under an SRAM offset stay.
proc trim_late_delays {clock offsets {passes 3}} {
  set block [ord::get_db_block]
  set removed 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set arrival_of {}
    set values {}
    foreach entry [clock_sink_arrivals $clock] {
      lassign $entry sink arrival
      if {[sink_offset $sink $offsets] != 0.0} {
        dict set arrival_of [get_full_name $sink] offset
        continue
      }
      dict set arrival_of [get_full_name $sink] $arrival
      lappend values $arrival
    }
    set values [lsort -real $values]
    set count [llength $values]
    set low [lindex $values [expr {int(0.02 * $count)}]]
    set high [lindex $values [expr {int(0.98 * $count)}]]

    # candidates, then the topmost of each branch
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match clock_delay* [$inst getName]]} continue
      set output [$inst findITerm X]
      set input [$inst findITerm A]
      if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} continue
      set earliest ""
      set fixed 0
      foreach sink [clock_sinks_below [[$output getNet] getName]] {
        if {![dict exists $arrival_of $sink]} continue
        set arrival [dict get $arrival_of $sink]
        if {$arrival eq "offset"} {
          set fixed 1
          break
        }
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
      if {$fixed || $earliest eq "" || $earliest <= $high} continue
      set name [$inst getName]
      set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      if {$earliest - $delay < $low} continue
      dict set candidates $name 1
    }
    set chosen {}
    foreach name [dict keys $candidates] {
      set pin [get_pins $name/A]
      set topmost 1
      while {1} {
        set found [clock_tree_driver $pin]
        if {$found eq ""} break
        lassign $found node pin
        if {[dict exists $candidates $node]} {
          set topmost 0
          break
        }
      }
      if {$topmost} {
        lappend chosen $name
      }
    }
    if {![llength $chosen]} break

    foreach name $chosen {
      set inst [$block findInst $name]
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm X] getNet]
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
    }
    estimate_parasitics -placement
    puts [format "late branches, pass %d: registers %.3f to %.3f ns (2nd and 98th percentile), %d balance cells removed" \
      $pass $low $high [llength $chosen]]
  }
  return $removed
}
