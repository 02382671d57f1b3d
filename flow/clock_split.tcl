# Splitting of spread clock leaf nets
#
# The tree builder clusters sinks to a diameter of 60 um where it can, but
# where one gated net's registers lie far apart, as in the ACS array's metric
# store, some leaf buffers keep sinks several hundred um apart, and a delay
# chain of the latency balance can end far from its sinks. Their wires then
# reach 0.3 pF and the clock slew at the far registers breaks the 150 ps
# limit at the typical corner. The sinks of each net with a sink more than
# `span` um (Manhattan) from its driver are cut into groups no wider than
# `span`, and every group that reaches past `span` from the driver gets a
# buffer of its own at its centre. The kit's fanout limit of 8 binds clock
# nets too, and the builder left root buffers of small gated nets with 32
# sinks: the sinks of a net with more than 8 are cut into groups of at most 8,
# each with its own buffer.

proc clock_split_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc split_clock_leaves {span buffer {max_fanout 8} {trunk_buffer sg13g2_buf_16}} {
  set register_clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
  }
  set leaf_nets [dict create]
  foreach name [dict keys $register_clock_pins] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne ""} {
      dict set leaf_nets [get_full_name $net] 1
    }
  }
  # the tree's inner nets, for the fanout limit
  foreach net [get_nets -quiet clknet_*] {
    dict set leaf_nets [get_full_name $net] 1
  }

  set split 0
  set added 0
  foreach net_name [dict keys $leaf_nets] {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} continue
    lassign [clock_split_pin_xy $driver] dx dy

    # sinks and their positions
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      lappend sinks [list $pin {*}[clock_split_pin_xy $pin]]
    }
    if {[llength $sinks] == 0} continue
    set far_sink 0.0
    foreach sink $sinks {
      set far_sink [expr {max($far_sink, abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy))}]
    }
    set crowded [expr {[llength $sinks] > $max_fanout}]
    set leaf 0
    foreach sink $sinks {
      if {[dict exists $register_clock_pins [get_full_name [lindex $sink 0]]]} {
        set leaf 1
      }
    }
    # the trunk's long wires are the builder's to buffer; only its fanout is
    # judged here
    if {!$crowded && ($far_sink <= $span || !$leaf)} continue

    # greedy groups: the sink farthest from the driver seeds a group of every
    # sink within `span` (Manhattan) of it, at most max_fanout of them; repeat
    # on the rest
    set groups {}
    set rest $sinks
    while {[llength $rest] > 0} {
      set far ""
      set far_distance -1.0
      foreach sink $rest {
        set d [expr {abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy)}]
        if {$d > $far_distance} {
          set far_distance $d
          set far $sink
        }
      }
      set near {}
      set left {}
      foreach sink $rest {
        set d [expr {abs([lindex $sink 1] - [lindex $far 1]) + abs([lindex $sink 2] - [lindex $far 2])}]
        if {$d <= $span} {
          lappend near [list $d $sink]
        } else {
          lappend left $sink
        }
      }
      # at most max_fanout sinks a group, the nearest to the seed
      set near [lsort -real -index 0 $near]
      set group [lmap entry [lrange $near 0 [expr {$max_fanout - 1}]] {lindex $entry 1}]
      foreach entry [lrange $near $max_fanout end] {
        lappend left [lindex $entry 1]
      }
      lappend groups $group
      set rest $left
    }

    # a group whose every sink lies within `span` of the driver stays on the
    # net; every other group gets a buffer at its centre
    set moved 0
    foreach group $groups {
      set near 1
      foreach sink $group {
        if {abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy) > $span} {
          set near 0
        }
      }
      if {$near && !$crowded} continue
      set cx 0.0
      set cy 0.0
      foreach sink $group {
        set cx [expr {$cx + [lindex $sink 1]}]
        set cy [expr {$cy + [lindex $sink 2]}]
      }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      # a group that drives tree buffers gets the builder's largest buffer
      set cell $buffer
      foreach sink $group {
        if {![dict exists $register_clock_pins [get_full_name [lindex $sink 0]]]} {
          set cell $trunk_buffer
        }
      }
      insert_buffer -buffer_cell $cell -net $net_name -load_pins [lmap s $group {lindex $s 0}] \
        -location [list $cx $cy] -buffer_name clock_split -net_name clock_split_net
      incr added
      incr moved
    }
    if {$moved} {
      incr split
    }
  }
  puts "clock split: $split leaf nets reaching past $span um or over $max_fanout sinks, $added buffers"
  return $added
}
