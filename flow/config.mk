# GENERAL
export NUM_CORES ?= 8
# Placement runs at a thread count of its own: its timing-driven passes were proved against OpenSTA's
# abort (flow/place.tcl) at this count, and the result repeats only at a fixed one
export PLACE_CORES ?= 7
export KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

export TECH_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export IO_LEF ?= $(KIT)/sg13g2_io/lef/sg13g2_io.lef
export SRAM_LEFS ?= $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
# The kit has no bond pad view, so the one beside the reference flow is read in place
export BONDPAD_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

# Slow corner, standard cells first
export LIB_FILES ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Wire parasitics before extraction, correlated with it
export PLATFORM_RC ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# SYNTH
# Pads stay out of mapping, or ABC takes input pads for buffers
export DONT_USE_CELLS ?= sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
# Every register maps to the one flop that has a scan twin with a single output
export SYNTH_DONT_USE ?= sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
export SYNTH_UNITS ?= clk_rst smp_capture spi_slave regs seg_buffer code_gen mf rotator combiner \
  peak rpt_port mbist
# Delay-oriented mapping; the default script gives slow logic on this kit
export ABC_SCRIPT ?= +strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c
export ABC_DRIVER_CELL ?= sg13g2_buf_4
export ABC_LOAD_FF ?= 6.0
export TIEHI_CELL_AND_PORT ?= sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT ?= sg13g2_tielo L_LO

# FLOORPLAN
export CORE_UTILIZATION ?= 53
export SCAN_GROWTH ?= 12
export REPAIR_GROWTH ?= 18
export IO_CORE_GAP ?= 50
export IO_BONDPAD_SIZE ?= 70
export IO_SEALRING_OFFSET ?= 70
export IO_FILLER_CELLS ?= sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
  sg13g2_Filler400 sg13g2_Filler200
export MACRO_HALO ?= 20
export MACRO_MIN_GAP ?= 100
# Share of the height between the rows taken by each island channel. The channels hold only the
# SRAM-side logic of their fences (under 50,000 um2 each), so the spine gets the rest; at 0.3 it
# could not hold the other cells at the placement density.
export CHANNEL_SHARE ?= 0.2
export SOFT_BLOCKAGE_MAX_GAP ?= 150

# Pads per side, west and east from bottom to top, south and north from left to right
export PADS_WEST ?= pad_vss_w0 pad_vdd_w0 pad_clk_smp pad_smp_rst_n pad_iovss_w0 pad_smp_i0 \
  pad_smp_i1 pad_iovdd_w0 pad_smp_q0 pad_smp_q1 pad_vdd_w1 pad_vss_w1
export PADS_SOUTH ?= pad_vss_s0 pad_vdd_s0 pad_spi_csn pad_spi_mosi pad_iovss_s0 pad_clk_core \
  pad_rst_n pad_iovdd_s0 pad_clk_spi pad_spi_miso pad_vdd_s1 pad_vss_s1
export PADS_EAST ?= pad_iovss_e0 g_rpt[0].pad_rpt_data g_rpt[1].pad_rpt_data g_rpt[2].pad_rpt_data \
  g_rpt[3].pad_rpt_data pad_iovdd_e0 g_rpt[4].pad_rpt_data g_rpt[5].pad_rpt_data g_rpt[6].pad_rpt_data \
  g_rpt[7].pad_rpt_data pad_vss_e0 pad_clk_rpt pad_rpt_valid pad_vdd_e0 g_rpt[8].pad_rpt_data \
  g_rpt[9].pad_rpt_data g_rpt[10].pad_rpt_data g_rpt[11].pad_rpt_data pad_iovdd_e1 \
  g_rpt[12].pad_rpt_data g_rpt[13].pad_rpt_data g_rpt[14].pad_rpt_data g_rpt[15].pad_rpt_data pad_iovss_e1
