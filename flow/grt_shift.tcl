set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)

# Shift mode in a session of its own: one SDC a session. In shift every domain runs on clk_core, so
# paths that cross domains in func meet skew there, and only this repair sees their hold.
read_db $stage_dir/grt_func.odb
set ::clock_tree_built 1
set ::env(SDC_FILES) $::env(SHIFT_SDC)
source flow/backend.tcl

set block [ord::get_db_block]

# GLOBAL ROUTE again, for its parasitics; the same settings give the same routes
foreach adjustment $::env(GRT_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
global_route -allow_congestion
estimate_parasitics -global_routing
report_corners $stage_dir/grt.rpt "shift    "

# HOLD in shift
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file normalize $stage_dir/congestion_shift.rpt]
estimate_parasitics -global_routing
report_corners $stage_dir/grt.rpt "shift repaired "
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# ANTENNAS
# A margin on the ratio, so that detailed routes, longer than the guides, stay under the limit
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# DECAP
# Every row gap of four sites or more gets decap cells, widest first, except inside the box of a
# spare group
array set spare_box {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[info exists spare_box($group)]} {
    lassign $spare_box($group) x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  set spare_box($group) $corners
}

array set used {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set box [$inst getBBox]
    lappend used([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

set decap_masters [lsort -decreasing -integer -index 0 [lmap name $::env(DECAP_CELLS) {
  set master [[ord::get_db] findMaster $name]
  list [$master getWidth] $master
}]]
set smallest [lindex $decap_masters end 0]
set decap_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]

  set keep_free {}
  foreach {group corners} [array get spare_box] {
    lassign $corners x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > $y} {
      lappend keep_free [list $x0 $x1]
    }
  }

  set taken {}
  if {[info exists used($y)]} {
    set taken [lsort -integer -index 0 $used($y)]
  }
  lappend taken [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach span $taken {
    lassign $span start end
    set gap_end [expr {min($start, [$box xMax])}]
    set free 1
    foreach zone $keep_free {
      if {[lindex $zone 0] < $gap_end && [lindex $zone 1] > $x} {
        set free 0
      }
    }
    if {$free && $gap_end - $x >= $smallest} {
      foreach entry $decap_masters {
        lassign $entry width master
        while {$gap_end - $x >= $width} {
          set inst [odb::dbInst_create $block $master "decap_$decap_count"]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          incr decap_count
          set x [expr {$x + $width}]
        }
      }
    }
    set x [expr {max($x, $end)}]
  }
}
puts "decap: $decap_count cells"

adopt_fenced_cells
source flow/supplies.tcl
global_connect
check_placement -verbose

check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/grt.odb
set report [open $stage_dir/grt.rpt a]
puts $report "decap cells $decap_count"
close $report
puts [read [open $stage_dir/grt.rpt]]
