// Code memories with their SPI access, replica fetch, shadow and sliding replica registers.
module code_gen #(
  parameter TAPS = 124
) (
  input  wire            clk,
  input  wire            rst_core_n,
  input  wire            rst_dp_n,
  input  wire            scan_en,

  input  wire            code_req,
  input  wire            code_write,
  input  wire [1:0]      code_ch,
  input  wire [8:0]      code_addr,
  input  wire [1:0]      code_part,
  input  wire [63:0]     code_wdata,
  output reg             code_ack,
  output reg             code_refused,
  output wire [15:0]     code_rdata,

  input  wire            bist_busy,
  input  wire [17:0]     bist_bus,
  output wire [3:0]      bist_fail_code,

  input  wire [3:0]      ch_armed,
  input  wire [3:0]      ch_running,
  input  wire [3:0]      next_cont,
  input  wire [3:0]      next_start,
  output wire            prefetch_ready,
  input  wire [63:0]     cfg_code_phase,
  input  wire [35:0]     cfg_period_segs,
  input  wire [43:0]     cfg_sec_phase,
  input  wire [43:0]     cfg_sec_len,
  input  wire [3:0]      seg_run,
  input  wire [35:0]     seg_k,
  input  wire [31:0]     seg_q,
  input  wire [63:0]     wk_code_phase,
  input  wire [35:0]     wk_period_segs,
  input  wire [43:0]     wk_sec_phase,
  input  wire [43:0]     wk_sec_len,

  input  wire            sweep_busy,
  input  wire [10:0]     sweep_count,
  output reg  [TAPS-1:0] rep_p,
  output reg  [TAPS-1:0] rep_d
);

  localparam [8:0] BASE_DATA      = 9'd192;
  localparam [8:0] BASE_SECONDARY = 9'd384;

  // Operand sources of a fetch
  localparam [1:0] MODE_NONE = 2'd0;
  localparam [1:0] MODE_CUR  = 2'd1;
  localparam [1:0] MODE_NEXT = 2'd2;
  localparam [1:0] MODE_CFG  = 2'd3;

  localparam [3:0] F_IDLE       = 4'd0;
  localparam [3:0] F_OPERANDS   = 4'd1;
  localparam [3:0] F_BASE       = 4'd2;
  localparam [3:0] F_MOD        = 4'd3;
  localparam [3:0] F_DIV        = 4'd4;
  localparam [3:0] F_SEC_READ   = 4'd5;
  localparam [3:0] F_SEC_WAIT   = 4'd6;
  localparam [3:0] F_SEC_PICK   = 4'd7;
  localparam [3:0] F_CODE_READ  = 4'd8;
  localparam [3:0] F_CODE_WAIT  = 4'd9;
  localparam [3:0] F_CODE_SHIFT = 4'd10;

  localparam [1:0] ACCESS_IDLE = 2'd0;
  localparam [1:0] ACCESS_RUN  = 2'd1;
  localparam [1:0] ACCESS_WAIT = 2'd2;
  localparam [1:0] ACCESS_ACK  = 2'd3;

  reg  [3:0]   fetch_state;
  reg  [1:0]   fetch_ch;
  reg  [1:0]   fetch_mode;
  reg          fetch_tail;
  reg  [1:0]   access_state;

  // One chip and one read part come from each memory, and one of each from
  // each island of two memories
  wire [3:0]   pin_chips;
  wire [63:0]  pin_parts;
  wire [1:0]   island_chips;
  wire [31:0]  island_parts;

  assign code_rdata = code_ch[1] ? island_parts[31:16] : island_parts[15:0];

  // FETCH OPERANDS
  // A dwell that starts is fetched from the registers, which are stable while
  // the channel is armed, and a running dwell from its working copies
  wire        from_cfg      = (fetch_mode == MODE_CFG);
  wire [15:0] op_code_phase = from_cfg ? cfg_code_phase[16*fetch_ch +: 16] : wk_code_phase[16*fetch_ch +: 16];
  wire [8:0]  op_period     = from_cfg ? cfg_period_segs[9*fetch_ch +: 9]  : wk_period_segs[9*fetch_ch +: 9];
  wire [10:0] op_sec_phase  = from_cfg ? cfg_sec_phase[11*fetch_ch +: 11]  : wk_sec_phase[11*fetch_ch +: 11];
  wire [10:0] op_sec_len    = from_cfg ? cfg_sec_len[11*fetch_ch +: 11]    : wk_sec_len[11*fetch_ch +: 11];
  wire [8:0]  k_held        = seg_k[9*fetch_ch +: 9];
  wire [7:0]  q_held        = seg_q[8*fetch_ch +: 8];
  wire [8:0]  k_step        = k_held + 9'd1;
  wire        k_wrap        = (k_step == op_period);

  reg  [8:0]  op_k;
  reg  [7:0]  op_q;

  always @(*) begin
    case (fetch_mode)
      MODE_NEXT: begin
        op_k = k_wrap ? 9'd0 : k_step;
        op_q = k_wrap ? q_held + 8'd1 : q_held;
      end
      MODE_CFG: begin
        op_k = 9'd0;
        op_q = 8'd0;
      end
      default: begin
        op_k = k_held;
        op_q = q_held;
      end
    endcase
  end

  // FETCH DATAPATH
  reg  [8:0]  fetch_k;
  reg  [11:0] sec_sum;      // SEC_PHASE + q
  reg  [14:0] base_sum;     // CODE_PHASE / 4 + k * TAPS / 4
  reg  [13:0] code_len;     // L / 4 chips
  reg  [13:0] first_chip;
  reg  [13:0] chip_pos;
  reg  [5:0]  chip_count;
  reg         data_pass;
  reg  [11:0] sec_rem;
  reg  [3:0]  div_bit;
  reg         sec_second;
  reg         cs_first;
  reg         cs_next;
  reg  [63:0] shadow_p;
  reg  [63:0] shadow_d;
  reg  [1:0]  shadow_off;
  reg  [1:0]  tail_got;

  // Whole chips per segment; the shadow's 64 chips cover a window up to 124 taps
  localparam SEGMENT_CHIPS = TAPS / 4;

  wire [14:0] k_chips    = fetch_k * SEGMENT_CHIPS;
  wire [13:0] len_chips  = op_period * SEGMENT_CHIPS;
  wire [11:0] trial      = {sec_rem[10:0], sec_sum[div_bit]};
  wire        trial_fits = (trial >= {1'b0, op_sec_len});
  wire [10:0] sec_first  = sec_rem[10:0];
  wire [10:0] sec_step   = sec_first + 11'd1;
  wire [10:0] sec_after  = (sec_step == op_sec_len) ? 11'd0 : sec_step;
  wire [10:0] sec_index  = sec_second ? sec_after : sec_first;
  wire [5:0]  pick_index = (fetch_state == F_SEC_PICK) ? sec_index[5:0] : chip_pos[5:0];
  wire        picked     = fetch_ch[1] ? island_chips[1] : island_chips[0];
  wire        past_end   = (chip_pos >= code_len);
  wire        chip_in    = picked ^ (~data_pass & (past_end ? cs_next : cs_first));

  wire        fetch_read = (fetch_state == F_SEC_READ) | (fetch_state == F_CODE_READ);
  wire [8:0]  code_word  = (data_pass ? BASE_DATA : 9'd0) + {1'b0, chip_pos[13:6]};
  wire [8:0]  sec_word   = BASE_SECONDARY + {4'd0, sec_index[10:6]};
  wire [8:0]  fetch_addr = (fetch_state == F_SEC_READ) ? sec_word : code_word;

  // FETCH CONTROL
  wire [1:0]  tail_want  = next_cont[0] ? MODE_NEXT : (next_start[0] ? MODE_CFG : MODE_NONE);
  wire        window_go  = sweep_busy & (sweep_count[8:0] == 9'd0) & (sweep_count[10:9] != 2'd3);
  wire [1:0]  window_ch  = sweep_count[10:9] + 2'd1;
  wire        tail_go    = (fetch_state == F_IDLE) & ~sweep_busy & (tail_want != MODE_NONE) &
                           (tail_got != tail_want) & (access_state == ACCESS_IDLE) & ~code_req;
  wire        owner_gone = ~(ch_armed[fetch_ch] | ch_running[fetch_ch]);
  wire        tail_stale = fetch_tail & (tail_want != fetch_mode);
  wire        fetch_done = (fetch_state == F_CODE_SHIFT) & data_pass & (chip_count == 6'd63);

  assign prefetch_ready = (tail_got == MODE_CFG) & (tail_want == MODE_CFG);

  always @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      fetch_state <= F_IDLE;
      fetch_ch    <= 2'd0;
      fetch_mode  <= MODE_NONE;
      fetch_tail  <= 1'b0;
      tail_got    <= MODE_NONE;
    end else begin
      if (tail_got != tail_want) begin
        tail_got <= MODE_NONE;
      end

      if (window_go) begin
        // A segment has completed, so a fetch for channel 0 is either used or stale
        tail_got    <= MODE_NONE;
        fetch_ch    <= window_ch;
        fetch_mode  <= MODE_CUR;
        fetch_tail  <= 1'b0;
        fetch_state <= seg_run[window_ch] ? F_OPERANDS : F_IDLE;
      end else if (tail_go) begin
        fetch_ch    <= 2'd0;
        fetch_mode  <= tail_want;
        fetch_tail  <= 1'b1;
        fetch_state <= F_OPERANDS;
      end else if ((fetch_state != F_IDLE) & (owner_gone | tail_stale)) begin
        fetch_state <= F_IDLE;
      end else begin
        case (fetch_state)
          F_OPERANDS: begin
            fetch_state <= F_BASE;
          end
          F_BASE: begin
            fetch_state <= F_MOD;
          end
          F_MOD: begin
            fetch_state <= F_DIV;
          end
          F_DIV: begin
            if (div_bit == 4'd0) begin
              fetch_state <= F_SEC_READ;
            end
          end
          F_SEC_READ: begin
            fetch_state <= F_SEC_WAIT;
          end
          F_SEC_WAIT: begin
            fetch_state <= F_SEC_PICK;
          end
          F_SEC_PICK: begin
            fetch_state <= sec_second ? F_CODE_READ : F_SEC_READ;
          end
          F_CODE_READ: begin
            fetch_state <= F_CODE_WAIT;
          end
          F_CODE_WAIT: begin
            fetch_state <= F_CODE_SHIFT;
          end
          F_CODE_SHIFT: begin
            if (fetch_done) begin
              fetch_state <= F_IDLE;
              if (fetch_tail) begin
                tail_got <= fetch_mode;
              end
            end else if ((chip_count == 6'd63) | (chip_pos[5:0] == 6'd63)) begin
              fetch_state <= F_CODE_READ;
            end
          end
          default: begin
            fetch_state <= F_IDLE;
          end
        endcase
      end
    end
  end

  // Window base in chips, then the secondary chip index by restoring division.
  // Chips are shifted in one per cycle from the memory word at chip_pos, so
  // after 64 shifts chip 0 of the window sits at bit 0 of the shadow.
  always @(posedge clk) begin
    case (fetch_state)
      F_OPERANDS: begin
        fetch_k    <= op_k;
        sec_sum    <= {1'b0, op_sec_phase} + {4'd0, op_q};
        code_len   <= len_chips;
        shadow_off <= op_code_phase[1:0];
      end
      F_BASE: begin
        base_sum <= {1'b0, op_code_phase[15:2]} + k_chips;
      end
      F_MOD: begin
        first_chip <= (base_sum >= {1'b0, code_len}) ? (base_sum[13:0] - code_len) : base_sum[13:0];
        sec_rem    <= 12'd0;
        div_bit    <= 4'd11;
        sec_second <= 1'b0;
      end
      F_DIV: begin
        sec_rem <= trial_fits ? (trial - {1'b0, op_sec_len}) : trial;
        div_bit <= div_bit - 4'd1;
      end
      F_SEC_PICK: begin
        if (sec_second) begin
          cs_next    <= picked;
          data_pass  <= 1'b0;
          chip_pos   <= first_chip;
          chip_count <= 6'd0;
        end else begin
          cs_first   <= picked;
          sec_second <= 1'b1;
        end
      end
      F_CODE_SHIFT: begin
        if (data_pass) begin
          shadow_d <= {chip_in, shadow_d[63:1]};
        end else begin
          shadow_p <= {chip_in, shadow_p[63:1]};
        end
        if (chip_count == 6'd63) begin
          data_pass  <= 1'b1;
          chip_pos   <= first_chip;
          chip_count <= 6'd0;
        end else begin
          chip_pos   <= chip_pos + 14'd1;
          chip_count <= chip_count + 6'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // CODE ACCESS
  // Kept on the core reset, so a request that meets a soft reset is still
  // answered, with a refusal
  wire access_refused = ch_armed[code_ch] | ch_running[code_ch] | bist_busy | ~rst_dp_n |
                        ((fetch_state != F_IDLE) & (fetch_ch == code_ch));

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_state <= ACCESS_IDLE;
      code_ack     <= 1'b0;
      code_refused <= 1'b0;
    end else begin
      code_ack <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (code_req) begin
            code_refused <= access_refused;
            code_ack     <= access_refused;
            access_state <= access_refused ? ACCESS_ACK : ACCESS_RUN;
          end
        end
        ACCESS_RUN: begin
          access_state <= ACCESS_WAIT;
        end
        ACCESS_WAIT: begin
          code_ack     <= 1'b1;
          access_state <= ACCESS_ACK;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // CODE MEMORIES
  genvar mem;

  generate
    for (mem = 0; mem < 4; mem = mem + 1) begin : g_mem
      wire        access   = (access_state == ACCESS_RUN) & (code_ch == mem);
      wire        fetching = fetch_read & (fetch_ch == mem);
      wire        func_men = access | fetching;
      wire        sram_clk;
      wire        sram_men;
      wire [63:0] sram_dout;
      wire        bist_en;
      wire        bist_men;
      wire        bist_wen;
      wire        bist_ren;
      wire [8:0]  bist_addr;
      wire [63:0] bist_din;
      wire [63:0] bist_bm;
      reg  [63:0] pin;

      clk_gate u_gate (
        .clk         (clk),
        .enable      (func_men | bist_busy),
        .test_enable (scan_en),
        .gclk        (sram_clk)
      );

      mbist_collar_sp u_collar (
        .clk            (sram_clk),
        .rst_n          (rst_dp_n),
        .bist_bus       (bist_bus),
        .func_men       (func_men),
        .sram_men       (sram_men),
        .sram_bist_en   (bist_en),
        .sram_bist_men  (bist_men),
        .sram_bist_wen  (bist_wen),
        .sram_bist_ren  (bist_ren),
        .sram_bist_addr (bist_addr),
        .sram_bist_din  (bist_din),
        .sram_bist_bm   (bist_bm),
        .sram_dout      (sram_dout),
        .fail           (bist_fail_code[mem])
      );

      sram_sp_512x64 u_sram (
        .clk       (sram_clk),
        .men       (sram_men),
        .wen       (access & code_write),
        .ren       ((access & ~code_write) | fetching),
        .addr      (access ? code_addr : fetch_addr),
        .din       (code_wdata),
        .bm        ({64{1'b1}}),
        .dout      (sram_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
      );

      // The macro's access time leaves no room for logic before a register
      always @(posedge clk) begin
        pin <= sram_dout;
      end

      // Index held at 0 unless this memory is fetched. Synthesis would
      // otherwise share one chip select between the four memories, and
      // bring every pin register out to the spine.
      wire [5:0] chip_index = pick_index & {6{fetch_ch == mem}};

      assign pin_chips[mem]          = pin[chip_index];
      assign pin_parts[16*mem +: 16] = pin[16*code_part +: 16];
    end

    for (mem = 0; mem < 2; mem = mem + 1) begin : g_island
      assign island_chips[mem]          = fetch_ch[0] ? pin_chips[2*mem + 1] : pin_chips[2*mem];
      assign island_parts[16*mem +: 16] = code_ch[0] ? pin_parts[32*mem + 16 +: 16] : pin_parts[32*mem +: 16];
    end
  endgenerate

  // SLIDING REPLICAS
  // The working copy holds the chips of the channel being swept while the
  // shadow is refilled for the next one
  reg  [63:0]     work_p;
  reg  [63:0]     work_d;
  reg  [1:0]      work_off;
  reg  [7:0]      feed_pos;
  wire [TAPS-1:0] window_p;
  wire [TAPS-1:0] window_d;

  wire        next_channel = ~sweep_busy | (sweep_count[8:0] == 9'd511);
  wire        next_bin     = sweep_busy & (sweep_count[6:0] == 7'd127);
  wire [63:0] load_p       = next_channel ? shadow_p : work_p;
  wire [63:0] load_d       = next_channel ? shadow_d : work_d;
  wire [1:0]  load_off     = next_channel ? shadow_off : work_off;
  wire        feed_p       = work_p[feed_pos[7:2]] ^ feed_pos[1];
  wire        feed_d       = work_d[feed_pos[7:2]] ^ feed_pos[1];

  // Sample n of a bin run lies n + offset quarter chips after the first chip,
  // and the BOC(1,1) subcarrier is negative in the second half of each chip
  genvar tap;

  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_expand
      wire [3:0] choice_p;
      wire [3:0] choice_d;

      assign choice_p[0] = load_p[tap / 4]       ^ ((tap / 2) % 2 == 1);
      assign choice_p[1] = load_p[(tap + 1) / 4] ^ (((tap + 1) / 2) % 2 == 1);
      assign choice_p[2] = load_p[(tap + 2) / 4] ^ (((tap + 2) / 2) % 2 == 1);
      assign choice_p[3] = load_p[(tap + 3) / 4] ^ (((tap + 3) / 2) % 2 == 1);
      assign choice_d[0] = load_d[tap / 4]       ^ ((tap / 2) % 2 == 1);
      assign choice_d[1] = load_d[(tap + 1) / 4] ^ (((tap + 1) / 2) % 2 == 1);
      assign choice_d[2] = load_d[(tap + 2) / 4] ^ (((tap + 2) / 2) % 2 == 1);
      assign choice_d[3] = load_d[(tap + 3) / 4] ^ (((tap + 3) / 2) % 2 == 1);

      assign window_p[tap] = choice_p[load_off];
      assign window_d[tap] = choice_d[load_off];
    end
  endgenerate

  always @(posedge clk) begin
    if (next_channel) begin
      work_p   <= shadow_p;
      work_d   <= shadow_d;
      work_off <= shadow_off;
    end

    if (next_channel | next_bin) begin
      rep_p    <= window_p;
      rep_d    <= window_d;
      feed_pos <= {6'd0, load_off} + TAPS;
    end else begin
      rep_p    <= {feed_p, rep_p[TAPS-1:1]};
      rep_d    <= {feed_d, rep_d[TAPS-1:1]};
      feed_pos <= feed_pos + 8'd1;
    end
  end

endmodule
