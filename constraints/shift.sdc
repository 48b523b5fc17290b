# MODE
# Scan shift: every domain clock is muxed to clk_core
set_case_analysis 1 [get_ports test_mode]
# Scan shift: chains shift
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the chip reset is held inactive by the tester
set_case_analysis 1 [get_ports rst_n]

# CLOCKS
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CLOCK MUXES
# The report registers take clk_core through their launch mux in shift; its
# inverted input carries no clock here
set_disable_timing -from A0 -to X [get_cells u_core.u_rpt_port.u_launch_mux.u_cell]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TESTER
# Pin timing at the pads: budgets count from clk_core's edge at its pin
set shift_inputs [get_ports {scan_in[*] smp_rst_n smp_i[*] smp_q[*] spi_csn spi_mosi clk_smp clk_spi}]
set_input_delay -clock clk_core -max 25.0 $shift_inputs
set_input_delay -clock clk_core -min 0.0 $shift_inputs
set_output_delay -clock clk_core -max 25.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]
