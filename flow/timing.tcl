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
# Per-layer resistance and capacitance correlated with extraction, read in place from the reference
# flow's platform. The technology LEF's values give about half the extracted capacitance: the first
# full pass met setup at global route and missed it by 4.2 ns after extraction.
source $::env(PLATFORM_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
