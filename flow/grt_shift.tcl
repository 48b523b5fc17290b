set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)

# Shift mode in a session of its own: one SDC a session. In shift every domain runs on clk_core, so
# paths that cross domains in func meet skew there, and only this repair sees their hold.
read_db $stage_dir/grt_func.odb
set ::clock_tree_built 1
set ::env(SDC_FILES) $::env(SHIFT_SDC)
source flow/backend.tcl
source flow/hold_cells.tcl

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
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
detailed_placement
route_globally shift
estimate_parasitics -global_routing
report_corners $stage_dir/grt.rpt "shift repaired "
set hold_cells [insert_hold_cells $::env(HOLD_CELL) $::env(SHIFT_HOLD_MARGIN) $::env(SHIFT_HOLD_ROUNDS)]
report_corners $stage_dir/grt.rpt "shift delay cells "
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# MACRO DIODES for pins that hold repair moved
source flow/diodes.tcl
set shift_diodes [macro_diodes macro_diode]
puts "diodes: $shift_diodes at macro and pad pins after shift repair"
detailed_placement

# ANTENNAS
# A margin on the ratio, so that detailed routes, longer than the guides, stay under the limit
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# DECAP
source flow/decap.tcl
set decap_count [insert_decap]
puts "decap: $decap_count cells"

adopt_fenced_cells
source flow/supplies.tcl
global_connect
check_placement -verbose

check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/grt.odb
set report [open $stage_dir/grt.rpt a]
puts $report "shift delay cells $hold_cells"
puts $report "macro diodes after shift repair $shift_diodes"
puts $report "decap cells $decap_count"
close $report
puts [read [open $stage_dir/grt.rpt]]
