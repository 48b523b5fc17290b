set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BUILD_DIR)/synth/synth.v
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ABC's buffers go; repair in placement buffers what needs it
remove_buffers

# Synthesis leaves one tie cell for every constant; each load gets its own
repair_tie_fanout [join $::env(TIELO_CELL_AND_PORT) /]
repair_tie_fanout [join $::env(TIEHI_CELL_AND_PORT) /]

# CORE SIZE
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set std_area [expr {$std_area + $area}]
  }
}

set growth [expr {1.0 + ($::env(SCAN_GROWTH) + $::env(REPAIR_GROWTH)) / 100.0}]
set planned_area [expr {$macro_area + $std_area * $growth}]
set side_needed [expr {sqrt($planned_area / ($::env(CORE_UTILIZATION) / 100.0))}]

# The side is a whole number of sites and of rows (30.24 um), so macros can sit flush with any edge
set core_site ""
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set core_site [$lib findSite CoreSite]
  }
}
set site_width [$core_site getWidth]
set row_height [$core_site getHeight]
set a $site_width
set b $row_height
while {$b != 0} {
  set t [expr {$a % $b}]
  set a $b
  set b $t
}
set step [expr {$site_width / $a * $row_height}]
set core_side [expr {round($side_needed * $dbu / $step) * $step}]
set utilization [expr {100.0 * $planned_area / (double($core_side) / $dbu) ** 2}]

# DIE
set pad_length [[$db findMaster sg13g2_IOPadIn] getHeight]
set io_offset [expr {round(($::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)) * $dbu)}]
set margin [expr {$io_offset + $pad_length + round($::env(IO_CORE_GAP) * $dbu)}]
set margin_x [expr {(($margin + $site_width - 1) / $site_width) * $site_width}]
set margin_y [expr {(($margin + $row_height - 1) / $row_height) * $row_height}]
set die_side [expr {$core_side + 2 * max($margin_x, $margin_y)}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {double($die_side) / $dbu}] [expr {double($die_side) / $dbu}]] \
  -core_area [list [expr {double($margin_x) / $dbu}] [expr {double($margin_y) / $dbu}] \
    [expr {double($margin_x + $core_side) / $dbu}] [expr {double($margin_y + $core_side) / $dbu}]]

# TRACKS
# Pitches on the cell grid (0.48 across, 0.42 up) instead of the kit's, for faster routing
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# PAD RING
source flow/supplies.tcl

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
  -offset [expr {double($io_offset) / $dbu}]

# Names from generate loops are stored with escaped brackets
foreach {row pads} [list IO_WEST $::env(PADS_WEST) IO_SOUTH $::env(PADS_SOUTH) IO_EAST $::env(PADS_EAST) \
    IO_NORTH $::env(PADS_NORTH)] {
  place_pads -row $row [lmap pad $pads {string map {[ \\[ ] \\]} $pad}]
}
place_corners sg13g2_Corner

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# Signal ports get their terminals on the bond pads
set bond_pins {}
foreach pin [get_pins IO_BOND_*/pad] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend bond_pins $pin
  }
}
place_io_terminals $bond_pins

# MACROS
# Role and channel of each SRAM from its instance name
set macro_roles {
  code   {\.u_code_gen\.g_mem\[(\d)\]\.u_sram\.}
  pilot  {\.u_combiner\.g_channel\[(\d)\]\.u_pilot_sram\.}
  data   {\.u_combiner\.g_channel\[(\d)\]\.u_data_sram\.}
  energy {\.u_combiner\.g_pair\[(\d)\]\.u_energy_sram\.}
}

array set macro {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set found ""
  foreach {role pattern} $macro_roles {
    if {[regexp $pattern $name -> channel]} {
      set found $role$channel
    }
  }
  if {$found eq "" || [info exists macro($found)]} {
    error "SRAM $name has no role of its own in the floorplan"
  }
  set macro($found) $inst
}
foreach key {code0 code1 code2 code3 pilot0 pilot1 pilot2 pilot3 data0 data1 data2 data3 energy0 energy1} {
  if {![info exists macro($key)]} {
    error "no SRAM found for $key"
  }
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

set single_width [[$macro(code0) getMaster] getWidth]
set single_height [[$macro(code0) getMaster] getHeight]
set dual_width [[$macro(pilot0) getMaster] getWidth]
set dual_height [[$macro(pilot0) getMaster] getHeight]
set band [expr {max($single_height, $dual_height)}]

# Code SRAMs stay in their rows while both inner gaps are wide enough, else they go to the spine
set row_gap [expr {($core_side - $single_width - 2 * $dual_width) / 2}]
set codes_in_rows [expr {$row_gap >= round($::env(MACRO_MIN_GAP) * $dbu)}]

# Height left by the four rows, shared by the two channels and the spine
set free [expr {$core_side - 4 * $band}]
set spine [expr {round($free * (1.0 - 2.0 * $::env(CHANNEL_SHARE)))}]
set pin_channel_min [expr {4 * $halo}]
if {$codes_in_rows} {
  set spine_min [expr {2 * $single_height + 3 * $pin_channel_min}]
} else {
  set spine_min [expr {4 * $single_height + 3 * $halo + 2 * $pin_channel_min}]
}
set spine [expr {max($spine, $spine_min)}]
set channel [expr {($free - $spine) / 2}]
if {$channel < $pin_channel_min} {
  error "core side [expr {double($core_side) / $dbu}] um leaves no channel between the SRAM rows"
}

set spine_y0 [expr {$core_y0 + 2 * $band + $channel}]
set spine_y1 [expr {$core_y1 - 2 * $band - $channel}]

# Lower left corner on the site and row grid, orientation R0 (pins south) or MX (pins north)
proc place_sram {inst x y orient} {
  global core_x0 core_y0 site_width row_height
  set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + (($y - $core_y0) / $row_height) * $row_height}]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Rows N1 (channel 0) and N2 (channel 1) face each other, as do S2 (channel 2) and S1 (channel 3)
