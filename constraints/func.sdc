# MODE
# Functional mode: test inputs held inactive
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

source constraints/functional.sdc
