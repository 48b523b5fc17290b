`timescale 1ns/1ps

module tb_reset_x;

  reg        clk_core;
  reg        rst_n;
  reg        clk_spi;
  reg        spi_csn;
  reg        spi_mosi;
  reg        clk_smp;
  reg        smp_rst_n;
  reg  [1:0] smp_i;
  reg  [1:0] smp_q;
  reg        test_mode;
  reg        scan_en;
  reg  [7:0] scan_in;

  wire        spi_miso;
  wire        clk_rpt;
  wire        rpt_valid;
  wire [15:0] rpt_data;
  wire [7:0]  scan_out;

`ifndef DUT
`define DUT dalhart_acq
`endif

  `DUT u_dut (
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
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  initial clk_core = 1'b0;
  always #4.255 clk_core = ~clk_core;

  initial clk_smp = 1'b0;
  always #30.545 clk_smp = ~clk_smp;

  // Sample pattern
  // A known, changing pattern keeps the decimator and the segment assembly busy
  reg [6:0] lfsr;

  always @(negedge clk_smp) begin
    if (smp_rst_n) begin
      lfsr  <= {lfsr[5:0], lfsr[6] ^ lfsr[5]};
      smp_i <= lfsr[1:0];
      smp_q <= lfsr[3:2];
    end
  end

  // CHECKS
  // Groups: 0 spi_miso, 1 clk_rpt, 2 rpt_valid, 3 rpt_data, 4 scan_out
  integer checking;
  integer samples;
  integer bad_count [0:4];
  real    first_bad [0:4];
  integer group;

  task note_bad;
    input integer index;
    begin
      if (bad_count[index] == 0) begin
        first_bad[index] = $realtime;
      end
      bad_count[index] = bad_count[index] + 1;
    end
  endtask

  // Both edges, 2 ns after, so that zero-delay updates have settled
  always @(posedge clk_core or negedge clk_core) begin
    if (checking) begin
      #2;
      samples = samples + 1;
      if (^spi_miso === 1'bx) note_bad(0);
      if (^clk_rpt === 1'bx) note_bad(1);
      if (^rpt_valid === 1'bx) note_bad(2);
      if (^rpt_data === 1'bx) note_bad(3);
      if (^scan_out === 1'bx) note_bad(4);
    end
  end

  // Internal control state, written by the script for the RTL run
  `include "probes.vh"

  // STIMULUS
  integer cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 10000;
    end
    checking = 0;
    samples = 0;
    for (group = 0; group < 5; group = group + 1) begin
      bad_count[group] = 0;
      first_bad[group] = 0.0;
    end

    lfsr = 7'h5b;
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    clk_spi = 1'b0;
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    smp_i = 2'b00;
    smp_q = 2'b00;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;

    // Release 25 ns clear of a clk_smp rising edge
    #250.0;
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    $display("XCHECK release at %0.3f ns", $realtime);

    @(posedge clk_core);
    checking = 1;
    repeat (cycles) @(posedge clk_core);
    #3.0;
    checking = 0;

    $display("XCHECK samples %0d cycles %0d", samples, cycles);
    $display("XCHECK group spi_miso unknown %0d first %0.3f", bad_count[0], first_bad[0]);
    $display("XCHECK group clk_rpt unknown %0d first %0.3f", bad_count[1], first_bad[1]);
    $display("XCHECK group rpt_valid unknown %0d first %0.3f", bad_count[2], first_bad[2]);
    $display("XCHECK group rpt_data unknown %0d first %0.3f", bad_count[3], first_bad[3]);
    $display("XCHECK group scan_out unknown %0d first %0.3f", bad_count[4], first_bad[4]);
    report_probes;
    $display("XCHECK done");
    $finish;
  end

endmodule
