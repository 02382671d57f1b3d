# Known faults: a turned SRAM, a cell in the kept-free corner, a signal pad before an SRAM, a row in an SRAM's halo
set block [ord::get_db_block]
set core [$block getCoreArea]

set srams [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set sram [$block findInst [lindex $srams 0]]
$sram setPlacementStatus PLACED
$sram setOrient R90

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    $inst setLocation [expr {[$core xMax] - 1000}] [expr {[$core yMax] - 10000}]
    break
  }
}

set signal [$block findInst u_pad_adc_d7]
set supply [$block findInst u_pad_west_2_vdd]
$signal setPlacementStatus PLACED
$supply setPlacementStatus PLACED
set signal_place [$signal getLocation]
$signal setLocation {*}[$supply getLocation]
$supply setLocation {*}$signal_place

# a row 1 um above the second SRAM, inside the wells halo
set row [lindex [$block getRows] 0]
set sram_box [[$block findInst [lindex $srams 1]] getBBox]
odb::dbRow_create $block halo_fault_row [$row getSite] [$sram_box xMin] [expr {[$sram_box yMax] + 1000}] R0 HORIZONTAL 10 [[$row getSite] getWidth]
