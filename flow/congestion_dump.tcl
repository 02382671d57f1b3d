# Dump the global-route capacity and usage of every gcell for the congestion map
read_db $::env(STCPM_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "[$::env(STCPM_ODB)] has no gcell grid: it was not globally routed"
}
set out [open $::env(STCPM_DUMP) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "grid_x [$grid getGridX]"
puts $out "grid_y [$grid getGridY]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]"
}

set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      puts $out "gcell $name [$layer getDirection] $x $y [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]"
    }
  }
}
close $out
