// Test-mode clock selection, reset synchronizers and the datapath soft reset.
module clk_rst (
  input  wire clk_core,
  input  wire rst_n,
  input  wire clk_smp_in,
  input  wire clk_spi_in,
  input  wire smp_rst_n,
  input  wire test_mode,
  input  wire soft_reset,
  output wire clk_smp,
  output wire clk_spi,
  output wire rst_core_n,
  output wire rst_dp_n,
  output wire rst_smp_n,
  output wire rst_handoff_n,
  output wire rst_front_n,
  output reg  dp_release
);

  // CLOCKS
  clk_mux u_clk_smp_mux (
    .clk_func    (clk_smp_in),
    .clk_test    (clk_core),
    .select_test (test_mode),
    .clk_out     (clk_smp)
  );

  clk_mux u_clk_spi_mux (
    .clk_func    (clk_spi_in),
    .clk_test    (clk_core),
    .select_test (test_mode),
    .clk_out     (clk_spi)
  );

  // CORE RESET
  rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // SAMPLE DOMAIN RESETS
  // smp_rst_n is masked in test mode so that the bypass inside rst_sync gives rst_n alone
  wire smp_reset_in_n = rst_n & (smp_rst_n | test_mode);

  rst_sync u_rst_smp (
    .clk       (clk_smp),
    .rst_n     (smp_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_smp_n)
  );

  // A front-end reset of any length reaches the core as a stop
  rst_sync u_rst_front (
    .clk       (clk_core),
    .rst_n     (smp_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_front_n)
  );

  rst_sync u_rst_handoff (
    .clk       (clk_smp),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_handoff_n)
  );

  // SOFT RESET
  // The datapath reset is low for the four cycles after the soft_reset pulse
  reg [2:0] soft_count;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      soft_count <= 3'd0;
      dp_release <= 1'b0;
    end else if (soft_reset) begin
      soft_count <= 3'd4;
      dp_release <= 1'b0;
    end else if (soft_count != 3'd0) begin
      soft_count <= soft_count - 3'd1;
      dp_release <= (soft_count == 3'd1);
    end else begin
      dp_release <= 1'b1;
    end
  end

  assign rst_dp_n = test_mode ? rst_n : dp_release;

endmodule
