# Floorplan and scan targets of stcpm_chip, checked on a placed database
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(STCPM_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A known bad edit of the layout, to show that the checks fail.
if {[info exists ::env(STCPM_EDIT)]} {
  source $::env(STCPM_EDIT)
}

set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlap {a0 a1 b0 b1} {
  return [expr {$a0 < $b1 && $b0 < $a1}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization: cells and SRAMs over the whole core, 52 +- 2 %
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  } else {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {abs($utilization - 52.0) <= 2.0}] [format "%.1f %%" $utilization]

# kept-free corner: a hard blockage on 6 % of the core in the north-east, with
# no cell in it and no signal layer open over it
set corner ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    set corner $box
  }
}
if {$corner eq ""} {
  result corner 0 "no hard blockage at the north-east corner of the core"
} else {
  set share [expr {100.0 * [um [$corner getDX]] * [um [$corner getDY]] / $core_area}]
  result corner_area [expr {$share >= 6.0 && $share < 6.5 && [$corner getDX] == [$corner getDY]}] [format "%.2f %% of the core" $share]
  set inside {}
  foreach inst [concat $cells $macros] {
    set box [$inst getBBox]
    if {[overlap [$box xMin] [$box xMax] [$corner xMin] [$corner xMax]] && [overlap [$box yMin] [$box yMax] [$corner yMin] [$corner yMax]]} {
      lappend inside [$inst getName]
    }
  }
  result corner_empty [expr {![llength $inside]}] "[llength $inside] instances, first [lindex $inside 0]"
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlap [$box xMin] [$box xMax] [$corner xMin] [$corner xMax]] && [overlap [$box yMin] [$box yMax] [$corner yMin] [$corner yMax]]} {
      incr rows
    }
  }
  result corner_rows [expr {$rows == 0}] "$rows rows reach into it"
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$corner xMin] && [$box yMin] <= [$corner yMin] && [$box xMax] >= [$corner xMax] && [$box yMax] >= [$corner yMax]} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set open {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $covered} {
      lappend open $layer
    }
  }
  result corner_routing [expr {![llength $open]}] "no obstruction on $open"
}

# macros: upright or mirrored, inside the core and touching its edge
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  result "orient $name" [expr {[$inst getOrient] in {R0 MX MY R180}}] [$inst getOrient]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result "inside $name" $inside "outside the core"
  set touch [expr {[$box xMin] == [$core xMin] || [$box yMin] == [$core yMin] || [$box xMax] == [$core xMax] || [$box yMax] == [$core yMax]}]
  result "edge $name" $touch "does not touch the core edge"
}

# channels: SRAMs stacked in one column either stand back to back, 4 to 8 um
# apart for the wells rules with no row between them, or face each other with
# their pin edges across a channel wide enough for their nets
set channel_width [dict create RM_IHPSG13_1P_256x64_c2_bm_bist 100.0 RM_IHPSG13_1P_512x32_c2_bm_bist 60.0 RM_IHPSG13_1P_256x32_c2_bm_bist 60.0]
foreach lower $macros {
  foreach upper $macros {
    set low [$lower getBBox]
    set high [$upper getBBox]
    if {$lower eq $upper || [$high yMin] < [$low yMax] || ![overlap [$low xMin] [$low xMax] [$high xMin] [$high xMax]]} continue
    set between 0
    foreach other $macros {
      set box [$other getBBox]
      if {[$box yMin] >= [$low yMax] && [$box yMax] <= [$high yMin] && [overlap [$low xMin] [$low xMax] [$box xMin] [$box xMax]]} {
        set between 1
      }
    }
    if {$between} continue
    set gap [um [expr {[$high yMin] - [$low yMax]}]]
    set need [tcl::mathfunc::max [dict get $channel_width [[$lower getMaster] getName]] [dict get $channel_width [[$upper getMaster] getName]]]
    set facing [expr {[$lower getOrient] in {MX R180} && [$upper getOrient] in {R0 MY}}]
    set back_to_back [expr {$gap >= 4.0 && $gap <= 8.0 && [$lower getOrient] in {R0 MY} && [$upper getOrient] in {MX R180}}]
    set ok [expr {$back_to_back || ($facing && $gap >= $need)}]
    result "channel [$lower getName] [$upper getName]" $ok [format "%.1f um, pins %s/%s" $gap [$lower getOrient] [$upper getOrient]]
  }
}

# rows stop 4 um from every SRAM, past the wells rules' widest spacing
set near_rows 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [ord::microns_to_dbu 4.0]}]
  set y0 [expr {[$box yMin] - [ord::microns_to_dbu 4.0]}]
  set x1 [expr {[$box xMax] + [ord::microns_to_dbu 4.0]}]
  set y1 [expr {[$box yMax] + [ord::microns_to_dbu 4.0]}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      incr near_rows
    }
  }
}
result "row halo" [expr {$near_rows == 0}] "$near_rows rows within 4 um of an SRAM"

