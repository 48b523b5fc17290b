// Reset synchronizer: asynchronous assertion, synchronized release, bypassed in test mode.
module rst_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Shifted data must never fire a reset, so scan takes rst_n directly
  assign rst_out_n = test_mode ? rst_n : stage2;

endmodule
