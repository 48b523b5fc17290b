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

# MACRO DIODES
source flow/diodes.tcl
set diodes [macro_diodes macro_diode]
puts "diodes: $diodes at macro and pad pins"
detailed_placement

# GLOBAL ROUTE
foreach adjustment $::env(GRT_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}

route_globally first

estimate_parasitics -global_routing
report_corners $stage_dir/grt.rpt "global route "

# REPAIR on global-route parasitics
# Wires that the router detours read longer here than at the tree; cells that repair adds or
# resizes are legalized and their nets routed again
# No slew margin here: on global-route parasitics each new buffer reroutes its nets, and with a
# margin of 40% repair had not ended after 30 minutes
repair_design
global_route -start_incremental
detailed_placement
end_incremental_route $stage_dir/congestion_design.rpt $stage_dir/groute_design_overflow.odb

# Sizing and pin swaps first: they move no cell, and took setup from -3.083 to -1.331 ns in three
# minutes on full pass 2's routes. Each buffer after them is legalized and its nets rerouted, so
# those passes are bounded: unbounded, setup repair with buffers from -2.0 ns had not printed its
# first progress line after 100 minutes.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes $::env(GRT_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes $::env(GRT_REPAIR_PASSES)

# Routed again in full after repair. An incremental route reroutes only the nets that repair
# changed, around the others as they lie: a clean rebuild of full pass 5's design ended it congested
# after 166 hold buffers, while a full route of full pass 5's repaired design needs five extra
# iterations and still ends without overflow with every layer derated 0.15 more.
set repair_diodes [macro_diodes macro_diode]
puts "diodes: $repair_diodes at macro and pad pins after repair"
detailed_placement
route_globally repaired

estimate_parasitics -global_routing
report_corners $stage_dir/grt.rpt "repaired "
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
set report [open $stage_dir/grt.rpt a]
puts $report "macro diodes $diodes, after repair $repair_diodes"
close $report

write_db $stage_dir/grt_func.odb
