# stcpm_chip filler cells, detailed routing and antenna repair
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(STCPM_BUILD)

set drc_report $build_dir/5_route_drc.rpt
set first $build_dir/5_2_route_first.odb
# STCPM_DRT_RESUME=1 takes the first detailed route saved by an earlier
# session of this build, if it was written after the global route it starts
# from, and goes on with the antenna rounds.
set resume [expr {[info exists ::env(STCPM_DRT_RESUME)] && $::env(STCPM_DRT_RESUME) == 1}]
if {$resume} {
  if {![file exists $first] || [file mtime $first] <= [file mtime $build_dir/5_1_grt.odb]} {
    error "STCPM_DRT_RESUME=1: $first is missing or older than $build_dir/5_1_grt.odb"
  }
  puts "detailed route: resumed from $first"
  read_db $first
  source $flow_dir/corners.tcl
} else {
  read_db $build_dir/5_1_grt.odb
  source $flow_dir/corners.tcl
  if {![grt::have_routes]} {
    error "$build_dir/5_1_grt.odb holds no global route"
  }

  # fillers
  # Decap cells are left out because they break M1.b on this kit. Fillers go
  # in before detailed routing, so the router sees their Metal1.
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect

  # detailed route
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
  write_db $first
}

# antennas
# Each repair costs another detailed route, so at most three rounds are run.
# The diodes need free sites, so the fillers come out for each repair and go
# back before the router runs again.
set rounds 0
while {[check_antennas -report_file $build_dir/5_route_antennas.rpt] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
  incr rounds
}
set antennas [check_antennas -report_file $build_dir/5_route_antennas.rpt]

# Router violations are counted from its final report, which holds one
# "violation type" line for each.
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "detailed route: $violations violations, $antennas antenna violations after $rounds repair rounds"

global_connect
write_db $build_dir/5_route.odb
