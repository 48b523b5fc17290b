# CLOCKS
create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_smp -period 61.09 [get_ports clk_smp]
create_clock -name clk_spi -period 50.0 [get_ports clk_spi]

# Forwarded report clock, toggled by a clk_core register at the east pads
create_generated_clock -name clk_rpt -source [get_ports clk_core] -divide_by 2 [get_ports clk_rpt]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# SAMPLE PORT
# Pin timing at the pads: budgets count from the clock's edge at its own pin
set_input_delay -clock clk_smp -max 27.0 [get_ports {smp_i[*] smp_q[*]}]
set_input_delay -clock clk_smp -min 0.0 [get_ports {smp_i[*] smp_q[*]}]

# SPI
set_input_delay -clock clk_spi -max 25.0 [get_ports {spi_csn spi_mosi}]
set_input_delay -clock clk_spi -min 0.0 [get_ports {spi_csn spi_mosi}]
set_output_delay -clock clk_spi -max 25.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# REPORT PORT
# Budgets count from the forwarded clock at its own pin
set_output_delay -clock clk_rpt -max 7.7 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay -clock clk_rpt -min 0.0 [get_ports {rpt_data[*] rpt_valid}]

# Report words leave on the falling clk_core edge after clk_rpt rises and are
# captured on the next clk_rpt rise, 1.5 core periods later. The registers load
# only on that falling edge, a soft reset's clear included, and rst_n alone
# clears them off it, so the falling edge half a period before a clk_rpt rise
# never launches a word. The bench checks that the pins change only there.
set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks clk_rpt]
# Hold stays on the clk_rpt rise before the launch
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks clk_rpt]

# ASYNCHRONOUS INPUTS
# rst_n and smp_rst_n reach flops only through synchronizers and the SPI reset
# gate, and scan_in only the scan inputs of flops, which func and bist leave
# unused; the bound keeps their wires short
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_n smp_rst_n scan_in[*]}]
# Release is synchronized, and scan inputs are static here, so hold does not apply
set_false_path -hold -from [get_ports {rst_n smp_rst_n scan_in[*]}]

# CROSSINGS
# Sample toggle and held word into the core: the word must settle within one
# core period, before the toggle leaves its two-flop synchronizer
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_smp] -to [get_clocks clk_core]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# Decimator threshold into the sample domain, static while samples are used
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk_core] -to [get_clocks clk_smp]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# SPI write toggle, held address and data, and read request into the core
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_spi] -to [get_clocks clk_core]
# spi_csn also reaches a core synchronizer, which arms the SPI logic after
# rst_n; the bound counts from its 25 ns input delay, so one core period on top
set_max_delay -ignore_clock_latency 33.0 -from [get_ports spi_csn] -to [get_clocks clk_core]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# Read word and its acknowledge toggle into the SPI domain
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk_core] -to [get_clocks clk_spi]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# SCAN OUTPUTS
# Idle outside shift, so bounded like the asynchronous inputs
set_max_delay -ignore_clock_latency 8.0 -to [get_ports {scan_out[*]}]
# No receiver outside shift, so hold does not apply
set_false_path -hold -to [get_ports {scan_out[*]}]

# CLOCK MUXES
# test_mode is 0 here, so the clk_core inputs of the test clock muxes carry no
# clock; case analysis alone leaves those arcs live
set_disable_timing -from A1 -to X [get_cells {u_core.u_clk_rst.u_clk_smp_mux.u_cell u_core.u_clk_rst.u_clk_spi_mux.u_cell u_core.u_rpt_port.u_launch_mux.u_cell}]
