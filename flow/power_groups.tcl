# Idle and full-load power of the estimator's register groups, their input cones and the clock tree by gate
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_db $::env(STCPM_ODB)
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
read_sdc $flow_dir/stcpm_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(STCPM_SPEF)

set unit u_core.u_chest
set rows [expr {[info exists ::env(STCPM_GROUP_ROWS)] ? $::env(STCPM_GROUP_ROWS) : 25}]

# cell classes
set tree_cells {}
set registers {}
set gates {}
set logic_cells {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match RM_* $master] || [string match sg13g2_IOPad* $master]
      || [string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]
      || [string match sg13g2_antennanp* $master]} {
    continue
  }
  set name [get_full_name $cell]
  set in_tree 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    if {[sta::is_clock $output]} {
      set in_tree 1
    }
  }
  if {$in_tree} {
    lappend tree_cells $name
  } elseif {[string match sg13g2_*df* $master] || [string match sg13g2_dl\[hl\]* $master]} {
    lappend registers $name
  } else {
    lappend logic_cells $name
  }
  if {[string match sg13g2_slgcp* $master]} {
    lappend gates $name
  }
}
puts "cells: [llength $tree_cells] tree, [llength $registers] registers, [llength $logic_cells] logic"

# Register groups of the unit are named by the register with its indices and
# the synthesis suffix removed, so line_re[5][3]$_DFF_P_ joins line_re.
set group_pins {}
set group_flops {}
foreach name $registers {
  if {![string match $unit.* $name]} continue
  regsub {\$.*$} $name {} base
  regsub -all {\[[0-9]+\]} $base {} base
  set group [string range $base [string length $unit.] end]
  dict lappend group_pins $group [sta::find_pin $name/D]
  dict incr group_flops $group
}

# The enable cone of each gate in the unit is a group of its own. The gate
# cell itself is counted with the tree.
# Gates that the flow cloned keep the name of the original after the prefix.
foreach name $gates {
  regsub {^clone_[0-9]+_} $name {} base
  if {![string match $unit.* $base]} continue
  regsub {\.u_cell$} $base {} base
  regsub -all {\[[0-9]+\]} $base {} base
  set group "enable [string range $base [string length $unit.] end]"
  dict lappend group_pins $group [sta::find_pin $name/GATE]
  dict set group_flops $group 0
}

# A logic cell that feeds several groups is shared out evenly between them.
set sequential [dict create]
foreach name [concat $registers $tree_cells] {
  dict set sequential $name 1
}
set cone_of {}
set share {}
dict for {group pins} $group_pins {
  set members {}
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $sequential $name]} continue
    set master [get_property $cell ref_name]
    if {[string match RM_* $master] || [string match sg13g2_IOPad* $master]} continue
    lappend members $name
    dict incr share $name
  }
  dict set cone_of $group $members
}

# Each tree cell takes the chain of gates above it, found by walking up the
# functional clock input (A0 of the test clock muxes).
proc clock_input {name} {
  foreach pin_name {CLK A0 A} {
    set pin [sta::find_pin $name/$pin_name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return ""
}

proc gate_chain {name} {
  global chain_of gate_set
  if {[info exists chain_of($name)]} {
    return $chain_of($name)
  }
  set chain {}
  set pin [clock_input $name]
  if {$pin ne "" && [$pin net] ne "NULL"} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [$pin net] -filter "direction==output"] {
      set driver [get_full_name [get_cells -of_objects $candidate]]
    }
    if {$driver eq ""} {
      set chain [list "port [get_full_name [$pin net]]"]
    } elseif {[string match sg13g2_IOPad* [get_property [get_cells $driver] ref_name]]} {
      set chain [list "pad $driver"]
    } else {
      set chain [gate_chain $driver]
      if {[info exists gate_set($driver)]} {
        lappend chain $driver
      }
    }
  }
  set chain_of($name) $chain
  return $chain
}

foreach name $gates {
  set gate_set($name) 1
}

# power of every cell that a table below counts
proc add {array_name key value} {
  upvar $array_name sum
  if {![info exists sum($key)]} {
    set sum($key) 0.0
  }
  set sum($key) [expr {$sum($key) + $value}]
}

set scene [sta::cmd_scene]
set counted [concat $tree_cells [dict keys $share]]
dict for {group pins} $group_pins {
  foreach pin $pins {
    lappend counted [get_full_name [$pin instance]]
  }
}
set counted [lsort -unique $counted]
foreach run {workload idle} {
  read_saif -scope $::env(STCPM_SCOPE) $::env(STCPM_ACTIVITY_[string toupper $run])
  foreach name $counted {
    set power($run,$name) [expr {1e3 * [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]}]
  }
}

