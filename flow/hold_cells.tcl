# Delay cells ahead of hold endpoints that repair_timing leaves (RSZ-0064). On the next-pass trial
# it stalled in shift with pad inputs 0.7 ns short, three of five delay cells in place, and undid
# its own buffers pass after pass. Each round puts one cell before every endpoint still under the
# margin, at the endpoint's cell, and times again on global routes.
proc insert_hold_cells {cell margin rounds} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends {}
    foreach scene {slow fast} {
      foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set pin [$path_end pin]
        dict set ends [get_full_name $pin] $pin
      }
    }
    if {[dict size $ends] == 0} {
      break
    }
    global_route -start_incremental
    dict for {name pin} $ends {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} {
        error "hold cells: endpoint $name is not an instance pin"
      }
      lassign [[$db_pin getInst] getLocation] x y
      # Names given: without them insert_buffer crashed here naming the cell
      incr inserted
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_cell_$inserted \
        -net_name hold_cell_net_$inserted \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
    }
    adopt_fenced_cells
    detailed_placement -max_displacement {1000 600}
    end_incremental_route $::env(STAGE_DIR)/congestion_hold_cells.rpt \
      $::env(STAGE_DIR)/groute_hold_cells_overflow.odb
    estimate_parasitics -global_routing
    puts "hold cells: round [expr {$round + 1}], [dict size $ends] endpoints"
  }
  return $inserted
}
