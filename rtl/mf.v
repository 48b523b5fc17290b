// Matched filter: four pipelined adder trees over the held segment and the sliding replicas.
module mf #(
  parameter TAPS = 124
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              in_valid,
  input  wire [1:0]        in_ch,
  input  wire [1:0]        in_bin,
  input  wire [6:0]        in_phase,
  input  wire [2*TAPS-1:0] seg_i,
  input  wire [2*TAPS-1:0] seg_q,
  input  wire [TAPS-1:0]   rep_p,
  input  wire [TAPS-1:0]   rep_d,
  output reg               hyp_valid,
  output reg  [1:0]        hyp_ch,
  output reg  [1:0]        hyp_bin,
  output reg  [6:0]        hyp_phase,
  output wire [9:0]        sum_pi,
  output wire [9:0]        sum_pq,
  output wire [9:0]        sum_di,
  output wire [9:0]        sum_dq
);

  localparam GROUPS1 = (TAPS + 7) / 8;
  localparam GROUPS2 = (GROUPS1 + 7) / 8;
  localparam [10:0] OFFSET = 3 * TAPS;

  // Each product x*r in {-3,-1,+1,+3} is carried as (x*r + 3) / 2 in 0..3, so the
  // trees are unsigned and the offset of 3 per tap is removed once at the output
  wire [39:0] sums;

  genvar tree;
  genvar tap;
  genvar group;

  generate
    for (tree = 0; tree < 4; tree = tree + 1) begin : g_tree
      // Tree order PI, PQ, DI, DQ
      wire [2*TAPS-1:0]      samples = (tree % 2 == 0) ? seg_i : seg_q;
      wire [TAPS-1:0]        replica = (tree < 2) ? rep_p : rep_d;
      wire [16*GROUPS1-1:0]  terms;
      reg  [5*GROUPS1-1:0]   stage1;
      wire [40*GROUPS2-1:0]  stage1_padded;
      reg  [8*GROUPS2-1:0]   stage2;
      reg  [10:0]            total;
      wire [10:0]            centred;
      reg  [9:0]             result;
      integer                index;

      // PRODUCTS
      for (tap = 0; tap < 8 * GROUPS1; tap = tap + 1) begin : g_tap
        if (tap < TAPS) begin : g_used
          assign terms[2*tap+1] = ~(samples[2*tap+1] ^ replica[tap]);
          assign terms[2*tap]   = samples[2*tap] ^ samples[2*tap+1] ^ replica[tap];
        end else begin : g_pad
          assign terms[2*tap+1:2*tap] = 2'b00;
        end
      end

      // LEVELS 1 TO 3, eight neighbouring taps
      for (group = 0; group < GROUPS1; group = group + 1) begin : g_group1
        wire [11:0] level1;
        wire [7:0]  level2;
        wire [4:0]  level3;

        assign level1[2:0]  = terms[16*group+1  -: 2] + terms[16*group+3  -: 2];
        assign level1[5:3]  = terms[16*group+5  -: 2] + terms[16*group+7  -: 2];
        assign level1[8:6]  = terms[16*group+9  -: 2] + terms[16*group+11 -: 2];
        assign level1[11:9] = terms[16*group+13 -: 2] + terms[16*group+15 -: 2];

        assign level2[3:0] = level1[2:0] + level1[5:3];
        assign level2[7:4] = level1[8:6] + level1[11:9];

        assign level3 = level2[3:0] + level2[7:4];

        always @(posedge clk) begin
          stage1[5*group+4 -: 5] <= level3;
        end
      end

      if (40 * GROUPS2 > 5 * GROUPS1) begin : g_fill
        assign stage1_padded = {{(40*GROUPS2-5*GROUPS1){1'b0}}, stage1};
      end else begin : g_full
        assign stage1_padded = stage1;
      end

      // LEVELS 4 TO 6
      for (group = 0; group < GROUPS2; group = group + 1) begin : g_group2
        wire [23:0] level4;
        wire [13:0] level5;
        wire [7:0]  level6;

        assign level4[5:0]   = stage1_padded[40*group+4  -: 5] + stage1_padded[40*group+9  -: 5];
        assign level4[11:6]  = stage1_padded[40*group+14 -: 5] + stage1_padded[40*group+19 -: 5];
        assign level4[17:12] = stage1_padded[40*group+24 -: 5] + stage1_padded[40*group+29 -: 5];
        assign level4[23:18] = stage1_padded[40*group+34 -: 5] + stage1_padded[40*group+39 -: 5];

        assign level5[6:0]  = level4[5:0] + level4[11:6];
        assign level5[13:7] = level4[17:12] + level4[23:18];

        assign level6 = level5[6:0] + level5[13:7];

        always @(posedge clk) begin
          stage2[8*group+7 -: 8] <= level6;
        end
      end

      // LEVEL 7 AND OFFSET
      always @(*) begin
        total = 11'd0;
        for (index = 0; index < GROUPS2; index = index + 1) begin
          total = total + {3'b000, stage2[8*index +: 8]};
        end
      end

      assign centred = {total[9:0], 1'b0} - OFFSET;

      always @(posedge clk) begin
        result <= centred[9:0];
      end

      assign sums[10*tree+9 -: 10] = result;
    end
  endgenerate

  assign sum_pi = sums[9:0];
  assign sum_pq = sums[19:10];
  assign sum_di = sums[29:20];
  assign sum_dq = sums[39:30];

  // TAGS
  reg        valid1;
  reg        valid2;
  reg [10:0] tag1;
  reg [10:0] tag2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      hyp_valid <= 1'b0;
    end else begin
      valid1    <= in_valid;
      valid2    <= valid1;
      hyp_valid <= valid2;
    end
  end

  always @(posedge clk) begin
    tag1 <= {in_ch, in_bin, in_phase};
    tag2 <= tag1;
    {hyp_ch, hyp_bin, hyp_phase} <= tag2;
  end

endmodule