# register groups and cones of the unit
foreach run {workload idle} {
  dict for {group pins} $group_pins {
    set register_sum($run,$group) 0.0
    set cone_sum($run,$group) 0.0
    foreach pin $pins {
      set name [get_full_name [$pin instance]]
      if {![info exists gate_set($name)]} {
        add register_sum $run,$group $power($run,$name)
      }
    }
    foreach name [dict get $cone_of $group] {
      add cone_sum $run,$group [expr {$power($run,$name) / [dict get $share $name]}]
    }
  }
}

set order [lsort -real -decreasing -index 1 [lmap group [dict keys $group_pins] {
  list $group [expr {$register_sum(idle,$group) + $cone_sum(idle,$group)}]
}]]
puts ""
puts "register groups of $unit (mW)"
puts [format "%-40s %6s %9s %9s %9s %9s %9s  %s" group flops "reg full" "reg idle" "cone full" "cone idle" "idle" gate]
set total_full 0.0
set total_idle 0.0
set rest_full 0.0
set rest_idle 0.0
set row 0
foreach item $order {
  lassign $item group idle
  set full [expr {$register_sum(workload,$group) + $cone_sum(workload,$group)}]
  set total_full [expr {$total_full + $full}]
  set total_idle [expr {$total_idle + $idle}]
  if {[incr row] <= $rows} {
    set gate [lindex [gate_chain [get_full_name [[lindex [dict get $group_pins $group] 0] instance]]] end]
    regsub {^clone_[0-9]+_} $gate {} gate
    regsub {\.u_cell$} $gate {} gate
    if {[string match $unit.* $gate]} {
      set gate [string range $gate [string length $unit.] end]
    }
    puts [format "%-40s %6d %9.3f %9.3f %9.3f %9.3f %9.3f  %s" $group [dict get $group_flops $group] \
      $register_sum(workload,$group) $register_sum(idle,$group) \
      $cone_sum(workload,$group) $cone_sum(idle,$group) $idle $gate]
  } else {
    set rest_full [expr {$rest_full + $full}]
    set rest_idle [expr {$rest_idle + $idle}]
  }
}
puts [format "%-40s %6s %9s %9s %9s %9s %9.3f" "other groups" "" "" "" "" "" $rest_idle]
puts [format "%-40s %6s %9s %9s %9s %9s %9.3f" "unit total, full load [format %.3f $total_full]" "" "" "" "" "" $total_idle]

# clock tree by the gates above each cell
foreach name $tree_cells {
  set chain [gate_chain $name]
  set master [get_property [get_cells $name] ref_name]
  set root [lindex $chain 0]
  set gated [lrange $chain 1 end]
  if {[string match sg13g2_slgcp* $master]} {
    set kind gate
  } elseif {[string match sg13g2_dlygate* $master] || [string match clock_delay* $name]} {
    set kind delay
  } else {
    set kind buffer
  }
  if {[llength $gated] == 0} {
    set part "$root, ahead of gates"
  } else {
    regsub {^clone_[0-9]+_} [lindex $gated 0] {} first
    regsub {\.u_cell$} $first {} first
    regsub -all {\[[0-9]+\]} $first {} first
    if {[regexp {^u_core\.u_[a-z]+_cg$} $first]} {
      set part "behind $first"
      if {[llength $gated] > 1 && $first eq "${unit}_cg"} {
        regsub {^clone_[0-9]+_} [lindex $gated 1] {} second
        regsub {\.u_cell$} $second {} second
        regsub -all {\[[0-9]+\]} $second {} second
        append part ", [string range $second [string length $unit.] end]"
      } elseif {[llength $gated] > 1} {
        append part ", group gates"
      }
    } else {
      regsub {^(u_core\.u_[a-z]+)\..*$} $first {\1} owner
      set part "behind group gates of $owner"
    }
  }
  foreach run {workload idle} {
    add tree_sum $run,$part,$kind $power($run,$name)
  }
  add tree_count $part,$kind 1
}

puts ""
puts "clock tree (mW)"
puts [format "%-60s %-7s %6s %9s %9s" part kind cells full idle]
set tree_full 0.0
set tree_idle 0.0
foreach key [lsort -real -decreasing -index 1 [lmap key [array names tree_count] {list $key $tree_sum(idle,$key)}]] {
  set key [lindex $key 0]
  set part [join [lrange [split $key ,] 0 end-1] ,]
  set kind [lindex [split $key ,] end]
  puts [format "%-60s %-7s %6.0f %9.3f %9.3f" $part $kind $tree_count($key) $tree_sum(workload,$key) $tree_sum(idle,$key)]
  set tree_full [expr {$tree_full + $tree_sum(workload,$key)}]
  set tree_idle [expr {$tree_idle + $tree_sum(idle,$key)}]
}
puts [format "%-60s %-7s %6d %9.3f %9.3f" total "" [llength $tree_cells] $tree_full $tree_idle]
