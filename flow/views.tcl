set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN)
source flow/rc_corners.tcl

# One corner and one mode a session: with several corners loaded, a timing view takes the slow
# clock-to-output at the fast corner too, and the forwarded clock's latency mixes them; write_sdc
# writes every constraint loaded, so two modes in a session would come out merged
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set libraries [dict get {slow LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
set constraints [dict get [list func $::env(SDC_FILES) bist constraints/bist.sdc shift $::env(SHIFT_SDC)] $mode]

read_db $::env(BUILD_DIR)/final/final.odb
foreach lib $::env($libraries) {
  read_liberty $lib
}

# CONSTRAINTS
# A constraint that matches nothing on the final netlist stops the views
set ::clock_tree_built 1
foreach sdc $constraints {
  tee -variable sdc_messages -quiet [list read_sdc $sdc]
  puts -nonewline $sdc_messages
  if {[regexp {\[WARNING (STA-\d+)\]} $sdc_messages -> code]} {
    error "$sdc: $code, a constraint matches nothing or is not understood"
  }
}
set_propagated_clock [all_clocks]

# PARASITICS
# The typical session runs first and extracts once: the kit's rules are nominal, so the typical
# SPEF is the extraction itself and the slow and fast ones are scaled from it as in the final stage
if {$corner eq "typ" && $mode eq "func"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stage_dir/$design.spef
  write_corner_spefs $stage_dir/$design.spef
  file rename -force $stage_dir/$design.spef $stage_dir/${design}_typ.spef
}
read_spef $stage_dir/${design}_$corner.spef

# TIMING at this corner and mode alone, the report port included
set name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set report [open $stage_dir/timing_$name.rpt w]
puts $report "corner $corner mode $mode"
foreach side {max min} {
  puts $report [format "%s worst slack %.3f tns %.3f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $stage_dir/timing_$name.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $stage_dir/timing_$name.rpt
if {$mode ne "shift"} {
  report_checks -path_delay min_max -to [get_ports {rpt_data[*] rpt_valid}] -format full_clock_expanded \
    >> $stage_dir/timing_$name.rpt
}
puts [read [open $stage_dir/timing_$name.rpt]]

# MODE SDC, from the slow session of each mode
if {$corner eq "slow"} {
  write_sdc -no_timestamp $stage_dir/${design}_$mode.sdc
}
if {$mode ne "func"} {
  exit
}

# TIMING MODEL of the functional mode
write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib

# NETLIST AND ABSTRACT
# Written last, in the slow session, and the abstract marks the views complete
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
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
