// Scaling, coherent sums, data energy folds and dwell-end energy.
module combiner (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        sweep_start,
  input  wire [3:0]  seg_run,
  input  wire [3:0]  seg_first,
  input  wire [3:0]  seg_period_first,
  input  wire [3:0]  seg_period_last,
  input  wire [3:0]  seg_dwell_last,
  input  wire [3:0]  seg_had_fold,
  input  wire [15:0] seg_shift,
  input  wire        rot_valid,
  input  wire [1:0]  rot_ch,
  input  wire [1:0]  rot_bin,
  input  wire [6:0]  rot_phase,
  input  wire [16:0] rot_pi,
  input  wire [16:0] rot_pq,
  input  wire [16:0] rot_di,
  input  wire [16:0] rot_dq,
  input  wire        bist_busy,
  input  wire [17:0] bist_bus,
  output wire [9:0]  bist_fail_comb,
  output reg         en_valid,
  output reg  [1:0]  en_ch,
  output reg  [1:0]  en_bin,
  output reg  [6:0]  en_phase,
  output reg  [31:0] en_energy,
  output reg         en_sat
);

  // Memory words. A pilot or data sum is {I[15:0], Q[15:0]}, I in bits 31:16.
  // An energy word holds channel 2p in bits 31:0 and channel 2p+1 in bits
  // 63:32 of the memory of pair p.

  genvar c;
  genvar j;

  // SEGMENT FLAGS
  // Copies taken at sweep_start. The run flags are used live, so an abort or
  // STOP acts at once.
  reg [3:0]  cap_first;
  reg [3:0]  cap_period_first;
  reg [3:0]  cap_period_last;
  reg [3:0]  cap_dwell_last;
  reg [3:0]  cap_had_fold;
  reg [15:0] cap_shift;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_first        <= 4'd0;
      cap_period_first <= 4'd0;
      cap_period_last  <= 4'd0;
      cap_dwell_last   <= 4'd0;
      cap_had_fold     <= 4'd0;
      cap_shift        <= 16'd0;
    end else if (sweep_start) begin
      cap_first        <= seg_first;
      cap_period_first <= seg_period_first;
      cap_period_last  <= seg_period_last;
      cap_dwell_last   <= seg_dwell_last;
      cap_had_fold     <= seg_had_fold;
      cap_shift        <= seg_shift;
    end
  end

  // K0: PORT A READ, ROUNDING BIAS
  wire [3:0]  k0_select = 4'b0001 << rot_ch;
  wire        k0_run    = rot_valid & seg_run[rot_ch];
  wire        k0_access = k0_run & ~bist_busy;
  wire [3:0]  k0_shift  = cap_shift[4*rot_ch +: 4];
  wire [8:0]  win_addr  = {rot_bin, rot_phase};
  wire [3:0]  pilot_a_men = {4{k0_access}} & k0_select & ~cap_first;
  wire [3:0]  data_a_win  = {4{k0_access}} & k0_select & ~cap_period_first;

  // Bias of half a step, one less for negative values, so that the
  // arithmetic shift rounds half away from zero
  wire [21:0] bias_pos  = 22'd1 << (5 + k0_shift);
  wire [21:0] bias_neg  = ~(22'h3fffff << (5 + k0_shift));
  wire [67:0] k0_rotated = {rot_dq, rot_di, rot_pq, rot_pi};
  wire [87:0] k0_biased;

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_bias
      wire [16:0] rotated = k0_rotated[17*j +: 17];
      assign k0_biased[22*j +: 22] = {{5{rotated[16]}}, rotated} + (rotated[16] ? bias_neg : bias_pos);
    end
  endgenerate

  reg         k1_hyp;
  reg         k1_run;
  reg  [10:0] k1_tag;
  reg         k1_keep_pilot;
  reg         k1_keep_data;
  reg  [3:0]  k1_shift;
  reg  [87:0] k1_biased;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k1_hyp        <= 1'b0;
      k1_run        <= 1'b0;
      k1_tag        <= 11'd0;
      k1_keep_pilot <= 1'b0;
      k1_keep_data  <= 1'b0;
      k1_shift      <= 4'd0;
      k1_biased     <= 88'd0;
    end else begin
      k1_hyp        <= rot_valid;
      k1_run        <= k0_run;
      k1_tag        <= {rot_ch, rot_bin, rot_phase};
      k1_keep_pilot <= ~cap_first[rot_ch];
      k1_keep_data  <= ~cap_period_first[rot_ch];
      k1_shift      <= k0_shift;
      k1_biased     <= k0_biased;
    end
  end

  // K1: SCALING SHIFT
  wire [47:0] k1_scaled;

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_shift
      wire signed [21:0] biased = k1_biased[22*j +: 22];
      wire signed [21:0] scaled = (biased >>> 6) >>> k1_shift;
      assign k1_scaled[12*j +: 12] = scaled[11:0];
    end
  endgenerate

  reg         k2_hyp;
  reg         k2_run;
  reg  [10:0] k2_tag;
  reg         k2_keep_pilot;
  reg         k2_keep_data;
  reg  [47:0] k2_scaled;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k2_hyp        <= 1'b0;
      k2_run        <= 1'b0;
      k2_tag        <= 11'd0;
      k2_keep_pilot <= 1'b0;
      k2_keep_data  <= 1'b0;
      k2_scaled     <= 48'd0;
    end else begin
      k2_hyp        <= k1_hyp;
      k2_run        <= k1_run;
      k2_tag        <= k1_tag;
      k2_keep_pilot <= k1_keep_pilot;
      k2_keep_data  <= k1_keep_data;
      k2_scaled     <= k1_scaled;
    end
  end

  // K2: ACCUMULATION AND PORT B WRITE
  // Every channel adds the broadcast scaled values to its own pin registers
  // and writes its own port B, inside g_channel
  wire [1:0]   k2_ch       = k2_tag[10:9];
  wire [3:0]   k2_select   = 4'b0001 << k2_ch;
  wire [8:0]   k2_addr     = k2_tag[8:0];
  wire [3:0]   k2_keep     = {k2_keep_data, k2_keep_data, k2_keep_pilot, k2_keep_pilot};
  wire [3:0]   pilot_b_men = {4{k2_run & ~bist_busy}} & k2_select;
  wire [3:0]   data_b_men  = pilot_b_men;
  wire [3:0]   channel_clamp;
  wire [127:0] island_word;

  // Fold request once the last hypothesis of the pair's second channel is written
  wire       k2_pair_end = k2_hyp & k2_ch[0] & (&k2_addr);

  reg         k3_end;
  reg         k3_had_fold;
  reg  [10:0] k3_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k3_end      <= 1'b0;
      k3_had_fold <= 1'b0;
      k3_tag      <= 11'd0;
    end else begin
      k3_end      <= k2_run & cap_dwell_last[k2_ch];
      k3_had_fold <= cap_had_fold[k2_ch];
      k3_tag      <= k2_tag;
    end
  end

  // SQUARES
  // Six squarers: 0 to 3 for the dwell-end sums SPI, SPQ, SDI, SDQ and 4, 5
  // for SDI, SDQ of the fold. A 16-bit value is split into a signed high
  // byte and an unsigned low byte, the three byte products are formed in one
  // stage and added in the next.
  // Both island words are registered before the island is chosen, so that
  // synthesis cannot merge the channel and island selects across the gap.
  reg  [127:0] square_in;
  wire [95:0]  square_operand;
  reg  [89:0]  square_high;
  reg  [101:0] square_cross;
  reg  [95:0]  square_low;
  reg  [185:0] square_out;
  wire [89:0]  next_high;
  wire [101:0] next_cross;
  wire [95:0]  next_low;
  wire [185:0] next_square;

  generate
    for (j = 0; j < 6; j = j + 1) begin : g_square
      wire signed [7:0]  high_byte = square_operand[16*j + 8 +: 8];
      wire        [7:0]  low_byte  = square_operand[16*j +: 8];
      wire signed [15:0] high_high = high_byte * high_byte;
      wire signed [16:0] high_low  = high_byte * $signed({1'b0, low_byte});
      wire        [15:0] low_low   = low_byte * low_byte;
      wire        [14:0] part_high  = square_high[15*j +: 15];
      wire signed [16:0] part_cross = square_cross[17*j +: 17];
      wire        [15:0] part_low   = square_low[16*j +: 16];
      wire signed [31:0] total = $signed({1'b0, part_high, 16'd0}) + $signed({{6{part_cross[16]}}, part_cross, 9'd0}) + $signed({16'd0, part_low});
      assign next_high[15*j +: 15]   = high_high[14:0];
      assign next_cross[17*j +: 17]  = high_low;
      assign next_low[16*j +: 16]    = low_low;
      assign next_square[31*j +: 31] = total[30:0];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_in    <= 128'd0;
      square_high  <= 90'd0;
      square_cross <= 102'd0;
      square_low   <= 96'd0;
      square_out   <= 186'd0;
    end else begin
      square_in    <= island_word;
      square_high  <= next_high;
      square_cross <= next_cross;
      square_low   <= next_low;
      square_out   <= next_square;
    end
  end

  // K3 to K5: square pipeline, stored energy read at K3
  wire [1:0] k3_energy_read = {2{k3_end & k3_had_fold & ~bist_busy}} & {k3_tag[10], ~k3_tag[10]};

  reg         k4_end;
  reg         k4_had_fold;
  reg  [10:0] k4_tag;
  reg         k5_end;
  reg         k5_had_fold;
  reg  [10:0] k5_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k4_end      <= 1'b0;
      k4_had_fold <= 1'b0;
      k4_tag      <= 11'd0;
      k5_end      <= 1'b0;
      k5_had_fold <= 1'b0;
      k5_tag      <= 11'd0;
    end else begin
      k4_end      <= k3_end;
      k4_had_fold <= k3_had_fold;
      k4_tag      <= k3_tag;
      k5_end      <= k4_end;
      k5_had_fold <= k4_had_fold;
      k5_tag      <= k4_tag;
    end
  end

  // K5: SUM OF SQUARES, STORED ENERGY
  wire [127:0] energy_pin_all;
  wire [63:0]  energy_word = energy_pin_all[64*k5_tag[10] +: 64];
  wire [31:0]  stored      = k5_tag[9] ? energy_word[63:32] : energy_word[31:0];
  wire [32:0]  squares_sum = {2'b00, square_out[30:0]} + {2'b00, square_out[61:31]} + {2'b00, square_out[92:62]} + {2'b00, square_out[123:93]};

  reg         k6_end;
  reg  [10:0] k6_tag;
  reg  [32:0] k6_squares;
  reg  [31:0] k6_gathered;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k6_end      <= 1'b0;
      k6_tag      <= 11'd0;
      k6_squares  <= 33'd0;
      k6_gathered <= 32'd0;
    end else begin
      k6_end      <= k5_end;
      k6_tag      <= k5_tag;
      k6_squares  <= squares_sum;
      k6_gathered <= k5_had_fold ? stored : 32'd0;
    end
  end

  // K6: DWELL-END ENERGY
  wire [33:0] energy_total = {1'b0, k6_squares} + {2'b00, k6_gathered};
  wire        energy_clamp = |energy_total[33:32];
  wire        k6_saturated = k6_end & energy_clamp;

  reg  [3:0] sticky;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_valid  <= 1'b0;
      en_ch     <= 2'd0;
      en_bin    <= 2'd0;
      en_phase  <= 7'd0;
      en_energy <= 32'd0;
      en_sat    <= 1'b0;
    end else begin
      en_valid  <= k6_end;
      en_ch     <= k6_tag[10:9];
      en_bin    <= k6_tag[8:7];
      en_phase  <= k6_tag[6:0];
      en_energy <= energy_clamp ? 32'hffffffff : energy_total[31:0];
      en_sat    <= sticky[k6_tag[10:9]] | energy_clamp;
    end
  end

  // FOLD SEQUENCER
  // Two cycles per address: slot 0 reads the data sums of channel 2p, slot 1
  // those of channel 2p+1. The energy word is read at slot 0 plus five and
  // written at slot 0 plus eight, so reads and writes alternate.
  // The fold of pair 23 can run past the next sweep_start, so each pair keeps
  // its own masks, loaded when its second channel's window has been written.
  // A channel's mask drops as soon as it stops running.
  reg  [3:0] fold_mask;
  reg  [3:0] fold_had_fold;
  reg  [1:0] fold_pending;
  reg        fold_busy;
  reg        fold_pair;
  reg        fold_slot;
  reg  [8:0] fold_addr;

  wire [1:0] pair_end     = {2{k2_pair_end}} & {k2_ch[1], ~k2_ch[1]};
  wire [3:0] pair_channels = {pair_end[1], pair_end[1], pair_end[0], pair_end[0]};
  wire [3:0] fold_due     = seg_run & cap_period_last & ~cap_dwell_last;
  wire       fold_start   = ~fold_busy & (|fold_pending);
  wire       start_pair   = ~fold_pending[0];
  integer    ch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_mask     <= 4'd0;
      fold_had_fold <= 4'd0;
      fold_pending  <= 2'd0;
      fold_busy     <= 1'b0;
      fold_pair     <= 1'b0;
      fold_slot     <= 1'b0;
      fold_addr     <= 9'd0;
    end else begin
      for (ch = 0; ch < 4; ch = ch + 1) begin
        if (pair_channels[ch]) begin
          fold_mask[ch]     <= fold_due[ch];
          fold_had_fold[ch] <= cap_had_fold[ch];
        end else if (!seg_run[ch]) begin
          fold_mask[ch]     <= 1'b0;
        end
      end

      if (fold_start) begin
        fold_pending <= fold_pending & (start_pair ? 2'b01 : 2'b10);
        fold_busy                <= 1'b1;
        fold_pair                <= start_pair;
        fold_slot                <= 1'b0;
        fold_addr                <= 9'd0;
      end else if (fold_busy) begin
        fold_slot <= ~fold_slot;
        if (fold_slot) begin
          fold_addr <= fold_addr + 9'd1;
          if (&fold_addr)
            fold_busy <= 1'b0;
        end
      end

      if (k2_pair_end && !k2_ch[1] && (fold_due[0] || fold_due[1]))
        fold_pending[0] <= 1'b1;
      if (k2_pair_end && k2_ch[1] && (fold_due[2] || fold_due[3]))
        fold_pending[1] <= 1'b1;
    end
  end

  // F0: data reads on port A
  wire [1:0] fold_on_pair = {2{fold_busy}} & {fold_pair, ~fold_pair};
  wire [1:0] fold_channel = {fold_pair, fold_slot};
  wire [3:0] data_a_fold  = {4{fold_busy & ~bist_busy}} & (4'b0001 << fold_channel) & fold_mask;
  wire [3:0] data_a_men   = data_a_win | data_a_fold;

  // Fold tags through F7
  reg  [6:0]  fold_valid_pipe;
  reg  [6:0]  fold_slot_pipe;
  reg  [6:0]  fold_pair_pipe;
  reg  [62:0] fold_addr_pipe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid_pipe <= 7'd0;
      fold_slot_pipe  <= 7'd0;
      fold_pair_pipe  <= 7'd0;
      fold_addr_pipe  <= 63'd0;
    end else begin
      fold_valid_pipe <= {fold_valid_pipe[5:0], fold_busy};
      fold_slot_pipe  <= {fold_slot_pipe[5:0], fold_slot};
      fold_pair_pipe  <= {fold_pair_pipe[5:0], fold_pair};
      fold_addr_pipe  <= {fold_addr_pipe[53:0], fold_addr};
    end
  end

  // F2: operand select
  wire       f2_pair    = fold_pair_pipe[1];
  wire       f2_slot    = fold_slot_pipe[1];
  wire [1:0] f2_on_pair = {2{fold_valid_pipe[1]}} & {f2_pair, ~f2_pair};

  // K3 and F3: island choice
  wire [63:0] k3_sum  = square_in[64*k3_tag[10] +: 64];
  wire [63:0] f3_word = square_in[64*fold_pair_pipe[2] +: 64];

  assign square_operand = {f3_word[63:32], k3_sum};

  // F4: energy read at slot 1
  wire       f4_slot1    = fold_valid_pipe[3] & fold_slot_pipe[3];
  wire       f4_pair     = fold_pair_pipe[3];
  wire [8:0] f4_addr     = fold_addr_pipe[35:27];
  wire [1:0] f4_need     = f4_pair ? (fold_mask[3:2] & fold_had_fold[3:2]) : (fold_mask[1:0] & fold_had_fold[1:0]);
  wire [1:0] fold_read   = {2{f4_slot1 & (|f4_need) & ~bist_busy}} & {f4_pair, ~f4_pair};

  // F5: data energy of one channel
  wire [31:0] fold_energy_next = square_out[154:124] + square_out[185:155];

  reg  [31:0] fold_energy;
  reg  [31:0] fold_energy_low;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_energy     <= 32'd0;
      fold_energy_low <= 32'd0;
    end else begin
      fold_energy <= fold_energy_next;
      if (!fold_slot_pipe[5])
        fold_energy_low <= fold_energy;
    end
  end

  // F6: new energy word at slot 1
  wire        f6_slot1   = fold_valid_pipe[5] & fold_slot_pipe[5];
  wire        f6_pair    = fold_pair_pipe[5];
  wire [1:0]  f6_add     = f6_pair ? fold_had_fold[3:2] : fold_had_fold[1:0];
  wire [63:0] f6_word    = energy_pin_all[64*f6_pair +: 64];
  wire [31:0] kept_low   = f6_word[31:0] & {32{f6_add[0]}};
  wire [31:0] kept_high  = f6_word[63:32] & {32{f6_add[1]}};
  wire [32:0] sum_low    = {1'b0, kept_low} + {1'b0, fold_energy_low};
  wire [32:0] sum_high   = {1'b0, kept_high} + {1'b0, fold_energy};

  reg  [63:0] fold_word;
  reg  [1:0]  fold_clamp;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_word  <= 64'd0;
      fold_clamp <= 2'd0;
    end else if (f6_slot1) begin
      fold_word  <= {sum_high[31:0] | {32{sum_high[32]}}, sum_low[31:0] | {32{sum_low[32]}}};
      fold_clamp <= {sum_high[32], sum_low[32]};
    end
  end

  // F7: energy write at slot 1
  wire        f7_slot1   = fold_valid_pipe[6] & fold_slot_pipe[6];
  wire        f7_pair    = fold_pair_pipe[6];
  wire [8:0]  f7_addr    = fold_addr_pipe[62:54];
  wire [1:0]  f7_mask    = f7_pair ? fold_mask[3:2] : fold_mask[1:0];
  wire [1:0]  fold_write = {2{f7_slot1 & (|f7_mask) & ~bist_busy}} & {f7_pair, ~f7_pair};
  wire [63:0] energy_bm  = {{32{f7_mask[1]}}, {32{f7_mask[0]}}};
  wire [1:0]  fold_sat   = fold_clamp & f7_mask & {2{f7_slot1}};
  wire [3:0]  fold_saturated = f7_pair ? {fold_sat, 2'b00} : {2'b00, fold_sat};

  // SATURATION FLAGS
  // A dwell's first segment clears its channel's flag and wins over a late
  // fold clamp, which can only belong to an earlier, ended dwell.
  wire [3:0] set_coherent = {4{k2_run}} & k2_select & channel_clamp;
  wire [3:0] set_energy   = {4{k6_saturated}} & (4'b0001 << k6_tag[10:9]);
  wire [3:0] clear_flag   = {4{sweep_start}} & seg_first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sticky <= 4'd0;
    else
      sticky <= (sticky | set_coherent | set_energy | fold_saturated) & ~clear_flag;
  end

  // MEMORIES
  wire [1:0]   energy_men = k3_energy_read | fold_read | fold_write;
  wire [3:0]   dp_gate    = pilot_a_men | pilot_b_men | data_a_men | data_b_men;
  wire [255:0] channel_word;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_channel
      wire        gclk;
      wire [8:0]  data_a_addr = fold_on_pair[c / 2] ? fold_addr : win_addr;

      wire        pilot_a_men_sram;
      wire        pilot_b_men_sram;
      wire        pilot_bist_en;
      wire        pilot_a_bist_men;
      wire        pilot_a_bist_wen;
      wire        pilot_a_bist_ren;
      wire [8:0]  pilot_a_bist_addr;
      wire [31:0] pilot_a_bist_din;
      wire [31:0] pilot_a_bist_bm;
      wire        pilot_b_bist_men;
      wire        pilot_b_bist_wen;
      wire        pilot_b_bist_ren;
      wire [8:0]  pilot_b_bist_addr;
      wire [31:0] pilot_b_bist_din;
      wire [31:0] pilot_b_bist_bm;
      wire [31:0] pilot_a_dout;
      wire [31:0] pilot_b_dout;

      wire        data_a_men_sram;
      wire        data_b_men_sram;
      wire        data_bist_en;
      wire        data_a_bist_men;
      wire        data_a_bist_wen;
      wire        data_a_bist_ren;
      wire [8:0]  data_a_bist_addr;
      wire [31:0] data_a_bist_din;
      wire [31:0] data_a_bist_bm;
      wire        data_b_bist_men;
      wire        data_b_bist_wen;
      wire        data_b_bist_ren;
      wire [8:0]  data_b_bist_addr;
      wire [31:0] data_b_bist_din;
      wire [31:0] data_b_bist_bm;
      wire [31:0] data_a_dout;
      wire [31:0] data_b_dout;

      wire [31:0] pilot_b_din;
      wire [31:0] data_b_din;
      reg  [31:0] pilot_pin;
      reg  [31:0] data_pin;

      clk_gate u_gate (
        .clk         (clk),
        .enable      (dp_gate[c] | bist_busy),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      mbist_collar_dp u_pilot_collar (
        .clk              (gclk),
        .rst_n            (rst_n),
        .bist_bus         (bist_bus),
        .func_a_men       (pilot_a_men[c]),
        .func_b_men       (pilot_b_men[c]),
        .sram_a_men       (pilot_a_men_sram),
        .sram_b_men       (pilot_b_men_sram),
        .sram_bist_en     (pilot_bist_en),
        .sram_a_bist_men  (pilot_a_bist_men),
        .sram_a_bist_wen  (pilot_a_bist_wen),
        .sram_a_bist_ren  (pilot_a_bist_ren),
        .sram_a_bist_addr (pilot_a_bist_addr),
        .sram_a_bist_din  (pilot_a_bist_din),
        .sram_a_bist_bm   (pilot_a_bist_bm),
        .sram_b_bist_men  (pilot_b_bist_men),
        .sram_b_bist_wen  (pilot_b_bist_wen),
        .sram_b_bist_ren  (pilot_b_bist_ren),
        .sram_b_bist_addr (pilot_b_bist_addr),
        .sram_b_bist_din  (pilot_b_bist_din),
        .sram_b_bist_bm   (pilot_b_bist_bm),
        .sram_a_dout      (pilot_a_dout),
        .sram_b_dout      (pilot_b_dout),
        .fail             (bist_fail_comb[2*c])
      );

      sram_dp_512x32 u_pilot_sram (
        .clk         (gclk),
        .a_men       (pilot_a_men_sram),
        .a_wen       (1'b0),
        .a_ren       (1'b1),
        .a_addr      (win_addr),
        .a_din       (32'd0),
        .a_bm        (32'd0),
        .a_dout      (pilot_a_dout),
        .b_men       (pilot_b_men_sram),
        .b_wen       (1'b1),
        .b_ren       (1'b0),
        .b_addr      (k2_addr),
        .b_din       (pilot_b_din),
        .b_bm        (32'hffffffff),
        .b_dout      (pilot_b_dout),
        .bist_en     (pilot_bist_en),
        .a_bist_men  (pilot_a_bist_men),
        .a_bist_wen  (pilot_a_bist_wen),
        .a_bist_ren  (pilot_a_bist_ren),
        .a_bist_addr (pilot_a_bist_addr),
        .a_bist_din  (pilot_a_bist_din),
        .a_bist_bm   (pilot_a_bist_bm),
        .b_bist_men  (pilot_b_bist_men),
        .b_bist_wen  (pilot_b_bist_wen),
        .b_bist_ren  (pilot_b_bist_ren),
        .b_bist_addr (pilot_b_bist_addr),
        .b_bist_din  (pilot_b_bist_din),
        .b_bist_bm   (pilot_b_bist_bm)
      );

      mbist_collar_dp u_data_collar (
        .clk              (gclk),
        .rst_n            (rst_n),
        .bist_bus         (bist_bus),
        .func_a_men       (data_a_men[c]),
        .func_b_men       (data_b_men[c]),
        .sram_a_men       (data_a_men_sram),
        .sram_b_men       (data_b_men_sram),
        .sram_bist_en     (data_bist_en),
        .sram_a_bist_men  (data_a_bist_men),
        .sram_a_bist_wen  (data_a_bist_wen),
        .sram_a_bist_ren  (data_a_bist_ren),
        .sram_a_bist_addr (data_a_bist_addr),
        .sram_a_bist_din  (data_a_bist_din),
        .sram_a_bist_bm   (data_a_bist_bm),
        .sram_b_bist_men  (data_b_bist_men),
        .sram_b_bist_wen  (data_b_bist_wen),
        .sram_b_bist_ren  (data_b_bist_ren),
        .sram_b_bist_addr (data_b_bist_addr),
        .sram_b_bist_din  (data_b_bist_din),
        .sram_b_bist_bm   (data_b_bist_bm),
        .sram_a_dout      (data_a_dout),
        .sram_b_dout      (data_b_dout),
        .fail             (bist_fail_comb[2*c+1])
      );

      sram_dp_512x32 u_data_sram (
        .clk         (gclk),
        .a_men       (data_a_men_sram),
        .a_wen       (1'b0),
        .a_ren       (1'b1),
        .a_addr      (data_a_addr),
        .a_din       (32'd0),
        .a_bm        (32'd0),
        .a_dout      (data_a_dout),
        .b_men       (data_b_men_sram),
        .b_wen       (1'b1),
        .b_ren       (1'b0),
        .b_addr      (k2_addr),
        .b_din       (data_b_din),
        .b_bm        (32'hffffffff),
        .b_dout      (data_b_dout),
        .bist_en     (data_bist_en),
        .a_bist_men  (data_a_bist_men),
        .a_bist_wen  (data_a_bist_wen),
        .a_bist_ren  (data_a_bist_ren),
        .a_bist_addr (data_a_bist_addr),
        .a_bist_din  (data_a_bist_din),
        .a_bist_bm   (data_a_bist_bm),
        .b_bist_men  (data_b_bist_men),
        .b_bist_wen  (data_b_bist_wen),
        .b_bist_ren  (data_b_bist_ren),
        .b_bist_addr (data_b_bist_addr),
        .b_bist_din  (data_b_bist_din),
        .b_bist_bm   (data_b_bist_bm)
      );

      // Pin registers, nothing between the macro outputs and these flops
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pilot_pin <= 32'd0;
          data_pin  <= 32'd0;
        end else begin
          pilot_pin <= pilot_a_dout;
          data_pin  <= data_a_dout;
        end
      end

      // Accumulation
      wire [63:0] old_sum = {data_pin[15:0], data_pin[31:16], pilot_pin[15:0], pilot_pin[31:16]};
      wire [63:0] new_sum;
      wire [3:0]  clamp;

      for (j = 0; j < 4; j = j + 1) begin : g_accumulate
        wire signed [15:0] old_value = k2_keep[j] ? old_sum[16*j +: 16] : 16'd0;
        wire signed [11:0] scaled    = k2_scaled[12*j +: 12];
        wire signed [16:0] total     = {old_value[15], old_value} + {{5{scaled[11]}}, scaled};
        assign clamp[j]             = total[16] ^ total[15];
        assign new_sum[16*j +: 16]  = clamp[j] ? {total[16], {15{~total[16]}}} : total[15:0];
      end

      assign pilot_b_din      = {new_sum[15:0], new_sum[31:16]};
      assign data_b_din       = {new_sum[47:32], new_sum[63:48]};
      assign channel_clamp[c] = |clamp;

      // Share of the island word
      wire        odd        = (c % 2 == 1);
      wire        sum_share  = (k2_ch[0] == odd);
      wire        fold_share = (f2_slot == odd);
      wire [31:0] fold_data  = {data_pin[15:0], data_pin[31:16]} & {32{fold_share}};
      wire [31:0] sum_data   = new_sum[63:32] & {32{sum_share}};
      wire [31:0] sum_pilot  = new_sum[31:0] & {32{sum_share}};

      assign channel_word[64*c +: 64] = {f2_on_pair[c / 2] ? fold_data : sum_data, sum_pilot};
    end

    // One word per island leaves for the spine. While a pair folds, its data
    // half carries the fold operand, like the data port A address, because a
    // fold never meets a window of its own pair.
    for (c = 0; c < 2; c = c + 1) begin : g_island
      assign island_word[64*c +: 64] = channel_word[128*c +: 64] | channel_word[128*c + 64 +: 64];
    end

    for (c = 0; c < 2; c = c + 1) begin : g_pair
      wire        gclk;
      wire        men_sram;
      wire        bist_en;
      wire        bist_men;
      wire        bist_wen;
      wire        bist_ren;
      wire [8:0]  bist_addr;
      wire [63:0] bist_din;
      wire [63:0] bist_bm;
      wire [63:0] dout;
      wire [8:0]  addr = fold_write[c] ? f7_addr : (fold_read[c] ? f4_addr : k3_tag[8:0]);

      reg  [63:0] energy_pin;

      clk_gate u_gate (
        .clk         (clk),
        .enable      (energy_men[c] | bist_busy),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      mbist_collar_sp u_energy_collar (
        .clk           (gclk),
        .rst_n         (rst_n),
        .bist_bus      (bist_bus),
        .func_men      (energy_men[c]),
        .sram_men      (men_sram),
        .sram_bist_en  (bist_en),
        .sram_bist_men (bist_men),
        .sram_bist_wen (bist_wen),
        .sram_bist_ren (bist_ren),
        .sram_bist_addr(bist_addr),
        .sram_bist_din (bist_din),
        .sram_bist_bm  (bist_bm),
        .sram_dout     (dout),
        .fail          (bist_fail_comb[8+c])
      );

      sram_sp_512x64 u_energy_sram (
        .clk       (gclk),
        .men       (men_sram),
        .wen       (fold_write[c]),
        .ren       (~fold_write[c]),
        .addr      (addr),
        .din       (fold_word),
        .bm        (energy_bm),
        .dout      (dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
      );

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          energy_pin <= 64'd0;
        else
          energy_pin <= dout;
      end

      assign energy_pin_all[64*c +: 64] = energy_pin;
    end
  endgenerate

endmodule
