# Standard-cell power of each unit and of the clock tree, idle against full load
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

# Tree cells carry no unit in their names, so every cell with an output in
# the clock network counts as tree. Other cells go to the unit that their
# name starts with.
set units {u_core.u_cap u_core.u_chest u_core.u_bmu u_core.u_acs u_core.u_smu u_core.u_ctl}
set group_of {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match RM_* $master] || [string match sg13g2_IOPad* $master]} continue
  set name [get_full_name $cell]
  set group other
  foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    if {[sta::is_clock $output]} {
      set group tree
    }
  }
  if {$group ne "tree"} {
    foreach unit $units {
      if {[string match $unit.* $name]} {
        set group [string range $unit 7 end]
        break
      }
    }
  }
  dict set group_of $name $group
}

set scene [sta::cmd_scene]
foreach run {workload idle} {
  read_saif -scope $::env(STCPM_SCOPE) $::env(STCPM_ACTIVITY_[string toupper $run])
  set sum {}
  dict for {name group} $group_of {
    set power [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
    if {![dict exists $sum $group]} {
      dict set sum $group 0.0
    }
    dict set sum $group [expr {[dict get $sum $group] + $power}]
  }
  set totals($run) $sum
}
puts [format "%-8s %12s %12s %8s" group "full (mW)" "idle (mW)" "idle/full"]
set full_total 0.0
set idle_total 0.0
foreach group [concat tree [lmap unit $units {string range $unit 7 end}] other] {
  set full [expr {1e3 * [dict get $totals(workload) $group]}]
  set idle [expr {1e3 * [dict get $totals(idle) $group]}]
  set full_total [expr {$full_total + $full}]
  set idle_total [expr {$idle_total + $idle}]
  puts [format "%-8s %12.3f %12.3f %8.3f" $group $full $idle [expr {$full > 0 ? $idle / $full : 0}]]
}
puts [format "%-8s %12.3f %12.3f %8.3f" total $full_total $idle_total [expr {$idle_total / $full_total}]]
