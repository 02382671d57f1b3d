# stcpm_chip final database, DEF and netlists from the routed design
set flow_dir [file dirname [file normalize [info script]]]
set final_dir $::env(STCPM_FINAL)
file mkdir $final_dir

read_db $::env(STCPM_ROUTE_ODB)
source $flow_dir/corners.tcl
set block [ord::get_db_block]

# supply pins
# The routed database must arrive with every supply pin on a net of its own
# kind. This runs no global_connect, so a cell that was added after the last
# one shows up here rather than as an open in the layout.
set open_pins {}
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  puts "FAIL supply pins not on a supply net of their kind: [llength $open_pins] of $checked"
  foreach pin [lrange $open_pins 0 19] {
    puts "  $pin"
  }
  exit 1
}
puts "final: $checked supply pins connected"

# Fill cells, pad fillers and corners carry no logic, so the hand-off netlist
# leaves them out. The netlist with supplies keeps every cell for LVS.
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^sg13g2_(fill_|decap_|Filler|Corner)} $master]} {
    lappend physical_only $master
  }
}
puts "final: netlist leaves out $physical_only"

write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells $physical_only $final_dir/final.v
write_verilog -include_pwr_gnd $final_dir/final_pg.v
