// Candidate search, best hypothesis and report words of each channel.
module peak (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        en_valid,
  input  wire [1:0]  en_ch,
  input  wire [1:0]  en_bin,
  input  wire [6:0]  en_phase,
  input  wire [31:0] en_energy,
  input  wire        en_sat,
  input  wire [3:0]  seg_run,
  input  wire [63:0] seg_start_seg,
  input  wire [3:0]  ch_abort,
  input  wire [31:0] det_thresh,
  input  wire        rpt_room,
  output reg         rpt_push,
  output reg  [15:0] rpt_word
);

  // NEIGHBOUR WINDOW
  // Hypotheses arrive in consecutive cycles, so the one two places back is
  // the phase two below in the same bin unless the newer phase is 0 or 1.
  // Each new energy is compared once with the energy two places back, which
  // gives the left test of the new one and the right test of the old one.
  reg        near_valid;
  reg [10:0] near_tag;
  reg [31:0] near_energy;
  reg        near_left;
  reg        near_sat;
  reg        far_valid;
  reg [10:0] far_tag;
  reg [31:0] far_energy;
  reg        far_left;
  reg        far_sat;

  wire new_left  = (en_phase < 7'd2) | (en_energy >= far_energy);
  wire far_right = (far_tag[6:0] > 7'd125) | (far_energy >= en_energy);
  wire far_cand  = far_left & far_right;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid  <= 1'b0;
      near_tag    <= 11'd0;
      near_energy <= 32'd0;
      near_left   <= 1'b0;
      near_sat    <= 1'b0;
      far_valid   <= 1'b0;
      far_tag     <= 11'd0;
      far_energy  <= 32'd0;
      far_left    <= 1'b0;
      far_sat     <= 1'b0;
    end else begin
      near_valid  <= en_valid;
      near_tag    <= {en_ch, en_bin, en_phase};
      near_energy <= en_energy;
      near_left   <= new_left;
      near_sat    <= en_sat;
      far_valid   <= near_valid;
      far_tag     <= near_tag;
      far_energy  <= near_energy;
      far_left    <= near_left;
      far_sat     <= near_sat;
    end
  end

  // CANDIDATES
  reg        eval_valid;
  reg        eval_cand;
  reg [10:0] eval_tag;
  reg [31:0] eval_energy;
  reg        eval_sat;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_valid  <= 1'b0;
      eval_cand   <= 1'b0;
      eval_tag    <= 11'd0;
      eval_energy <= 32'd0;
      eval_sat    <= 1'b0;
    end else begin
      eval_valid  <= far_valid;
      eval_cand   <= far_cand;
      eval_tag    <= far_tag;
      eval_energy <= far_energy;
      eval_sat    <= far_sat;
    end
  end

  // BEST CANDIDATE
  // Only a larger energy replaces the best, so the first of equal ones stays
  reg        best_found;
  reg [10:0] best_tag;
  reg [31:0] best_energy;
  reg        best_sat;
  reg        window_done;

  wire eval_first = eval_valid & (eval_tag[8:0] == 9'd0);
  wire eval_last  = eval_valid & (&eval_tag[8:0]);
  wire eval_wins  = eval_cand & (~best_found | (eval_energy > best_energy));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found  <= 1'b0;
      best_tag    <= 11'd0;
      best_energy <= 32'd0;
      best_sat    <= 1'b0;
      window_done <= 1'b0;
    end else begin
      window_done <= eval_last;
      if (eval_first) begin
        best_found  <= eval_cand;
        best_tag    <= eval_tag;
        best_energy <= eval_energy;
        best_sat    <= eval_sat;
      end else if (eval_valid) begin
        best_sat <= best_sat | eval_sat;
        if (eval_wins) begin
          best_found  <= 1'b1;
          best_tag    <= eval_tag;
          best_energy <= eval_energy;
        end
      end
    end
  end

  // REPORTS
  // The normal report is dropped if the channel stopped or aborted meanwhile
  wire [1:0]  best_ch   = best_tag[10:9];
  wire        detected  = best_energy >= det_thresh;
  wire [15:0] best_head = {detected, best_sat, 1'b0, best_ch, best_tag[8:7], 2'b00, best_tag[6:0]};

  reg        normal_pending;
  reg [1:0]  normal_ch;
  reg [15:0] normal_head;
  reg [15:0] normal_start;
  reg [31:0] normal_energy;
  reg [3:0]  abort_pending;
  reg [63:0] abort_start;

  // Lowest channel first; a normal report goes before an abort of its own channel
  wire [3:0] abort_before = abort_pending & ((4'b0001 << normal_ch) - 4'd1);
  wire       take_normal  = normal_pending & ~(|abort_before);
  wire [1:0] abort_ch     = abort_pending[0] ? 2'd0 : (abort_pending[1] ? 2'd1 : (abort_pending[2] ? 2'd2 : 2'd3));
  wire [15:0] abort_head  = {3'b001, abort_ch, 11'd0};

  // Push engine. After a report it waits two cycles for rpt_room to see it.
  reg  [1:0]  words_left;
  reg  [47:0] words_rest;
  reg  [1:0]  guard;

  wire        engine_idle = (words_left == 2'd0) & ~rpt_push & (guard == 2'd0);
  wire        start_push  = engine_idle & rpt_room & (normal_pending | (|abort_pending));

  integer ch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_pending <= 1'b0;
      normal_ch      <= 2'd0;
      normal_head    <= 16'd0;
      normal_start   <= 16'd0;
      normal_energy  <= 32'd0;
      abort_pending  <= 4'd0;
      abort_start    <= 64'd0;
      words_left     <= 2'd0;
      words_rest     <= 48'd0;
      guard          <= 2'd0;
      rpt_push       <= 1'b0;
      rpt_word       <= 16'd0;
    end else begin
      if (start_push) begin
        rpt_push   <= 1'b1;
        words_left <= 2'd3;
        if (take_normal) begin
          normal_pending <= 1'b0;
          rpt_word       <= normal_head;
          words_rest     <= {normal_start, normal_energy};
        end else begin
          abort_pending <= abort_pending & ~(4'b0001 << abort_ch);
          rpt_word                <= abort_head;
          words_rest              <= {abort_start[16*abort_ch +: 16], 32'd0};
        end
      end else if (words_left != 2'd0) begin
        rpt_push   <= 1'b1;
        rpt_word   <= words_rest[47:32];
        words_rest <= {words_rest[31:0], 16'd0};
        words_left <= words_left - 2'd1;
        if (words_left == 2'd1)
          guard <= 2'd2;
      end else begin
        rpt_push <= 1'b0;
        rpt_word <= 16'd0;
        if (guard != 2'd0)
          guard <= guard - 2'd1;
      end

      if (window_done && seg_run[best_ch]) begin
        normal_pending <= 1'b1;
        normal_ch      <= best_ch;
        normal_head    <= best_head;
        normal_start   <= seg_start_seg[16*best_ch +: 16];
        normal_energy  <= best_energy;
      end

      for (ch = 0; ch < 4; ch = ch + 1) begin
        if (ch_abort[ch]) begin
          abort_pending[ch]        <= 1'b1;
          abort_start[16*ch +: 16] <= seg_start_seg[16*ch +: 16];
        end
      end
    end
  end

endmodule
