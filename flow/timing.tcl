foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# CONSTRAINTS
# A constraint that matches nothing is an error here, not a warning
foreach sdc $::env(SDC_FILES) {
  tee -variable sdc_messages -quiet [list read_sdc $sdc]
  puts -nonewline $sdc_messages
  if {[regexp {\[WARNING (STA-\d+)\]} $sdc_messages -> code]} {
    error "$sdc: $code, a constraint matches nothing or is not understood"
  }
}

set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The technology LEF's values, about half the extracted capacitance. With the platform's correlated
# values (backend.tcl) timing-driven global placement aborted in OpenSTA (RequiredCmp::requiredsSave);
# repair after global placement and the later stages use those values.
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