# pads: each side as in the pad table, and no signal pad in front of an SRAM or
# the kept-free corner
set expected [dict create]
set side ""
set rtl [open $flow_dir/../rtl/stcpm_chip.sv]
foreach line [split [read $rtl] "\n"] {
  if {[regexp {//\s*(west|north|east|south) side} $line -> side]} continue
  if {[regexp {\m(sg13g2_IOPad\w+)\s+(u_pad_\w+)} $line -> master name]} {
    dict set expected $name $side
  }
}
close $rtl

foreach name [dict keys $expected] {
  set pad [$block findInst $name]
  if {$pad eq "NULL"} {
    result "pad $name" 0 "missing"
    continue
  }
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  result "side $name" [expr {$side eq [dict get $expected $name]}] "on the $side side"
  if {![string match {sg13g2_IOPad[IO][nu]*} [[$pad getMaster] getName]]} continue

  # what lies right behind the pad along its core edge
  if {$side in {west east}} {
    set span [list [$box yMin] [$box yMax]]
  } else {
    set span [list [$box xMin] [$box xMax]]
  }
  set faced {}
  foreach inst $macros {
    set macro [$inst getBBox]
    switch $side {
      west  { set at_edge [expr {[$macro xMin] == [$core xMin]}]; set along [list [$macro yMin] [$macro yMax]] }
      east  { set at_edge [expr {[$macro xMax] == [$core xMax]}]; set along [list [$macro yMin] [$macro yMax]] }
      south { set at_edge [expr {[$macro yMin] == [$core yMin]}]; set along [list [$macro xMin] [$macro xMax]] }
      north { set at_edge [expr {[$macro yMax] == [$core yMax]}]; set along [list [$macro xMin] [$macro xMax]] }
    }
    if {$at_edge && [overlap {*}$span {*}$along]} {
      lappend faced [$inst getName]
    }
  }
  if {$corner ne ""} {
    if {($side eq "north" && [overlap {*}$span [$corner xMin] [$corner xMax]]) || ($side eq "east" && [overlap {*}$span [$corner yMin] [$corner yMax]])} {
      lappend faced "the kept-free corner"
    }
  }
  result "front $name" [expr {![llength $faced]}] "faces [join $faced {, }]"
}

# signal layers: Metal1 to Metal5 in the flow, and no signal wire above them
set settings [open $flow_dir/floorplan.tcl]
set layers_set [regexp {set_routing_layers -signal Metal[12]-Metal5\M} [read $settings]]
close $settings
set high_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} {
      lappend high_wires [$net getName]
      break
    }
  }
}
result signal_layers [expr {$layers_set && ![llength $high_wires]}] "setting found: $layers_set, wires above Metal5: [lrange $high_wires 0 3]"

# scan chains: four, equal within one flop, falling-edge flops first in chain 0,
# no chain ending on a synchronizer's first stage, scan_out gated by test_mode
# Repair buffers may sit between a flop and the next scan input.
proc buffered {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[[$block findInst u_pad_scan_in$chain] findITerm p2c] getNet]
  set members {}
  while {$net ne "NULL"} {
    set next ""
    set lockup ""
    foreach reached [buffered $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_dllrq* [[[$iterm getInst] getMaster] getName]]} {
          set lockup [$iterm getInst]
        }
      }
    }
    # a lockup latch between clock domains is passed, not counted
    if {$next eq "" && $lockup ne ""} {
      set net [[$lockup findITerm Q] getNet]
      continue
    }
    if {$next eq "" || [llength $members] > 100000} break
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths [llength $members]
  set gated 0
  set out_net [[[$block findInst u_pad_scan_out$chain] findITerm c2p] getNet]
  if {$out_net ne "NULL" && $net ne "NULL"} {
    set test_nets [lmap reached [buffered [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]] {$reached getName}]
    set last_nets [lmap reached [buffered $net] {$reached getName}]
    foreach iterm [$out_net getITerms] {
      set gate [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_and2* [[$gate getMaster] getName]]} {
        set inputs [lmap pin {A B} {[[$gate findITerm $pin] getNet] getName}]
        set gated [expr {[llength [lmap name $inputs {expr {$name in $last_nets ? $name : [continue]}}]] && [llength [lmap name $inputs {expr {$name in $test_nets ? $name : [continue]}}]]}]
      }
    }
  }
  result "chain $chain output" $gated "scan_out$chain is not the last flop ANDed with test_mode"
  set last [lindex $members end]
  result "chain $chain end" [expr {$last ne "" && ![string match *stage1* [$last getName]]}] "ends on [expr {$last eq "" ? "nothing" : [$last getName]}]"
  if {$chain == 0} {
    set falling_first 1
    set seen_rising 0
    foreach inst $members {
      set driver ""
      foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[[$iterm getInst] getMaster] getName]
        }
      }
      if {[string match sg13g2_inv* $driver]} {
        if {$seen_rising} {
          set falling_first 0
        }
      } else {
        set seen_rising 1
      }
    }
    result "chain 0 falling edge first" $falling_first "a falling-edge flop follows a rising-edge one"
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result chain_balance [expr {[tcl::mathfunc::min {*}$lengths] > 0 && $spread <= 1}] "lengths $lengths"

puts "$failures failed"
if {$failures} {
  exit 1
}
