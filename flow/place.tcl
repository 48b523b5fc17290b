set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)

read_db $::env(BUILD_DIR)/pdn/pdn.odb
source flow/timing.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# FENCES
# The logic at the pins of the code, pilot and data SRAMs (pin registers, collars, clock gates, tie
# cells) stays in the channel of its island, and every other cell stays out of it. Bounds are read
# from the placed macros. The energy SRAMs' logic gets no fence: a band along their pins is smaller
# than the gap soft blockages, which the placer subtracts from every fence (target density below 0).
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fences {}
set catches {}

proc members {pattern} {
  global block
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Combinational cells carry no unit name after synthesis. A cell joins an island when it lies on a
# path from that island's registers or SRAMs back into them (accumulators, collar compares).
proc ends_cone {inst} {
  set master [$inst getMaster]
  return [expr {![$master isCore] || [regexp {^sg13g2_(s?df|dl|s?lgcp|tie)} [$master getName]]}]
}

proc cone {starts direction} {
  set output [expr {$direction eq "forward"}]
  array set reached {}
  foreach inst $starts {
    set reached($inst) 0
  }
  array set seen {}
  set pending $starts
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [info exists seen($net)] || [$net getSigType] ne "SIGNAL" ||
          [$iterm isOutputSignal] != $output} {
        continue
      }
      set seen($net) 1
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {[info exists reached($next)] || [$other isOutputSignal] == $output || [ends_cone $next]} {
          continue
        }
        set reached($next) 1
        lappend pending $next
      }
    }
  }
  return [array get reached]
}

proc absorb_logic {insts srams} {
  array set forward [cone [concat $insts $srams] forward]
  array set backward [cone [concat $insts $srams] backward]
  set absorbed {}
  foreach inst [array names forward] {
    if {$forward($inst) && [info exists backward($inst)]} {
      lappend absorbed $inst
    }
  }
  return $absorbed
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc fence {name x0 y0 x1 y1 insts} {
  global block fences dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set fill [expr {[cell_area $insts] / (double($x1 - $x0) * ($y1 - $y0))}]
  puts "fence $name: [llength $insts] cells, [expr {($x1 - $x0) / $dbu}] x [expr {($y1 - $y0) / $dbu}] um,\
    [format %.1f [expr {100 * $fill}]]% filled"
  if {$fill > $::env(FENCE_UTILIZATION)} {
    error "fence $name is [format %.0f [expr {100 * $fill}]]% filled, over $::env(FENCE_UTILIZATION)"
  }
  lappend fences $group $x0 $y0 $x1 $y1
}

# Cells added after global placement (repair buffers, spares) join the fence they stand in, or
# the one beside the SRAM or pads they stand at. The detailed placer would otherwise move them
# out, and from there the nearest free row outside the fence is beyond its reach (DPL-0036).
proc adopt_fenced_cells {} {
  global block fences catches
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {group x0 y0 x1 y1} [concat $fences $catches] {
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        $group addInst $inst
        break
      }
    }
  }
}

