// Sample pad registers, decimation by four and hand-off to the core clock.
module smp_capture (
  input  wire       clk_smp,
  input  wire       rst_smp_n,
  input  wire       rst_handoff_n,
  input  wire [1:0] smp_i,
  input  wire [1:0] smp_q,
  input  wire [3:0] smp_thresh,
  input  wire       clk_core,
  input  wire       rst_core_n,
  input  wire       rst_front_n,
  output reg        sample_valid,
  output reg  [1:0] sample_i,
  output reg  [1:0] sample_q,
  output reg        smp_stop
);

  // PAD REGISTERS
  // Released two clk_smp edges after both resets rise, so the third edge captures raw sample 0
  reg [1:0] pad_i;
  reg [1:0] pad_q;
  reg       pad_valid;

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      pad_i     <= 2'b00;
      pad_q     <= 2'b00;
      pad_valid <= 1'b0;
    end else begin
      pad_i     <= smp_i;
      pad_q     <= smp_q;
      pad_valid <= 1'b1;
    end
  end

  // RAW VALUES
  // Sign-magnitude to two's complement: -3, -1, +1, +3
  wire [4:0] raw_i = {{3{pad_i[1]}}, pad_i[0] ^ pad_i[1], 1'b1};
  wire [4:0] raw_q = {{3{pad_q[1]}}, pad_q[0] ^ pad_q[1], 1'b1};

  // DECIMATOR
  reg [1:0] phase;
  reg [4:0] acc_i;
  reg [4:0] acc_q;

  wire [4:0] sum_i = acc_i + raw_i;
  wire [4:0] sum_q = acc_q + raw_q;
  wire       group_end = pad_valid & (phase == 2'd3);

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      phase <= 2'd0;
      acc_i <= 5'd0;
      acc_q <= 5'd0;
    end else if (pad_valid) begin
      phase <= phase + 2'd1;
      if (phase == 2'd0) begin
        acc_i <= raw_i;
        acc_q <= raw_q;
      end else begin
        acc_i <= sum_i;
        acc_q <= sum_q;
      end
    end
  end

  // REQUANTIZATION
  wire [4:0] abs_i = sum_i[4] ? (5'd0 - sum_i) : sum_i;
  wire [4:0] abs_q = sum_q[4] ? (5'd0 - sum_q) : sum_q;
  wire [1:0] dec_i = {sum_i[4], abs_i >= {1'b0, smp_thresh}};
  wire [1:0] dec_q = {sum_q[4], abs_q >= {1'b0, smp_thresh}};

  // HAND-OFF WORD
  reg [1:0] held_i;
  reg [1:0] held_q;
  reg       held_toggle;

  always @(posedge clk_smp or negedge rst_handoff_n) begin
    if (!rst_handoff_n) begin
      held_i      <= 2'b00;
      held_q      <= 2'b00;
      held_toggle <= 1'b0;
    end else if (group_end) begin
      held_i      <= dec_i;
      held_q      <= dec_q;
      held_toggle <= ~held_toggle;
    end
  end

  // CORE SIDE
  wire toggle_sync;

  sync_bit u_sync_toggle (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (held_toggle),
    .q     (toggle_sync)
  );

  reg       toggle_seen;
  reg [6:0] idle_count;   // core cycles since the last sample, saturates at 64

  wire new_sample = toggle_sync ^ toggle_seen;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen  <= 1'b0;
      idle_count   <= 7'd64;
      sample_valid <= 1'b0;
      sample_i     <= 2'b00;
      sample_q     <= 2'b00;
      smp_stop     <= 1'b1;
    end else begin
      toggle_seen  <= toggle_sync;
      sample_valid <= new_sample;
      if (new_sample) begin
        sample_i   <= held_i;
        sample_q   <= held_q;
        idle_count <= 7'd0;
        smp_stop   <= ~rst_front_n;
      end else begin
        if (idle_count != 7'd64) begin
          idle_count <= idle_count + 7'd1;
        end
        smp_stop <= ~rst_front_n | (idle_count >= 7'd63);
      end
    end
  end

endmodule
