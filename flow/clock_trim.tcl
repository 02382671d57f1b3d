# Core clock trim on a routed database, for the post-route repair
#
# The tree stage balances clk on placement estimates (flow/clock_balance.tcl)
# and the routed clock nets come out longer in places. On build/q1's final
# layout the flops' clock arrivals spread over 5.156 to 6.250 ns at the slow
# corner (99% of them within 5.277 to 5.800 ns): the survivor memory's
# registers were the latest, 6.0 to 6.25 ns, behind its unit gate (slgcp_1
# on 0.153 pF, 0.96 ns slew, 0.74 ns) and tree buffers of drive 4 on
# 0.25 pF (0.41 ns slew, 0.57 ns); the earliest were ACS stage registers
# (review R52). The trim reads the routed parasitics and works in two steps:
#
# - drive: a tree cell with over 0.3 ns of slew at its output above any
#   flop within the window of the latest one gets more drive, a tree buffer
#   one size up, a clock gate a buf_16 at its output. Flops that this makes
#   early are left to the second step.
# - delay: each tree cell takes the smallest need of the flops below it
#   (the latest flop less the window, less its own arrival), less what its
#   ancestors took, as in the tree stage. A share under the threshold is
#   not dropped as there but left to the cells below, so that a flop's need
#   is met even where it is spread over many small shares. SRAM clock pins
#   aim earlier by their offsets.
#
# Needs flow/clock_balance.tcl (clock_tree_driver, sink_offset).

proc trim_flop_arrivals {clock} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend values [get_property $pin arrival_max_rise]
  }
  return [lsort -real $values]
}

proc report_flop_spread {clock label} {
  set values [trim_flop_arrivals $clock]
  set message [format "clock trim %s %s: %d flops, %.3f to %.3f ns, spread %.3f ns" $clock $label [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  puts $message
  return $message
}

# the earliest and latest flop below each tree cell
proc trim_tree {clock} {
  global trim_earliest trim_latest
  array unset trim_earliest
  array unset trim_latest
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set walk $pin
    while {1} {
      set found [clock_tree_driver $walk]
      if {$found eq ""} break
      lassign $found node walk
      if {![info exists trim_earliest($node)] || $arrival < $trim_earliest($node)} {
        set trim_earliest($node) $arrival
      }
      if {![info exists trim_latest($node)] || $arrival > $trim_latest($node)} {
        set trim_latest($node) $arrival
      }
    }
  }
}

# a cell by its full name, which may hold brackets
proc trim_cell {name} {
  return [get_cells -quiet [string map {"[" "\\[" "]" "\\]"} $name]]
}

proc trim_drive {clock window} {
  global trim_latest
  set values [trim_flop_arrivals $clock]
  set late [expr {[lindex $values end] - $window}]
  trim_tree $clock
  set upsized 0
  set buffered 0
  foreach node [array names trim_latest] {
    if {$trim_latest($node) < $late} continue
    if {[string match clock_delay* $node] || [string match test_clock_delay* $node] || [string match clock_trim* $node]} continue
    set cell [trim_cell $node]
    if {![llength $cell]} {
      error "clock trim: tree cell $node not found"
    }
    set master [get_property $cell ref_name]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    if {[get_property $output slew_max] <= 0.3} continue
    if {[regexp {^sg13g2_buf_(2|4|8)$} $master -> drive]} {
      replace_cell $cell sg13g2_buf_[expr {2 * $drive}]
      incr upsized
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_drive -net_name clock_drive_net
      incr buffered
    }
  }
  puts [format "clock trim %s: cells above flops later than %.3f ns, %d tree buffers one size up, %d clock gates buffered" \
    $clock $late $upsized $buffered]
  return [expr {$upsized + $buffered}]
}

proc trim_delay {clock window threshold offsets} {
  set arrivals {}
  set latest 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals [list $pin $arrival]
    if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  # smallest need below each node, its parent, its direct sinks
  array set need {}
  array set parent {}
  array set input {}
  array set direct {}
  array set sink_need {}
  foreach entry $arrivals {
    lassign $entry sink arrival
    set own [expr {max(0.0, $latest - $window - [sink_offset $sink $offsets] - $arrival)}]
    set sink_need($sink) $own
    set walk $sink
    set child ""
    while {1} {
      set found [clock_tree_driver $walk]
      if {$found eq ""} break
      lassign $found node walk
      if {$child ne ""} {
        set parent($child) $node
      } else {
        lappend direct($node) $sink
      }
      if {[info exists need($node)] && $need($node) <= $own} break
      set need($node) $own
      set input($node) $walk
      set child $node
    }
  }
  # depth from the root, so that shares are settled top down
  array set depth {}
  foreach node [array names need] {
    set d 0
    set up $node
    while {[info exists parent($up)]} {
      set up $parent($up)
      incr d
    }
    set depth($node) $d
  }
  set order [lsort -command [list apply {{depth a b} {
    expr {[dict get $depth $a] - [dict get $depth $b]}
  }} [array get depth]] [array names need]]
  # realized delay above each node: what its nearest delayed ancestor took
  array set realized {}
  set plan {}
  foreach node $order {
    set above [expr {[info exists parent($node)] ? $realized($parent($node)) : 0.0}]
    set extra [expr {$need($node) - $above}]
    if {$extra >= $threshold} {
      lappend plan [list $input($node) $extra]
      set realized($node) $need($node)
    } else {
      set realized($node) $above
    }
  }
  # sinks still short of their need get a chain of their own, one for all
  # such sinks of a node
  foreach node [array names direct] {
    set early {}
    set least ""
    foreach sink $direct($node) {
      set extra [expr {$sink_need($sink) - $realized($node)}]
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
  # chains, top down, each cell measured after insertion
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
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clock_trim -net_name clock_trim_net
      incr cells
    }
  }
  puts [format "clock trim %s: latest flop %.3f ns, %d places delayed, %d cells" $clock $latest [llength $plan] $cells]
  return $cells
}
