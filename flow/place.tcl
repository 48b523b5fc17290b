set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)

read_db $::env(BUILD_DIR)/pdn/pdn.odb
source flow/timing.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# The route's layer adjustments are set first, since the routability mode estimates with them
foreach adjustment $::env(GRT_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# REPAIR at the slow corner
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
estimate_parasitics -placement
repair_design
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
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
tee -file $stage_dir/timing.rpt -quiet {report_worst_slack -max -digits 3}
tee -file $stage_dir/timing.rpt -append -quiet {report_tns -digits 3}

write_db $stage_dir/place.odb
