set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)

read_db $::env(BUILD_DIR)/cts/cts.odb
set ::clock_tree_built 1
source flow/backend.tcl

set block [ord::get_db_block]
file delete -force $stage_dir/grt.rpt

# FENCES
# The island regions steer global placement only. Repair buffers, diodes and decap added
# here are legalized without them, which fails (DPL-0036) while they stand.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# GLOBAL ROUTE
foreach adjustment $::env(GRT_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}

tee -variable route_messages [list global_route -allow_congestion -verbose \
  -congestion_report_file [file normalize $stage_dir/congestion.rpt]]

if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_messages -> horizontal vertical overflow]} {
  error "no congestion summary in the global route log"
}
set report [open $stage_dir/grt.rpt a]
puts $report "global route overflow $overflow (horizontal $horizontal, vertical $vertical)"
if {[regexp {\nLayer\s+Resource.*?\nTotal[^\n]*} $route_messages table]} {
  puts $report [string trim $table]
}
close $report
if {$overflow > 0} {
  write_db $stage_dir/groute_overflow.odb
  error "global route leaves an overflow of $overflow"
}

estimate_parasitics -global_routing
report_corners $stage_dir/grt.rpt "global route "

# REPAIR on global-route parasitics
# Wires that the router detours read longer here than at the tree; cells that repair adds or
# resizes are legalized and their nets routed again
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file normalize $stage_dir/congestion_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file normalize $stage_dir/congestion_timing.rpt]

estimate_parasitics -global_routing
report_corners $stage_dir/grt.rpt "repaired "
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3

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
