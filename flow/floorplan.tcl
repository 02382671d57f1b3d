# stcpm_chip floorplan: die, pad ring, SRAMs, keep-outs, scan flops and power grid
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(STCPM_BUILD)
read_db $::env(STCPM_SYNTH_ODB)
source $flow_dir/corners.tcl
read_sdc $flow_dir/stcpm_func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ABC's buffers go before the core is sized. The placer buffers again where needed.
remove_buffers

# Scan flops replace plain flops now, because scan_replace fails on IHP once the
# grid exists, and the core is sized with the scan flops' area.
scan_replace

# Every tied pin gets its own tie cell. Flops without a reset tie RESET_B
# high, so ties are a few percent of the area and go in before sizing.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# core size
# Utilization counts the standard cells and SRAMs over the whole core, the
# kept-free corner included. Placement adds repair buffers, estimated by growth.
set utilization [expr {$::env(STCPM_UTILIZATION) / 100.0}]
set growth [expr {1.0 + $::env(STCPM_PLACE_GROWTH) / 100.0}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is square, on the site and row grid (0.48 x 3.78 um, so steps of
# 30.24 um). Since RTL freeze the outline is given (STCPM_CORE_SIDE), because
# the side derived from the cell area jumps a whole step when synthesis moves
# the area by a few hundred um2. The cells must then still fit the target
# utilization within 2 points.
set derived_side [expr {ceil(sqrt(($cell_area * $growth + $macro_area) / $utilization) / 30.24) * 30.24}]
set core_side $derived_side
if {[info exists ::env(STCPM_CORE_SIDE)] && $::env(STCPM_CORE_SIDE) ne ""} {
  set core_side $::env(STCPM_CORE_SIDE)
}
set expected [expr {100.0 * ($cell_area * $growth + $macro_area) / ($core_side * $core_side)}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, expected utilization %.2f %%, derived side %.2f um, core side %.2f um" \
  $cell_area $macro_area $expected $derived_side $core_side]
if {abs($expected - 100.0 * $utilization) > 2.0} {
  error [format "cells and SRAMs take %.2f %% of the %.2f um core, %.0f %% +- 2 wanted" $expected $core_side [expr {100.0 * $utilization}]]
}

# die
# Pad ring: seal-ring offset 70, bond pad 70 and pad cell 180 um. The core
# starts at the first row edge 40 um further in, which leaves room for the core
# ring and the wires between ring and pads.
set ring_depth 320
set core_margin 362.88
set die_side [expr {int(ceil($core_side + 2 * $core_margin))}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]

# Tracks on the cells' grid: 0.48 um across and 0.42 um up on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5

# pad table
# Sides and order come from the chip's RTL: west and east from south to north,
# north and south from west to east.
set pads {}
set side ""
set rtl [open $flow_dir/../rtl/stcpm_chip.sv]
foreach line [split [read $rtl] "\n"] {
  if {[regexp {//\s*(west|north|east|south) side} $line -> side]} continue
  if {[regexp {\m(sg13g2_IOPad\w+)\s+(u_pad_\w+)} $line -> master name]} {
    dict lappend pads $side $name
  }
}
close $rtl

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# Sixteen pads a side at one pitch, each 80 um pad centred in its slot
# between the corners.
set pad_pitch [expr {($die_side - 2.0 * $ring_depth) / 16}]
foreach {side row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
  set names [dict get $pads $side]
  if {[llength $names] != 16} {
    error "pad table: [llength $names] pads on the $side side, 16 expected"
  }
  set slot 0
  foreach name $names {
    set start [expr {$ring_depth + ($slot + 0.5) * $pad_pitch - 40}]
    place_pad -row $row -location [format %.0f $start] $name
    incr slot
  }
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}

# The bond pad carries its terminal on every layer from Metal2 to TopMetal2.
# Each port's pin goes on its Metal5 shape, since no signal net, ports
# included, may lie above Metal5; bonding still lands on TopMetal2.
set metal5 [$tech findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  foreach bpin [$bterm getBPins] {
    set moved {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend moved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$moved eq ""} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach rect $moved {
      odb::dbBox_create $bpin $metal5 {*}$rect
    }
    $bpin setPlacementStatus $status
  }
}
remove_io_rows

# SRAMs
# Survivor RAMs form a column on the east edge below the kept-free corner, in
# pairs whose pin edges face a shared channel. Sample buffers and the gain RAM
# stack on the west edge from the south-west corner. The pins are on the bottom
# edge in R0 and on the top edge in MX. No SRAM is turned by 90 degrees.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_macro_at {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  $inst setOrient $orient
  $inst setLocation [expr {[$core xMin] + [ord::microns_to_dbu $x]}] [expr {[$core yMin] + [ord::microns_to_dbu $y]}]
  $inst setPlacementStatus FIRM
}

set corner_side [expr {ceil(sqrt(0.06) * $core_side / 3.78) * 3.78}]
set survivor_channel 100.0
set sample_channel 60.0
# The SRAMs' wells reach their outline, and their bit-cell wells 1.66 um apart
# count as separate nets once two arrays abut: the wells deck then finds
# NWell and nBuLay spacing faults (NW.b1 1.8 um, NBL.d 2.2 um, NBL.c 3.2 um)
# along every abutment and along the 1 um row halo. Back-to-back SRAMs keep a
# gap and rows stop further out, both past the widest of these rules.
set pair_gap 4.0
set macro_halo 4.0

set survivor [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set survivor_width [ord::dbu_to_microns [[[lindex $survivor 0] getMaster] getWidth]]
set survivor_height [ord::dbu_to_microns [[[lindex $survivor 0] getMaster] getHeight]]
set top [expr {$core_side - $corner_side}]
set x [expr {$core_side - $survivor_width}]
set ram3_y [expr {$top - $survivor_height}]
set ram2_y [expr {$ram3_y - $survivor_channel - $survivor_height}]
set ram1_y [expr {$ram2_y - $survivor_height - $pair_gap}]
set ram0_y [expr {$ram1_y - $survivor_channel - $survivor_height}]
place_macro_at [lindex $survivor 3] $x $ram3_y R0
place_macro_at [lindex $survivor 2] $x $ram2_y MX
place_macro_at [lindex $survivor 1] $x $ram1_y R0
place_macro_at [lindex $survivor 0] $x $ram0_y MX

set samples [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set gain [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set sample_width [ord::dbu_to_microns [[[lindex $samples 0] getMaster] getWidth]]
set sample_height [ord::dbu_to_microns [[[lindex $samples 0] getMaster] getHeight]]
set sbuf1_y [expr {$sample_height + $sample_channel}]
set gain_y [expr {$sbuf1_y + $sample_height + $pair_gap}]
place_macro_at [lindex $samples 0] 0 0 MX
place_macro_at [lindex $samples 1] 0 $sbuf1_y R0
place_macro_at [lindex $gain 0] 0 $gain_y MX

# keep-outs
proc core_box {x0 y0 x1 y1} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {[$core xMin] + [ord::microns_to_dbu $x0]}] [expr {[$core yMin] + [ord::microns_to_dbu $y0]}] \
    [expr {[$core xMin] + [ord::microns_to_dbu $x1]}] [expr {[$core yMin] + [ord::microns_to_dbu $y1]}]]
}

# The north-east corner stays free for the process monitor: no cell and no
# signal wire below Metal5, while the TopMetal grid passes over it.
set corner [core_box $top $top $core_side $core_side]
odb::dbBlockage_create $block {*}$corner
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$corner
}

# Every net of a channel leaves through its mouth, so a soft blockage keeps
# the global placer off the mouth. Buffers and ties may still be legalized
# there, and the channel's own rows stay open for the SRAMs' registers.
set mouth_out 20.0
set mouth_in 40.0
foreach low_y [list [expr {$ram0_y + $survivor_height}] [expr {$ram2_y + $survivor_height}]] {
  set mouth [core_box [expr {$x - $mouth_out}] $low_y [expr {$x + $mouth_in}] [expr {$low_y + $survivor_channel}]]
  [odb::dbBlockage_create $block {*}$mouth] setSoft
}
set mouth [core_box [expr {$sample_width - $mouth_in}] $sample_height [expr {$sample_width + $mouth_out}] $sbuf1_y]
[odb::dbBlockage_create $block {*}$mouth] setSoft

# The channels and the strip in front of each mouth are kept at low cell
# density. With the mouth blockage alone the placer filled the lower channel
# to 88% near its mouth and the ACS array packed against it, and global
# routing after the tree overflowed there by 75.
set front_width 80.0
set front_margin 50.0
foreach low_y [list [expr {$ram0_y + $survivor_height}] [expr {$ram2_y + $survivor_height}]] {
  set channel [odb::dbBlockage_create $block {*}[core_box $x $low_y $core_side [expr {$low_y + $survivor_channel}]]]
  $channel setSoft
  $channel setMaxDensity 30
  set front [core_box [expr {$x - $front_width}] [expr {$low_y - $front_margin}] $x [expr {$low_y + $survivor_channel + $front_margin}]]
  set front [odb::dbBlockage_create $block {*}$front]
  $front setSoft
  $front setMaxDensity 50
}

# rows
# cut_rows stops rows at the SRAMs only, so rows are shortened by hand at the
# kept-free corner, which then gets no Metal1 rails either.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
lassign $corner corner_x corner_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $corner_y || [$box xMax] <= $corner_x} continue
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($corner_x - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
  }
}

# power grid
source $flow_dir/pdn.tcl

write_db $build_dir/2_floorplan.odb
