# Scan chains: four chains of equal length, stitched by placement
set block [ord::get_db_block]
set chains 4

proc pin_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

# The RTL leaves the scan inputs unread, so their pad outputs may have no net yet.
set scan_enable [pin_net [$block findInst u_pad_scan_en] p2c]
set test_mode [pin_net [$block findInst u_pad_test_mode] p2c]

# Clock source of a flop: the pad or test clock mux reached from its CLK pin
# through gates, buffers and inverters, and whether the path inverts.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
    }
    set input "NULL"
    foreach pin {A CLK} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set input [$driver findITerm $pin]
        break
      }
    }
    if {$input eq "NULL"} {
      return [list [$driver getName] $inverted]
    }
    set net [$input getNet]
  }
}

# Order by a serpentine over bands 50 um high, so that each stretch of a chain
# stays in one strip of the core.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / [ord::microns_to_dbu 50]}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# scan flops by clock domain
set falling {}
set domains [dict create]
set source_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [clock_source $inst] source inverted
  dict set source_of $inst $source
  if {$inverted} {
    lappend falling $inst
  } else {
    dict lappend domains $source $inst
  }
}
if {[llength $falling] == 0} {
  error "scan: no falling-edge flop found"
}

# Chain 0 opens with the falling-edge capture flops in bit order, then the rest
# of their domain. The other domains follow, smallest first, so the core
# domain comes last and is the one split between the chains.
set falling [lmap name [lsort -dictionary [lmap inst $falling {$inst getName}]] {$block findInst $name}]
set lead [dict get $source_of [lindex $falling 0]]
set order $falling
set lead_flops {}
if {[dict exists $domains $lead]} {
  set lead_flops [dict get $domains $lead]
  set order [concat $order [serpentine $lead_flops]]
  dict unset domains $lead
}
puts "scan: [expr {[llength $falling] + [llength $lead_flops]}] flops clocked from $lead, [llength $falling] on the falling edge"
set sizes {}
dict for {source insts} $domains {
  lappend sizes [list [llength $insts] $source]
}
foreach item [lsort -integer -index 0 $sizes] {
  set source [lindex $item 1]
  puts "scan: [llength [dict get $domains $source]] flops clocked from $source"
  set order [concat $order [serpentine [dict get $domains $source]]]
}

set total [llength $order]
puts "scan: $total flops"

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockups 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set members [lrange $order $first [expr {($chain + 1) * $total / $chains - 1}]]

  # No chain may end on a synchronizer stage, which would make the scan output
  # a second crossing. Every synchronizer instance is named *_sync.
  set tail [lindex [lsearch -all -not [lmap inst $members {$inst getName}] *_sync.*] end]
  set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

  set previous [pin_net [$block findInst u_pad_scan_in$chain] p2c]
  set previous_inst ""
  foreach inst $members {
    # A lockup latch goes where the chain passes to another clock source,
    # because in shift the trees of those sources reach the flops with
    # different delays. It is open while the launching clock is low, so the
    # next flop sees the new bit half a cycle late whatever the skew.
    if {$previous_inst ne "" && [dict get $source_of $previous_inst] ne [dict get $source_of $inst]} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup$lockups]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie$lockups]
      set tie_net [odb::dbNet_create $block scan_lockup_high$lockups]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_out$lockups]
      [$latch findITerm Q] connect $previous
      lassign [$inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      puts "scan: chain $chain lockup latch scan_lockup$lockups from [dict get $source_of $previous_inst] to [dict get $source_of $inst]"
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [pin_net $inst Q]
    set previous_inst $inst
  }

  # scan_out is gated with test_mode so that it stays low in functional mode.
  set out_pad [$block findInst u_pad_scan_out$chain]
  set out_iterm [$out_pad findITerm c2p]
  set tie_net [$out_iterm getNet]
  $out_iterm disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  set out_net [odb::dbNet_create $block scan_out_gated$chain]
  [$gate findITerm X] connect $out_net
  $out_iterm connect $out_net
  set core [$block getCoreArea]
  set pad_box [$out_pad getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  $gate setLocation [expr {max([$core xMin], min([$core xMax], $pad_x))}] [$core yMin]
  $gate setPlacementStatus PLACED
  puts "scan: chain $chain [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
global_connect