proc row_up {y} {
  global core row_height
  return [expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
}

proc row_down {y} {
  global core row_height
  return [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
}

array set row_bottom {}
array set row_top {}
array set macro_boxes {}
array set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  if {[regexp {\.g_(?:channel|mem)\[(\d)\]\.} $name -> channel]} {
    if {![info exists row_bottom($channel)]} {
      set row_bottom($channel) [$box yMin]
      set row_top($channel) [$box yMax]
    }
    set row_bottom($channel) [expr {min($row_bottom($channel), [$box yMin])}]
    set row_top($channel) [expr {max($row_top($channel), [$box yMax])}]
    lappend macro_boxes($channel) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macro_insts($channel) $inst
  }
}

# Islands as in the floorplan: channels 0 and 1 north, 2 and 3 south
foreach {island channels} {north {0 1} south {2 3}} {
  lassign $channels lower upper
  if {$row_bottom($lower) > $row_bottom($upper)} {
    lassign $channels upper lower
  }
  set pattern [format {\.u_combiner\.g_channel\[[%s%s]\]\.|\.u_code_gen\.g_mem\[[%s%s]\]\.} \
    $lower $upper $lower $upper]
  set named [members $pattern]
  set logic [absorb_logic $named [concat $macro_insts($lower) $macro_insts($upper)]]
  puts "island_$island: [llength $named] cells by name, [llength $logic] by connection"
  fence island_$island [$core xMin] [row_up [expr {$row_top($lower) + $halo}]] \
    [$core xMax] [row_down [expr {$row_bottom($upper) - $halo}]] [concat $named $logic]

  # Over a macro and its keep-out: all of an edge row, the channel half of a row facing the spine,
  # and out to the die edge where the row or the channel meets the core edge (pad buffers)
  lassign [lrange $fences end-4 end] group - fence_bottom - fence_top
  lappend catches $group [$die xMin] $fence_bottom [$die xMax] $fence_top
  foreach channel [list $lower $upper] {
    foreach box $macro_boxes($channel) {
      lassign $box x0 y0 x1 y1
      set middle [expr {($y0 + $y1) / 2}]
      set west_edge [expr {$x0 - [$core xMin] < $halo}]
      set east_edge [expr {[$core xMax] - $x1 < $halo}]
      set south_edge [expr {$y0 - [$core yMin] < $halo}]
      set north_edge [expr {[$core yMax] - $y1 < $halo}]
      set left [expr {$west_edge ? [$die xMin] : $x0 - $halo}]
      set right [expr {$east_edge ? [$die xMax] : $x1 + $halo}]
      set bottom [expr {$south_edge ? [$die yMin] : $y0 - $halo}]
      set top [expr {$north_edge ? [$die yMax] : $y1 + $halo}]
      if {$channel == $lower && !$south_edge} {
        set bottom $middle
      }
      if {$channel == $upper && !$north_edge} {
        set top $middle
      }
      lappend catches $group $left $bottom $right $top
    }
  }
}

# GLOBAL PLACEMENT
# The route's layer adjustments are set first, since the routability mode estimates with them
foreach adjustment $::env(GRT_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
# The first timing-driven pass keeps no resizer change. Keeping both, the second pass's rebuffer
# aborted in OpenSTA's required-time search on this netlist (vector index out of range in
# RequiredCmp::requiredsSave, at 10 and 12 threads); keeping neither cost 1 ns of placed setup.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -keep_resize_below_overflow 0.5

# SCAN CHAINS
source flow/stitch.tcl

# REPAIR at the slow corner
# With the correlated wire values from here on: at the technology LEF's, repair spaced buffers on
# long nets for half their capacitance, and the second pass read slews of 1.8 ns on them at
# global route
source $::env(PLATFORM_RC)
# Repair skips nets held constant, so the SDC's case analysis on test inputs would leave the scan
# enable as one net of every flop; the cases are lifted for repair_design and restored after it
set cases {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]]
  if {$value eq "0" || $value eq "1"} {
    lappend cases $value [get_full_name $port]
    unset_case_analysis [get_ports [get_full_name $port]]
  }
}
# Margins below the kit's limits: on full pass 2 the smallest gates drove up to 1 mm of wire at 2.4 to
# 3.7 ns after routing, against 2.507 ns, and the reset release tree of buf_2 cells missed recovery
estimate_parasitics -placement
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN)
foreach {value name} $cases {
  set_case_analysis $value [get_ports $name]
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# SPARE CELLS
# Groups on a square grid whose pitch keeps every site within reach of a group
set core [$block getCoreArea]
set core_side [expr {[$core xMax] - [$core xMin]}]
set reach [expr {$::env(SPARE_MAX_DISTANCE) * $dbu}]
set instance_count [llength [$block getInsts]]
set groups_wanted [expr {ceil($::env(SPARE_PERCENT) / 100.0 * $instance_count / [llength $::env(SPARE_CELLS)])}]
set grid [expr {max(int(ceil($core_side / ($reach * sqrt(2.0)))), int(ceil(sqrt($groups_wanted))))}]
set pitch [expr {double($core_side) / $grid}]

set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set rows [$block getRows]
set centres {}
set spares {}

# One group at the free row spot nearest to (x, y), its inputs on tie cells of eight loads each
proc add_spare_group {x y} {
  global block db rows centres tie_master tie_pin dbu spares
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set near_x [expr {min(max($x, [$box xMin]), [$box xMax] - 20 * $dbu)}]
    set distance [expr {hypot($near_x - $x, [$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $near_x [$box yMin]]
    }
  }
  lassign $best - x y
  set group [llength $centres]
  lappend centres [list $x $y]

  set tie_net ""
  set tie_load 0
  set index 0
  foreach master_name $::env(SPARE_CELLS) {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${group}_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$tie_net eq "" || $tie_load == 8} {
        set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie$index"]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "spare_${group}_tie${index}_net"]
        [$tie findITerm $tie_pin] connect $tie_net
        lappend spares [$tie getName]
        set tie_load 0
      }
      $iterm connect $tie_net
      incr tie_load
    }
    lappend spares [$inst getName]
    incr index
  }
}