set row_top(0) $core_y1
set row_top(1) [expr {$core_y1 - $band - $channel}]
set row_bottom(2) [expr {$core_y0 + $band + $channel}]
set row_bottom(3) $core_y0
foreach channel_index {0 1 2 3} {
  set west $core_x0
  if {$codes_in_rows} {
    set west [expr {$core_x0 + $single_width + $row_gap}]
  }
  foreach {role x width height} [list \
      code $core_x0 $single_width $single_height \
      pilot $west $dual_width $dual_height \
      data [expr {$core_x1 - $dual_width}] $dual_width $dual_height] {
    if {$role eq "code" && !$codes_in_rows} {
      continue
    }
    set inst $macro($role$channel_index)
    switch $channel_index {
      0 { place_sram $inst $x [expr {$row_top(0) - $height}] R0 }
      1 { place_sram $inst $x [expr {$row_top(1) - $height}] MX }
      2 { place_sram $inst $x $row_bottom(2) R0 }
      3 { place_sram $inst $x $row_bottom(3) MX }
    }
  }
}

# Energy SRAMs of pairs 01 and 23 at the east end of the spine, pins toward each other. A full
# channel separates them from the rows, since the east inner gaps open onto them and a strip of
# two keep-outs left those gaps no way out (global route overflow)
set east [expr {$core_x1 - $single_width}]
place_sram $macro(energy0) $east [expr {$spine_y1 - $pin_channel_min - $single_height}] R0
place_sram $macro(energy1) $east [expr {$spine_y0 + $pin_channel_min}] MX

# Without room in the rows, the code SRAMs stand at the west end of the spine in two facing pairs
if {!$codes_in_rows} {
  set pair_channel [expr {($spine_y1 - $spine_y0 - 4 * $single_height - 3 * $halo) / 2}]
  set y [expr {$spine_y1 - $halo - $single_height}]
  place_sram $macro(code0) $core_x0 $y R0
  set y [expr {$y - $pair_channel - $single_height}]
  place_sram $macro(code1) $core_x0 $y MX
  set y [expr {$y - $halo - $single_height}]
  place_sram $macro(code2) $core_x0 $y R0
  place_sram $macro(code3) $core_x0 [expr {$spine_y0 + $halo}] MX
}

# KEEP-OUTS
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Narrow gaps between macros side by side get a soft blockage, so the placer leaves them free
set srams [lsort [array names macro]]
set max_gap [expr {round($::env(SOFT_BLOCKAGE_MAX_GAP) * $dbu)}]
foreach first $srams {
  foreach second $srams {
    set left [$macro($first) getBBox]
    set right [$macro($second) getBBox]
    set gap [expr {[$right xMin] - [$left xMax]}]
    set y0 [expr {max([$left yMin], [$right yMin])}]
    set y1 [expr {min([$left yMax], [$right yMax])}]
    if {$gap > 0 && $gap <= $max_gap && $y1 > $y0} {
      set blockage [odb::dbBlockage_create $block [$left xMax] $y0 [$right xMin] $y1]
      $blockage setSoft
    }
  }
}

# RECORD
set plan [open $stage_dir/plan.txt w]
puts $plan "std_area_um2 [format %.1f $std_area]"
puts $plan "macro_area_um2 [format %.1f $macro_area]"
puts $plan "growth [format %.3f $growth]"
puts $plan "planned_utilization_pct [format %.2f $utilization]"
puts $plan "core_side_um [format %.2f [expr {double($core_side) / $dbu}]]"
puts $plan "die_side_um [format %.2f [expr {double($die_side) / $dbu}]]"
puts $plan "macro_halo_um $::env(MACRO_HALO)"
puts $plan "codes_in_rows $codes_in_rows"
puts $plan "row_gap_um [format %.2f [expr {double($row_gap) / $dbu}]]"
puts $plan "channel_um [format %.2f [expr {double($channel) / $dbu}]]"
puts $plan "spine_um [format %.2f [expr {double($spine) / $dbu}]]"
close $plan
puts [read [open $stage_dir/plan.txt]]

write_db $stage_dir/floorplan.odb
