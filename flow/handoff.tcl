# stcpm_chip hand-off views at one corner: SPEF and Liberty timing model, and the abstract LEF
set flow_dir [file dirname [file normalize [info script]]]
set final_dir $::env(STCPM_FINAL)
set handoff_dir $::env(STCPM_HANDOFF)
set corner $::env(STCPM_CORNER)
file mkdir $handoff_dir

read_db $final_dir/final.odb

# One corner a session. With several corners loaded, the fast timing model
# picked up the slow corner's delays.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views [dict create \
  slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C rc 1.11} \
  typ_1p20V_25C {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C rc 1.0} \
  fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C rc 0.89}]
set view [dict get $views $corner]

read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $view stdcell].lib
read_liberty $platform_dir/lib/sg13g2_io_[dict get $view io].lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_[dict get $view sram].lib
}

# parasitics
# The platform's rules are nominal. The slow and fast files scale resistance
# and capacitance by 11% up and down, the spread that sign-off extracts with.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -max_res 50 -coupling_threshold 0.1
set scale [dict get $view rc]
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
set spef $handoff_dir/stcpm_chip_$corner.spef
write_spef $spef

# timing model
# The model is written from the functional constraints with the tree built.
# Inputs get an ideal drive, because a driving cell would be counted into
# every arc of the model and again by the board that uses it.
set ::clock_tree_built 1
read_sdc $flow_dir/stcpm_func.sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
read_spef $spef
write_timing_model -library_name stcpm_chip_$corner $handoff_dir/stcpm_chip_$corner.lib

if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/stcpm_chip.lef
}
