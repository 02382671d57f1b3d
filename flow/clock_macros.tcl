# Clock nets across the SRAMs
#
# The SRAMs block the routing layers below their grid, and on build/q1 a
# routed clock wire from one side of an SRAM to the other went round the
# SRAM's end: the survivor memory's leaves came out 200 to 730 um longer
# than their pins' spread (one of 204 um across survivor RAM 0 routed at
# 988 um), and its registers 0.3 to 0.6 ns later than the tree's estimate.
# The tree builder, the latency balance and the leaf split estimate every
# wire as a Steiner tree through the SRAM. Each tree net with a load whose
# every monotone path from the driver crosses an SRAM hands those loads to a
# buffer of their own at the SRAM's nearer end on their side, where the wire
# really passes, so that the estimate of both nets follows the route. SRAMs
# less than 10 um apart count as one block.

proc clock_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    lappend boxes [list [ord::dbu_to_microns [$b xMin]] [ord::dbu_to_microns [$b yMin]] \
      [ord::dbu_to_microns [$b xMax]] [ord::dbu_to_microns [$b yMax]]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set count [llength $boxes]
    for {set i 0} {$i < $count && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
        lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
        lassign [lindex $boxes $j] bx0 by0 bx1 by1
        set x_overlap [expr {$ax0 <= $bx1 && $bx0 <= $ax1}]
        set y_overlap [expr {$ay0 <= $by1 && $by0 <= $ay1}]
        set x_gap [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
        set y_gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
        if {($x_overlap && $y_gap < 10.0) || ($y_overlap && $x_gap < 10.0)} {
          set box [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
            [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
          set boxes [lreplace $boxes $j $j]
          set boxes [lreplace $boxes $i $i $box]
          set merged 1
        }
      }
    }
  }
  return $boxes
}

proc clock_macro_edge {box x y} {
  lassign $box x0 y0 x1 y1
  if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
    return [list $x $y]
  }
  set gaps [list [list [expr {$x - $x0}] [expr {$x0 - 0.01}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 0.01}] $y] \
    [list [expr {$y - $y0}] $x [expr {$y0 - 0.01}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 0.01}]]]
  return [lrange [lindex [lsort -real -index 0 $gaps] 0] 1 2]
}

# The longest detour that any block forces on a wire from p to q, with the
# block and the end it passes: {detour index end}, end one of w e s n.
proc clock_macro_detour {boxes px py qx qy} {
  set best [list 0.0 -1 ""]
  set index 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    # an SRAM's own pins lie just inside its outline: take them to its edge
    lassign [clock_macro_edge $box $px $py] px py
    lassign [clock_macro_edge $box $qx $qy] qx qy
    set ylo [expr {min($py, $qy)}]
    set yhi [expr {max($py, $qy)}]
    set xlo [expr {min($px, $qx)}]
    set xhi [expr {max($px, $qx)}]
    if {$ylo <= $y0 && $yhi >= $y1 && $xlo >= $x0 && $xhi <= $x1} {
      set west [expr {2.0 * ($xlo - $x0)}]
      set east [expr {2.0 * ($x1 - $xhi)}]
      if {$west <= $east} {
        set d [list $west $index w]
      } else {
        set d [list $east $index e]
      }
      if {[lindex $d 0] > [lindex $best 0]} {
        set best $d
      }
    }
    if {$xlo <= $x0 && $xhi >= $x1 && $ylo >= $y0 && $yhi <= $y1} {
      set south [expr {2.0 * ($ylo - $y0)}]
      set north [expr {2.0 * ($y1 - $yhi)}]
      if {$south <= $north} {
        set d [list $south $index s]
      } else {
        set d [list $north $index n]
      }
      if {[lindex $d 0] > [lindex $best 0]} {
        set best $d
      }
    }
    incr index
  }
  return $best
}

# the tree's nets, from every clock sink up to the roots
proc clock_tree_nets {} {
  set nets [dict create]
  set seen [dict create]
  foreach pin [all_registers -clock_pins] {
    while {1} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} break
      set name [get_full_name $net]
      if {[dict exists $seen $name]} break
      dict set seen $name 1
      set found [clock_tree_driver $pin]
      if {$found eq ""} break
      dict set nets $name 1
      lassign $found node pin
    }
  }
  return [dict keys $nets]
}

proc route_clock_round_macros {min_detour buffer {trunk_buffer sg13g2_buf_16}} {
  set boxes [clock_macro_boxes]
  set register_clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
  }
  set nets 0
  set added 0
  set total 0.0
  foreach net_name [clock_tree_nets] {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    lassign [clock_split_pin_xy $driver] dx dy
    # loads across a block, by block and end
    set groups [dict create]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      lassign [clock_split_pin_xy $pin] sx sy
      lassign [clock_macro_detour $boxes $dx $dy $sx $sy] detour index end
      if {$detour < $min_detour} continue
      dict lappend groups "$index $end" [list $pin $sx $sy $detour]
    }
    if {![dict size $groups]} continue
    incr nets
    dict for {key group} $groups {
      lassign $key index end
      lassign [lindex $boxes $index] x0 y0 x1 y1
      set cx 0.0
      set cy 0.0
      set cell $buffer
      set worst 0.0
      foreach sink $group {
        set cx [expr {$cx + [lindex $sink 1]}]
        set cy [expr {$cy + [lindex $sink 2]}]
        set worst [expr {max($worst, [lindex $sink 3])}]
        if {![dict exists $register_clock_pins [get_full_name [lindex $sink 0]]]} {
          set cell $trunk_buffer
        }
      }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      # at the block's end on the loads' side, inside the core
      switch $end {
        w { set cx [expr {$x0 + 6.0}] }
        e { set cx [expr {$x1 - 6.0}] }
        s { set cy [expr {$y0 + 6.0}] }
        n { set cy [expr {$y1 - 6.0}] }
      }
      if {$end eq "w" || $end eq "e"} {
        # the loads' side of the block
        if {$cy > $y1} {
          set cy [expr {max($cy, $y1 + 6.0)}]
        } else {
          set cy [expr {min($cy, $y0 - 6.0)}]
        }
      } else {
        if {$cx > $x1} {
          set cx [expr {max($cx, $x1 + 6.0)}]
        } else {
          set cx [expr {min($cx, $x0 - 6.0)}]
        }
      }
      insert_buffer -buffer_cell $cell -net $net_name -load_pins [lmap s $group {lindex $s 0}] \
        -location [list $cx $cy] -buffer_name clock_macro -net_name clock_macro_net
      incr added
      set total [expr {$total + $worst}]
    }
  }
  puts [format "clock nets across SRAMs: %d nets, %d buffers at the SRAM ends, %.0f um of detour taken out of the estimate" \
    $nets $added $total]
  return $added
}

# the same count without changing anything, for the reports
proc report_clock_macro_detours {min_detour} {
  set boxes [clock_macro_boxes]
  set nets 0
  set total 0.0
  foreach net_name [clock_tree_nets] {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    lassign [clock_split_pin_xy $driver] dx dy
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      lassign [clock_split_pin_xy $pin] sx sy
      set worst [expr {max($worst, [lindex [clock_macro_detour $boxes $dx $dy $sx $sy] 0])}]
    }
    if {$worst >= $min_detour} {
      incr nets
      set total [expr {$total + $worst}]
    }
  }
  puts [format "clock nets across SRAMs: %d nets with a detour of %.0f um or more, %.0f um in all" $nets $min_detour $total]
  return $nets
}
