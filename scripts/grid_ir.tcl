read_db $::env(ODB)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# POWER
# Typical corner at 1.2 V, default activity, ideal clocks
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
tee -file $out_dir/power.rpt {report_power}

# PAD POWER
# psm charges an instance's whole Liberty power to its core supply pin, so the output pads'
# switching, drawn from the I/O supply on the chip, would flow through the core ring. Each pad gets
# its own power back as a negative load, which cancels it.
set pad_power 0.0
foreach pad [get_cells -filter "ref_name =~ sg13g2_IOPad*"] {
  set power [lindex [sta::instance_power $pad [sta::cmd_scene]] 3]
  psm::set_inst_power [sta::sta_to_db_inst $pad] [sta::cmd_scene] [expr {-$power}]
  set pad_power [expr {$pad_power + $power}]
}
set design_power [lindex [sta::design_power [sta::cmd_scene]] 3]
set report [open $out_dir/power.txt w]
puts $report [format "core %.6f W pads %.6f W" [expr {$design_power - $pad_power}] $pad_power]
close $report

# IR DROP
# Layer resistances are the technology LEF's, not the platform's signal-wire fit. Sources are the
# supply terminals, which psm maps to the nearest node of the top layer.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  tee -file $out_dir/[string tolower $net].rpt [list check_power_grid -net $net]
  tee -file $out_dir/[string tolower $net].rpt -append [list analyze_power_grid -net $net \
    -voltage_file $out_dir/[string tolower $net]_voltage.csv -enable_em \
    -em_outfile $out_dir/[string tolower $net]_em.csv]
}
