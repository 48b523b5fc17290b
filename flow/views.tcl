set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN)

# One corner a session: with several loaded, a timing view takes the slow clock-to-output at the
# fast corner too, and the forwarded clock's latency mixes them
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]

read_db $::env(BUILD_DIR)/final/final.odb
foreach lib $::env($libraries) {
  read_liberty $lib
}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/${design}_$corner.spef
read_spef $stage_dir/${design}_$corner.spef

# TIMING at this corner alone, the report port included
set report [open $stage_dir/timing_$corner.rpt w]
foreach side {max min} {
  puts $report [format "%s worst slack %.3f tns %.3f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $stage_dir/timing_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $stage_dir/timing_$corner.rpt
report_checks -path_delay min_max -to [get_ports {rpt_data[*] rpt_valid}] -format full_clock_expanded \
  >> $stage_dir/timing_$corner.rpt
puts [read [open $stage_dir/timing_$corner.rpt]]

write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib

# The abstract is written last, in the slow session, and marks the views complete
if {$corner eq "slow"} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[get_lib_cells -quiet [$master getName]] eq ""} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $stage_dir/$design.v
  write_sdc -no_timestamp $stage_dir/$design.sdc
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
