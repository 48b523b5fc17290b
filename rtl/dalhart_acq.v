// Chip top: the 72-pad ring around the acquisition core.
module dalhart_acq (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        clk_spi,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        clk_smp,
  input  wire        smp_rst_n,
  input  wire [1:0]  smp_i,
  input  wire [1:0]  smp_q,
  output wire        clk_rpt,
  output wire        rpt_valid,
  output wire [15:0] rpt_data,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  wire        core_clk_core;
  wire        core_rst_n;
  wire        core_clk_spi;
  wire        core_spi_csn;
  wire        core_spi_mosi;
  wire        core_spi_miso;
  wire        core_clk_smp;
  wire        core_smp_rst_n;
  wire [1:0]  core_smp_i;
  wire [1:0]  core_smp_q;
  wire        core_clk_rpt;
  wire        core_rpt_valid;
  wire [15:0] core_rpt_data;
  wire        core_test_mode;
  wire        core_scan_en;
  wire [7:0]  core_scan_in;
  wire [7:0]  core_scan_out;

  // SOUTH: clock, reset, SPI
  sg13g2_IOPadIn     pad_clk_core  (.pad(clk_core),  .p2c(core_clk_core));
  sg13g2_IOPadIn     pad_rst_n     (.pad(rst_n),     .p2c(core_rst_n));
  sg13g2_IOPadIn     pad_clk_spi   (.pad(clk_spi),   .p2c(core_clk_spi));
  sg13g2_IOPadIn     pad_spi_csn   (.pad(spi_csn),   .p2c(core_spi_csn));
  sg13g2_IOPadIn     pad_spi_mosi  (.pad(spi_mosi),  .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA pad_spi_miso (.pad(spi_miso),  .c2p(core_spi_miso));

  // WEST: sample port
  sg13g2_IOPadIn     pad_clk_smp   (.pad(clk_smp),   .p2c(core_clk_smp));
  sg13g2_IOPadIn     pad_smp_rst_n (.pad(smp_rst_n), .p2c(core_smp_rst_n));
  sg13g2_IOPadIn     pad_smp_i0    (.pad(smp_i[0]),  .p2c(core_smp_i[0]));
  sg13g2_IOPadIn     pad_smp_i1    (.pad(smp_i[1]),  .p2c(core_smp_i[1]));
  sg13g2_IOPadIn     pad_smp_q0    (.pad(smp_q[0]),  .p2c(core_smp_q[0]));
  sg13g2_IOPadIn     pad_smp_q1    (.pad(smp_q[1]),  .p2c(core_smp_q[1]));

  // EAST: report port
  sg13g2_IOPadOut30mA pad_clk_rpt   (.pad(clk_rpt),   .c2p(core_clk_rpt));
  sg13g2_IOPadOut16mA pad_rpt_valid (.pad(rpt_valid), .c2p(core_rpt_valid));

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_rpt
      sg13g2_IOPadOut16mA pad_rpt_data (.pad(rpt_data[bit_index]), .c2p(core_rpt_data[bit_index]));
    end
  endgenerate

  // NORTH: test
  sg13g2_IOPadIn     pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn     pad_scan_en   (.pad(scan_en),   .p2c(core_scan_en));

  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_scan
      sg13g2_IOPadIn      pad_scan_in  (.pad(scan_in[bit_index]),  .p2c(core_scan_in[bit_index]));
      sg13g2_IOPadOut16mA pad_scan_out (.pad(scan_out[bit_index]), .c2p(core_scan_out[bit_index]));
    end
  endgenerate

  // SUPPLIES: six core pairs, six I/O pairs
  (* keep *) sg13g2_IOPadVdd   pad_vdd_w0   ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_w1   ();
  (* keep *) sg13g2_IOPadVss   pad_vss_w0   ();
  (* keep *) sg13g2_IOPadVss   pad_vss_w1   ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_w0 ();

  (* keep *) sg13g2_IOPadVdd   pad_vdd_s0   ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_s1   ();
  (* keep *) sg13g2_IOPadVss   pad_vss_s0   ();
  (* keep *) sg13g2_IOPadVss   pad_vss_s1   ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s0 ();

  (* keep *) sg13g2_IOPadVdd   pad_vdd_e0   ();
  (* keep *) sg13g2_IOPadVss   pad_vss_e0   ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e1 ();

  (* keep *) sg13g2_IOPadVdd   pad_vdd_n0   ();
  (* keep *) sg13g2_IOPadVss   pad_vss_n0   ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_n1 ();

  acq_core u_core (
    .clk_core  (core_clk_core),
    .rst_n     (core_rst_n),
    .clk_spi   (core_clk_spi),
    .spi_csn   (core_spi_csn),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .clk_smp   (core_clk_smp),
    .smp_rst_n (core_smp_rst_n),
    .smp_i     (core_smp_i),
    .smp_q     (core_smp_q),
    .clk_rpt   (core_clk_rpt),
    .rpt_valid (core_rpt_valid),
    .rpt_data  (core_rpt_data),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .scan_in   (core_scan_in),
    .scan_out  (core_scan_out)
  );

endmodule