export PADS_NORTH ?= pad_iovss_n0 g_scan[0].pad_scan_in g_scan[1].pad_scan_in g_scan[2].pad_scan_in \
  g_scan[3].pad_scan_in pad_iovdd_n0 g_scan[4].pad_scan_in g_scan[5].pad_scan_in g_scan[6].pad_scan_in \
  g_scan[7].pad_scan_in pad_vss_n0 pad_test_mode pad_scan_en pad_vdd_n0 g_scan[0].pad_scan_out \
  g_scan[1].pad_scan_out g_scan[2].pad_scan_out g_scan[3].pad_scan_out pad_iovdd_n1 \
  g_scan[4].pad_scan_out g_scan[5].pad_scan_out g_scan[6].pad_scan_out g_scan[7].pad_scan_out pad_iovss_n1

# SCAN
export SCAN_CELLS ?= sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_ENABLE_PAD ?= pad_scan_en
export SCAN_CHAINS ?= 8

# PDN
export PDN_RING_WIDTH ?= 10.0
export PDN_RING_SPACING ?= 2.0
export PDN_RING_OFFSET ?= 4.5
export PDN_TOP_WIDTH ?= 2.2
# TopMetal1 at half the kit's pitch: the row strips between macros are 60 um wide or more, and each
# must hold a strap of either net, or pdngen fails on them (PDN-0179)
export PDN_TM1_PITCH ?= 37.8
export PDN_TM2_PITCH ?= 75.6
export PDN_TOP_OFFSET ?= 13.6
export PDN_MACRO_M5_WIDTH ?= 2.0
export PDN_MACRO_M5_PITCH ?= 20.0
# Metal5 straps across the logic, read by flow/pdn_m5.tcl alone. A strap 1.0 um wide is the widest
# that takes three Metal5 tracks. At three row pairs the straps take a ninth of the tracks, under the
# router's own Metal5 reserve. The first strap lies on the fourth track above the core's bottom
# rail, and the half pitch of three rows puts every strap at the same height in its row.
export PDN_M5_WIDTH ?= 1.0
export PDN_M5_PITCH ?= 22.68
export PDN_M5_OFFSET ?= 1.68

# PLACE
export PLACE_DENSITY ?= 0.62
# Highest fill of a fence by its own cells, well below the density, so the placer has room
export FENCE_UTILIZATION ?= 0.3
export SETUP_SLACK_MARGIN ?= 0.0
# Repair at placement aims this far below the kit's slew and capacitance limits (percent)
export PLACE_SLEW_MARGIN ?= 40
export PLACE_CAP_MARGIN ?= 30
export SPARE_PERCENT ?= 1.5
export SPARE_MAX_DISTANCE ?= 200
# No spare flop: with its clock tied it is an unclocked register to check_setup, and under
# dont_touch it stops the clock tree builder (ODB-0370)
export SPARE_CELLS ?= sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_inv_4 \
  sg13g2_buf_4 sg13g2_mux2_2 sg13g2_a21oi_2 sg13g2_a22oi_1 sg13g2_xnor2_1
# Inputs per spare tie cell, and the span in um of the gates that share one. Release 1.0's tie nets
# of 8 inputs spanned whole spare groups, and the trim moved tie cells whose nets extracted open;
# one tie cell to each gate (full pass 4) cost 700 more cells, 0.09 point of utilization
export SPARE_TIE_FANOUT ?= 8
export SPARE_TIE_SPAN ?= 20
# Constant loads of one kind in a square of half this span (um) share a tie cell, this many at most;
# 0 keeps one tie cell to each load
export TIE_SPAN ?= 40
export TIE_FANOUT ?= 8

# ROUTE
export MIN_ROUTING_LAYER ?= Metal2
export MAX_ROUTING_LAYER ?= Metal5
export TOP_SUPPLY_LAYER ?= TopMetal2
# Moderate on Metal2 and Metal3: the spine is dense, and 0.65 and 0.5 there overflowed it
export GRT_ADJUSTMENTS ?= Metal2:0.3 Metal3:0.3 Metal4:0.15 Metal5:0.15

# CHECKS
# Inputs that the SDC bounds by set_max_delay alone, as asynchronous
export ASYNC_INPUTS ?= rst_n smp_rst_n scan_in*