for {set column 0} {$column < $grid} {incr column} {
  for {set line 0} {$line < $grid} {incr line} {
    add_spare_group [expr {round([$core xMin] + ($column + 0.5) * $pitch)}] \
      [expr {round([$core yMin] + ($line + 0.5) * $pitch)}]
  }
}
set grid_groups [llength $centres]

# Groups moved off macros can leave sites out of reach; each such site gets a group of its own.
# Sites are sampled every fifth row and 20 um, so the bound is kept 20 um short.
set row_index 0
foreach row $rows {
  if {[incr row_index] % 5 != 0} {
    continue
  }
  set box [$row getBBox]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {20 * $dbu}]} {
    set nearest [expr {2 * $reach}]
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], [$box yMin] - [lindex $centre 1]))}]
    }
    if {$nearest > $reach - 20 * $dbu} {
      add_spare_group $x [$box yMin]
    }
  }
}
puts "spares: [llength $centres] groups of [llength $::env(SPARE_CELLS)] cells, $grid_groups on a\
  [format %.1f [expr {$pitch / $dbu}]] um grid"

# Supplies first: global_connect skips cells under dont_touch
source flow/supplies.tcl
global_connect
foreach name $spares {
  set_dont_touch $name
}

# DETAILED PLACEMENT
# The reach is widened because the fences leave some repair buffers far from any row they may use
adopt_fenced_cells
detailed_placement -max_displacement {1000 600}

# SPARE TIE CELLS
# A group's tie cells serve eight inputs each across its gates and land wherever the legalizer puts
# the group, up to 75 um from some of their loads. One of them, eight inputs on four gates, extracted
# in two pieces on full pass 3 with no router violation. Now neighbouring gates of a group, within
# SPARE_TIE_SPAN, share a tie cell at their centre.
if {$::env(SPARE_TIE_SPAN) > 0} {
  source flow/spare_ties.tcl
  adopt_fenced_cells
  detailed_placement -max_displacement {1000 600}
}
if {$::env(TIE_SPAN) > 0} {
  source flow/ties.tcl
}
check_placement -verbose

# REPORTS
# Energy SRAM logic, which has no fence, against its macro
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] getType] ne "BLOCK" || ![regexp {\.g_pair\[(\d)\]\.} $name -> pair]} {
    continue
  }
  set macro [$inst getBBox]
  set farthest 0
  set insts [members [format {\.u_combiner\.g_pair\[%s\]\.} $pair]]
  foreach cell $insts {
    set box [$cell getBBox]
    set dx [expr {max(0, [$macro xMin] - [$box xMin], [$box xMax] - [$macro xMax])}]
    set dy [expr {max(0, [$macro yMin] - [$box yMin], [$box yMax] - [$macro yMax])}]
    set farthest [expr {max($farthest, hypot($dx, $dy))}]
  }
  puts "energy SRAM $pair: [llength $insts] cells, the farthest [format %.0f [expr {$farthest / $dbu}]] um away"
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
tee -file $stage_dir/timing.rpt -quiet {report_worst_slack -max -digits 3}
tee -file $stage_dir/timing.rpt -append -quiet {report_tns -digits 3}

# Every scan flop must still be on a chain; a flop cloned by repair would be on none
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $flop_count} {
  error "$scan_flops scan flops after repair, $flop_count stitched"
}

# NETLIST for the scan check, without the cells that have no function
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $stage_dir/scan.v

write_db $stage_dir/place.odb
