# Database copy with two clock faults, for the clock report's bad-input run
read_db $::env(STCPM_ODB)
set block [ord::get_db_block]

# Bypass every clock gate of the ACS array: its loads move to the gate's input clock.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match u_core.u_acs.* [$inst getName]] && [$inst getName] ne "u_core.u_acs_cg.u_cell"} continue
  if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
  set source [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach load [$gated getITerms] {
    if {[$load getInst] eq $inst} continue
    $load disconnect
    $load connect $source
  }
  incr bypassed
}
puts "bypassed $bypassed clock gates"

# Hang one core register straight on the clock pad, ahead of the whole tree.
set root [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set register [$block findInst {u_core.u_acs.active$_DFF_PN0_}]
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect $root
puts "[$register getName] clocked from [$root getName]"

write_db $::env(STCPM_FAULT_ODB)
