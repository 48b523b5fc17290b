set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)

read_db $::env(BUILD_DIR)/place/place.odb
source flow/timing.tcl

foreach adjustment $::env(GRT_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}

# The router writes its congestion report only when there is congestion, so an old one goes first
file delete $stage_dir/congestion.rpt
tee -variable route_messages [list global_route -allow_congestion -verbose \
  -congestion_report_file [file normalize $stage_dir/congestion.rpt]]

# OVERFLOW
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_messages -> horizontal vertical overflow]} {
  error "no congestion summary in the global route log"
}

estimate_parasitics -global_routing
tee -file $stage_dir/groute.rpt -quiet {report_worst_slack -max -digits 3}
tee -file $stage_dir/groute.rpt -append -quiet {report_tns -digits 3}
set report [open $stage_dir/groute.rpt a]
puts $report "overflow $overflow (horizontal $horizontal, vertical $vertical)"
if {[regexp {\nLayer\s+Resource.*?\nTotal[^\n]*} $route_messages table]} {
  puts $report [string trim $table]
}
if {[regexp {\[INFO GRT-0303\][^\n]*} $route_messages runtime]} {
  puts $report $runtime
}
close $report

write_db $stage_dir/groute.odb

if {$overflow > 0} {
  error "global route leaves an overflow of $overflow"
}
