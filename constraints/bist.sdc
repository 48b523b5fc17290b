# MODE
# Memory BIST runs on the functional clocks, started over SPI
set_case_analysis 0 [get_ports test_mode]
# Memory BIST mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

source constraints/functional.sdc
