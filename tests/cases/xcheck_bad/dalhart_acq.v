// Stand-in top without pads whose rpt_valid is held in a register that has no reset.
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

  wire core_rpt_valid;

  acq_core u_core (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .clk_spi   (clk_spi),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .clk_smp   (clk_smp),
    .smp_rst_n (smp_rst_n),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .clk_rpt   (clk_rpt),
    .rpt_valid (core_rpt_valid),
    .rpt_data  (rpt_data),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Report flag without reset
  reg valid_hold;

  always @(negedge clk_core) begin
    if (core_rpt_valid | valid_hold) begin
      valid_hold <= core_rpt_valid;
    end
  end

  assign rpt_valid = valid_hold;

endmodule
