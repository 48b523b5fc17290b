# CORNERS
# The kit's own cell Liberty, the revision that the flow repairs to; the pad cells have their own
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# OUTLINE
# Fixed at RTL freeze (plan, section RTL freeze)
[[goal]]
figure = "die_width_um"
min = 3160.07
max = 3160.09

[[goal]]
figure = "die_height_um"
min = 3160.07
max = 3160.09

[[goal]]
figure = "core_width_um"
min = 2419.19
max = 2419.21

[[goal]]
figure = "core_height_um"
min = 2419.19
max = 2419.21

# SCAN
# The ports stand in the RTL with the outputs tied low; the flow adds the scan flops and stitches the
# chains, so the functional comparison holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; scan_out is rewired from the tie to the last flop of each chain"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clk_rst.u_rst_core.stage1_reg", "u_core.u_clk_rst.u_rst_core.stage2_reg",
      "u_core.u_clk_rst.u_rst_smp.stage1_reg", "u_core.u_clk_rst.u_rst_smp.stage2_reg",
      "u_core.u_clk_rst.u_rst_handoff.stage1_reg", "u_core.u_clk_rst.u_rst_handoff.stage2_reg",
      "u_core.u_clk_rst.u_rst_front.stage1_reg", "u_core.u_clk_rst.u_rst_front.stage2_reg"]
reason = "chip reset, released through a two-flop synchronizer in the core and sample domains, the core's front-end stop synchronizer included"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
reason = "the SPI logic has no reset synchronizer: SCK runs only inside a frame, and after rst_n the shift logic is held in reset until spi_csn has been high, so no SCK edge meets the release (interface note, section Resets)"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.frame_ready_reg"]
reason = "frame_ready only lets spi_csn release the SPI shift logic; it is set while spi_csn is high and SCK idle, and cleared by rst_n"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_core.u_clk_rst.u_rst_smp.stage1_reg", "u_core.u_clk_rst.u_rst_smp.stage2_reg",
      "u_core.u_clk_rst.u_rst_front.stage1_reg", "u_core.u_clk_rst.u_rst_front.stage2_reg"]
reason = "front-end reset, asserted at once in the sample domain and in the core's stop synchronizer, released through a two-flop synchronizer on clk_smp and on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["spi_csn"]
to = ["u_core.u_spi_slave.u_sync_csn.stage1_reg"]
reason = "the core sees spi_csn high after rst_n through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_capture.held_toggle_reg", "u_core.u_spi_slave.wr_toggle_reg",
        "u_core.u_spi_slave.rd_toggle_reg", "u_core.u_spi_slave.ack_level_reg"]
reason = "hand-off toggles of the decimated sample, the SPI write and read request, and the read acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_capture.held_i[*]_reg", "u_core.u_smp_capture.held_q[*]_reg"]
reason = "held decimated sample, taken by the core one cycle after its toggle leaves the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.hold_wr_data[*]_reg", "u_core.u_spi_slave.hold_wr_addr[*]_reg",
        "u_core.u_spi_slave.hold_rd_addr[*]_reg"]
reason = "held SPI write word and address and read address, taken by the core after their toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.rd_word[*]_reg"]
reason = "read word held by the core, loaded into the SPI shift register after the acknowledge toggle is synchronized"

[[crossing]]
scheme = "static"
from = ["u_core.u_regs.smp_thresh[*]_reg"]
reason = "SMP_THRESH is static while samples are used"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan inputs reach only the scan inputs of flops, which func and bist hold unused with scan_en at 0"

# PORT TIMING
# The board's 10 pF lies above the output pads' own capacitance limit (2.1 pF at the slow corner),
# inside their tables' range
[[timing.macro_pin]]
name = ["pad_spi_miso/pad", "pad_clk_rpt/pad", "pad_rpt_valid/pad", "g_rpt*.pad_rpt_data/pad",
        "g_scan*.pad_scan_out/pad"]
reason = "board load of the interface note, 10 pF, above the pad's Liberty limit and within its delay tables"

[[timing.offset]]
name = ["u_core.u_rpt_port.rpt_valid_reg", "u_core.u_rpt_port.rpt_data*_reg"]
reason = "the report registers launch on the falling clk_core edge through their test-mode clock mux, half a core period after clk_rpt rises, so their clock arrives apart from the clk_core mean by design"
