module scan_bad (clk_core, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk_core;
  input rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0;
  wire a0_n;
  wire a1;
  wire b0;
  wire b1;
  wire tie_low;

  // CHAIN 0: an inverter between its two flops
  sg13g2_sdfrbpq_1 \u_core.a_reg[0]  (.CLK(clk_core), .D(a1), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(a0));
  sg13g2_inv_1 stage_inv (.A(a0), .Y(a0_n));
  sg13g2_sdfrbpq_1 \u_core.a_reg[1]  (.CLK(clk_core), .D(a0), .RESET_B(rst_n), .SCD(a0_n), .SCE(scan_en), .Q(a1));

  // CHAIN 1: the second flop's scan input is tied low instead of linked
  sg13g2_tielo tie_0 (.L_LO(tie_low));
  sg13g2_sdfrbpq_1 \u_core.b_reg[0]  (.CLK(clk_core), .D(b1), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(b0));
  sg13g2_sdfrbpq_1 \u_core.b_reg[1]  (.CLK(clk_core), .D(b0), .RESET_B(rst_n), .SCD(tie_low), .SCE(scan_en), .Q(b1));

  assign scan_out = {b1, a1};
endmodule
