// Carrier wipe-off of the segment sums, one hypothesis per cycle.
module rotator (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sweep_start,
  input  wire [3:0]  seg_first,
  input  wire [63:0] seg_doppler,
  input  wire [63:0] seg_bin_step,
  input  wire        hyp_valid,
  input  wire [1:0]  hyp_ch,
  input  wire [1:0]  hyp_bin,
  input  wire [6:0]  hyp_phase,
  input  wire [9:0]  sum_pi,
  input  wire [9:0]  sum_pq,
  input  wire [9:0]  sum_di,
  input  wire [9:0]  sum_dq,
  output reg         rot_valid,
  output reg  [1:0]  rot_ch,
  output reg  [1:0]  rot_bin,
  output reg  [6:0]  rot_phase,
  output reg  [16:0] rot_pi,
  output reg  [16:0] rot_pq,
  output reg  [16:0] rot_di,
  output reg  [16:0] rot_dq
);

  // Cosine in 64ths for the top six phase bits, rounded half away from zero
  function signed [7:0] cosine;
    input [5:0] angle;
    begin
      case (angle)
        6'd0:  cosine = 8'sd64;
        6'd1:  cosine = 8'sd64;
        6'd2:  cosine = 8'sd63;
        6'd3:  cosine = 8'sd61;
        6'd4:  cosine = 8'sd59;
        6'd5:  cosine = 8'sd56;
        6'd6:  cosine = 8'sd53;
        6'd7:  cosine = 8'sd49;
        6'd8:  cosine = 8'sd45;
        6'd9:  cosine = 8'sd41;
        6'd10: cosine = 8'sd36;
        6'd11: cosine = 8'sd30;
        6'd12: cosine = 8'sd24;
        6'd13: cosine = 8'sd19;
        6'd14: cosine = 8'sd12;
        6'd15: cosine = 8'sd6;
        6'd16: cosine = 8'sd0;
        6'd17: cosine = -8'sd6;
        6'd18: cosine = -8'sd12;
        6'd19: cosine = -8'sd19;
        6'd20: cosine = -8'sd24;
        6'd21: cosine = -8'sd30;
        6'd22: cosine = -8'sd36;
        6'd23: cosine = -8'sd41;
        6'd24: cosine = -8'sd45;
        6'd25: cosine = -8'sd49;
        6'd26: cosine = -8'sd53;
        6'd27: cosine = -8'sd56;
        6'd28: cosine = -8'sd59;
        6'd29: cosine = -8'sd61;
        6'd30: cosine = -8'sd63;
        6'd31: cosine = -8'sd64;
        6'd32: cosine = -8'sd64;
        6'd33: cosine = -8'sd64;
        6'd34: cosine = -8'sd63;
        6'd35: cosine = -8'sd61;
        6'd36: cosine = -8'sd59;
        6'd37: cosine = -8'sd56;
        6'd38: cosine = -8'sd53;
        6'd39: cosine = -8'sd49;
        6'd40: cosine = -8'sd45;
        6'd41: cosine = -8'sd41;
        6'd42: cosine = -8'sd36;
        6'd43: cosine = -8'sd30;
        6'd44: cosine = -8'sd24;
        6'd45: cosine = -8'sd19;
        6'd46: cosine = -8'sd12;
        6'd47: cosine = -8'sd6;
        6'd48: cosine = 8'sd0;
        6'd49: cosine = 8'sd6;
        6'd50: cosine = 8'sd12;
        6'd51: cosine = 8'sd19;
        6'd52: cosine = 8'sd24;
        6'd53: cosine = 8'sd30;
        6'd54: cosine = 8'sd36;
        6'd55: cosine = 8'sd41;
        6'd56: cosine = 8'sd45;
        6'd57: cosine = 8'sd49;
        6'd58: cosine = 8'sd53;
        6'd59: cosine = 8'sd56;
        6'd60: cosine = 8'sd59;
        6'd61: cosine = 8'sd61;
        6'd62: cosine = 8'sd63;
        default: cosine = 8'sd64;
      endcase
    end
  endfunction

  // PHASE ACCUMULATORS
  // Per channel t * DOPPLER and t * BIN_STEP modulo 2^16, stepped once per
  // segment and cleared at the dwell's first segment.
  reg [63:0] base_phase;
  reg [63:0] step_phase;
  integer    ch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_phase <= 64'd0;
      step_phase <= 64'd0;
    end else if (sweep_start) begin
      for (ch = 0; ch < 4; ch = ch + 1) begin
        if (seg_first[ch]) begin
          base_phase[16*ch +: 16] <= 16'd0;
          step_phase[16*ch +: 16] <= 16'd0;
        end else begin
          base_phase[16*ch +: 16] <= base_phase[16*ch +: 16] + seg_doppler[16*ch +: 16];
          step_phase[16*ch +: 16] <= step_phase[16*ch +: 16] + seg_bin_step[16*ch +: 16];
        end
      end
    end
  end

  // STAGE 1: bin offset
  wire [15:0] base_sel = base_phase[16*hyp_ch +: 16];
  wire [15:0] step_sel = step_phase[16*hyp_ch +: 16];

  reg         s1_valid;
  reg  [10:0] s1_tag;
  reg  [39:0] s1_sums;
  reg  [15:0] s1_phase_odd;
  reg  [15:0] s1_phase_even;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s1_tag        <= 11'd0;
      s1_sums       <= 40'd0;
      s1_phase_odd  <= 16'd0;
      s1_phase_even <= 16'd0;
    end else begin
      s1_valid      <= hyp_valid;
      s1_tag        <= {hyp_ch, hyp_bin, hyp_phase};
      s1_sums       <= {sum_dq, sum_di, sum_pq, sum_pi};
      s1_phase_odd  <= base_sel + (hyp_bin[0] ? step_sel : 16'd0);
      s1_phase_even <= hyp_bin[1] ? {step_sel[14:0], 1'b0} : 16'd0;
    end
  end

  // STAGE 2: phase of the bin
  wire [15:0] bin_phase = s1_phase_odd + s1_phase_even;

  reg         s2_valid;
  reg  [10:0] s2_tag;
  reg  [39:0] s2_sums;
  reg  [5:0]  s2_angle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_tag   <= 11'd0;
      s2_sums  <= 40'd0;
      s2_angle <= 6'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_tag   <= s1_tag;
      s2_sums  <= s1_sums;
      s2_angle <= bin_phase[15:10];
    end
  end

  // STAGE 3: cosine and sine
  reg               s3_valid;
  reg        [10:0] s3_tag;
  reg        [39:0] s3_sums;
  reg signed [7:0]  s3_cos;
  reg signed [7:0]  s3_sin;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_tag   <= 11'd0;
      s3_sums  <= 40'd0;
      s3_cos   <= 8'sd0;
      s3_sin   <= 8'sd0;
    end else begin
      s3_valid <= s2_valid;
      s3_tag   <= s2_tag;
      s3_sums  <= s2_sums;
      s3_cos   <= cosine(s2_angle);
      // Sine is the cosine a quarter turn earlier, exactly
      s3_sin   <= cosine(s2_angle - 6'd16);
    end
  end

  // STAGE 4: products
  wire signed [9:0] pilot_i = s3_sums[9:0];
  wire signed [9:0] pilot_q = s3_sums[19:10];
  wire signed [9:0] data_i  = s3_sums[29:20];
  wire signed [9:0] data_q  = s3_sums[39:30];

  reg               s4_valid;
  reg        [10:0] s4_tag;
  reg signed [16:0] s4_pi_cos;
  reg signed [16:0] s4_pq_sin;
  reg signed [16:0] s4_pq_cos;
  reg signed [16:0] s4_pi_sin;
  reg signed [16:0] s4_di_cos;
  reg signed [16:0] s4_dq_sin;
  reg signed [16:0] s4_dq_cos;
  reg signed [16:0] s4_di_sin;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid  <= 1'b0;
      s4_tag    <= 11'd0;
      s4_pi_cos <= 17'sd0;
      s4_pq_sin <= 17'sd0;
      s4_pq_cos <= 17'sd0;
      s4_pi_sin <= 17'sd0;
      s4_di_cos <= 17'sd0;
      s4_dq_sin <= 17'sd0;
      s4_dq_cos <= 17'sd0;
      s4_di_sin <= 17'sd0;
    end else begin
      s4_valid  <= s3_valid;
      s4_tag    <= s3_tag;
      s4_pi_cos <= pilot_i * s3_cos;
      s4_pq_sin <= pilot_q * s3_sin;
      s4_pq_cos <= pilot_q * s3_cos;
      s4_pi_sin <= pilot_i * s3_sin;
      s4_di_cos <= data_i * s3_cos;
      s4_dq_sin <= data_q * s3_sin;
      s4_dq_cos <= data_q * s3_cos;
      s4_di_sin <= data_i * s3_sin;
    end
  end

  // STAGE 5: rotated sums
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
      rot_ch    <= 2'd0;
      rot_bin   <= 2'd0;
      rot_phase <= 7'd0;
      rot_pi    <= 17'd0;
      rot_pq    <= 17'd0;
      rot_di    <= 17'd0;
      rot_dq    <= 17'd0;
    end else begin
      rot_valid <= s4_valid;
      rot_ch    <= s4_tag[10:9];
      rot_bin   <= s4_tag[8:7];
      rot_phase <= s4_tag[6:0];
      rot_pi    <= s4_pi_cos + s4_pq_sin;
      rot_pq    <= s4_pq_cos - s4_pi_sin;
      rot_di    <= s4_di_cos + s4_dq_sin;
      rot_dq    <= s4_dq_cos - s4_di_sin;
    end
  end

endmodule
