# Scan chains traced on a placed or routed database, and its netlist
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT)

# Scan loads of a net: scan data pins, lockup latches and the scan_out gates,
# looked for through the buffers that repair and hold fixing put in the way.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master]) || [string match scan_out_gate* [$inst getName]]} {
        lappend loads $iterm
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $loads
}

set plusargs {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[[$block findInst u_pad_scan_in$chain] findITerm p2c] getNet]
  set flops 0
  set lockups 0
  set first ""
  set previous_net ""
  while {1} {
    if {$net eq "NULL"} {
      error "chain $chain ends in an open pin after $flops flops"
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain has [llength $loads] scan loads on [$net getName] after $flops flops"
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match scan_out_gate* [$inst getName]]} break
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      incr lockups
    } else {
      incr flops
      if {$first eq ""} {
        set first [$inst getName]
      }
    }

    # the link to break for the bad-input run: a flop halfway along chain 1
    if {$chain == 1 && $flops == 2000 && $previous_net ne ""} {
      set break_inst $inst
      set break_net $previous_net
    }
    set previous_net $net
    set net [[$inst findITerm Q] getNet]
    if {$flops > 50000} {
      error "chain $chain does not end"
    }
  }

  # the gate must reach the scan_out pad, through buffers at most
  set net [[$inst findITerm X] getNet]
  set pad [$block findInst u_pad_scan_out$chain]
  while {[[$pad findITerm c2p] getNet] ne $net} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      error "chain $chain: [$inst getName] does not drive scan_out$chain"
    }
    set net $next
  }
  puts "chain $chain: $flops flops, $lockups lockup latches, first $first"
  lappend plusargs "+length$chain=$flops"
}

# bad inputs
# SCAN_BREAK makes chain 1 skip one flop, one short of the length traced above.
# XPROP_NO_RESET names a flop whose reset pin is tied high.
if {[info exists ::env(SCAN_BREAK)]} {
  set iterm [$break_inst findITerm SCD]
  $iterm disconnect
  $iterm connect $break_net
  puts "broken link: [$break_inst getName] now shifts from [$break_net getName]"
}
if {[info exists ::env(XPROP_NO_RESET)]} {
  set inst [$block findInst $::env(XPROP_NO_RESET)]
  if {$inst eq "NULL"} {
    error "no flop $::env(XPROP_NO_RESET)"
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] no_reset_tie]
  set net [odb::dbNet_create $block no_reset_high]
  [$tie findITerm L_HI] connect $net
  set iterm [$inst findITerm RESET_B]
  $iterm disconnect
  $iterm connect $net
  puts "no reset: [$inst getName]"
}

set file [open $out_dir/lengths.args w]
puts $file [join $plusargs " "]
close $file
# Bond pads, pad fillers, corners and antenna diodes have no function and
# no simulation model.
write_verilog -remove_cells {bondpad_* sg13g2_Filler* sg13g2_Corner sg13g2_antennanp} $out_dir/chip.v
