// Register file, code memory access and refusals in the core clock domain.
module regs (
  input  wire         clk_core,
  input  wire         rst_core_n,

  // SPI side
  input  wire         wr_valid,
  input  wire [14:0]  wr_addr,
  input  wire [15:0]  wr_data,
  input  wire         rd_req,
  input  wire [14:0]  rd_addr,
  output reg          rd_ack,
  output reg  [15:0]  rd_data,

  // Control pulses
  output reg          soft_reset,
  output reg          bist_start,
  output reg  [3:0]   arm_set,
  output reg  [3:0]   stop_set,
  output reg          clear_sticky,

  // Status
  input  wire         bist_busy,
  input  wire         bist_done,
  input  wire         bist_fail,
  input  wire [13:0]  bist_map,
  input  wire         smp_stop,
  input  wire [3:0]   ch_armed,
  input  wire [3:0]   ch_running,
  input  wire [3:0]   ch_aborted,
  input  wire [3:0]   ch_done,
  input  wire [15:0]  seg_count,
  input  wire [15:0]  sweep_len,

  // Configuration
  output reg  [3:0]   smp_thresh,
  output wire [31:0]  det_thresh,
  output wire [15:0]  cfg_shift,
  output wire [63:0]  cfg_start_seg,
  output wire [63:0]  cfg_code_phase,
  output wire [35:0]  cfg_period_segs,
  output wire [31:0]  cfg_dwell_periods,
  output wire [63:0]  cfg_doppler,
  output wire [63:0]  cfg_bin_step,
  output wire [43:0]  cfg_sec_phase,
  output wire [43:0]  cfg_sec_len,

  // Code memory
  output reg          code_req,
  output reg          code_write,
  output reg  [1:0]   code_ch,
  output reg  [8:0]   code_addr,
  output reg  [1:0]   code_part,
  output reg  [63:0]  code_wdata,
  input  wire         code_ack,
  input  wire         code_refused,
  input  wire [15:0]  code_rdata
);

  // WRITE DECODE
  wire       wr_global  = (wr_addr[14:4] == 11'd0);
  wire       wr_chspace = (wr_addr[14:7] == 8'd0) & (wr_addr[6:4] != 3'd0) & (wr_addr[6:4] <= 3'd4);
  wire [1:0] wr_channel = wr_addr[5:4] - 2'd1;
  wire       wr_code    = (wr_addr[14:13] == 2'b10);
  wire [3:0] wr_offset  = wr_addr[3:0];

  wire       wr_control = wr_valid & wr_global & (wr_offset == 4'h1);
  wire       wr_config  = wr_valid & wr_chspace & (wr_offset == 4'h0);
  wire       wr_field   = wr_valid & wr_chspace & (wr_offset != 4'h0) & (wr_offset <= 4'h8);

  wire       any_channel_busy = |(ch_armed | ch_running);
  wire       start_refused    = wr_control & wr_data[1] & ~wr_data[0] & (any_channel_busy | bist_busy);
  wire       start_accepted   = wr_control & wr_data[1] & ~wr_data[0] & ~any_channel_busy & ~bist_busy;
  wire       arm_refused      = wr_config & wr_data[0] & bist_busy;
  wire       field_refused    = wr_field & ch_armed[wr_channel];

  // GLOBAL REGISTERS
  reg [15:0] det_lo;
  reg [15:0] det_hi;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      smp_thresh <= 4'd4;
      det_lo     <= 16'h0000;
      det_hi     <= 16'h0010;
    end else if (wr_valid & wr_global) begin
      if (wr_offset == 4'h6) begin
        smp_thresh <= wr_data[3:0];
      end
      if (wr_offset == 4'h8) begin
        det_lo <= wr_data;
      end
      if (wr_offset == 4'h9) begin
        det_hi <= wr_data;
      end
    end
  end

  assign det_thresh = {det_hi, det_lo};

  // CONTROL PULSES
  // SOFT_RESET takes precedence over BIST_START written in the same word
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      soft_reset   <= 1'b0;
      bist_start   <= 1'b0;
      clear_sticky <= 1'b0;
      arm_set      <= 4'd0;
      stop_set     <= 4'd0;
    end else begin
      soft_reset   <= wr_control & wr_data[0];
      bist_start   <= start_accepted;
      clear_sticky <= wr_control & wr_data[2];
      arm_set      <= {4{wr_config & wr_data[0] & ~bist_busy}} & (4'b0001 << wr_channel);
      stop_set     <= {4{wr_config & wr_data[1] & ~arm_refused}} & (4'b0001 << wr_channel);
    end
  end

  // CHANNEL REGISTERS
  genvar ch;
  generate
    for (ch = 0; ch < 4; ch = ch + 1) begin : g_channel
      reg [3:0]  shift;
      reg [15:0] start_seg;
      reg [15:0] code_phase;
      reg [8:0]  period_segs;
      reg [7:0]  dwell_periods;
      reg [15:0] doppler;
      reg [15:0] bin_step;
      reg [10:0] sec_phase;
      reg [10:0] sec_len;

      wire selected    = (wr_channel == ch);
      wire config_load = wr_config & selected & ~arm_refused;
      wire field_load  = wr_field & selected & ~ch_armed[ch];

      always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
          shift         <= 4'd0;
          start_seg     <= 16'd0;
          code_phase    <= 16'd0;
          period_segs   <= 9'd2;
          dwell_periods <= 8'd1;
          doppler       <= 16'd0;
          bin_step      <= 16'd0;
          sec_phase     <= 11'd0;
          sec_len       <= 11'd1;
        end else begin
          if (config_load) begin
            shift <= wr_data[7:4];
          end
          if (field_load) begin
            case (wr_offset)
              4'h1:    start_seg     <= wr_data;
              4'h2:    code_phase    <= wr_data;
              4'h3:    period_segs   <= wr_data[8:0];
              4'h4:    dwell_periods <= wr_data[7:0];
              4'h5:    doppler       <= wr_data;
              4'h6:    bin_step      <= wr_data;
              4'h7:    sec_phase     <= wr_data[10:0];
              default: sec_len       <= wr_data[10:0];
            endcase
          end
        end
      end

      assign cfg_shift[4*ch +: 4]          = shift;
      assign cfg_start_seg[16*ch +: 16]    = start_seg;
      assign cfg_code_phase[16*ch +: 16]   = code_phase;
      assign cfg_period_segs[9*ch +: 9]    = period_segs;
      assign cfg_dwell_periods[8*ch +: 8]  = dwell_periods;
      assign cfg_doppler[16*ch +: 16]      = doppler;
      assign cfg_bin_step[16*ch +: 16]     = bin_step;
      assign cfg_sec_phase[11*ch +: 11]    = sec_phase;
      assign cfg_sec_len[11*ch +: 11]      = sec_len;
    end
  endgenerate

  // SOFT RESET WINDOW
  // Covers the pulse and the four cycles of datapath reset that follow it
  reg [2:0] soft_window;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      soft_window <= 3'd0;
    end else if (wr_control & wr_data[0]) begin
      soft_window <= 3'd6;
    end else if (soft_window != 3'd0) begin
      soft_window <= soft_window - 3'd1;
    end
  end

  wire in_soft_reset = (soft_window != 3'd0);

  // READ DECODE
  wire       rd_global  = (rd_addr[14:4] == 11'd0);
  wire       rd_chspace = (rd_addr[14:7] == 8'd0) & (rd_addr[6:4] != 3'd0) & (rd_addr[6:4] <= 3'd4);
  wire [1:0] rd_channel = rd_addr[5:4] - 2'd1;
  wire       rd_code    = (rd_addr[14:13] == 2'b10);

  // CODE MEMORY ACCESS
  reg        code_busy;
  reg [47:0] code_parts;   // parts 0 to 2 of the next word written

  wire code_write_start = wr_valid & wr_code & (wr_addr[1:0] == 2'd3);
  wire code_read_start  = rd_req & rd_code;
  wire code_blocked     = code_busy | in_soft_reset;
  wire code_abandon     = code_busy & ~code_ack & soft_reset;
  wire code_finish      = code_busy & code_ack;

  // Parts 0 to 2 stage here, so their refusal is decided here too
  wire [1:0] part_channel = wr_addr[12:11];
  wire       part_write   = wr_valid & wr_code & (wr_addr[1:0] != 2'd3);
  wire       part_refused = part_write & (ch_armed[part_channel] | ch_running[part_channel] |
                                          bist_busy | in_soft_reset);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      code_parts <= 48'd0;
    end else if (part_write & ~part_refused) begin
      case (wr_addr[1:0])
        2'd0:    code_parts[15:0]  <= wr_data;
        2'd1:    code_parts[31:16] <= wr_data;
        2'd2:    code_parts[47:32] <= wr_data;
        default: code_parts        <= code_parts;
      endcase
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      code_busy  <= 1'b0;
      code_req   <= 1'b0;
      code_write <= 1'b0;
      code_ch    <= 2'd0;
      code_addr  <= 9'd0;
      code_wdata <= 64'd0;
      code_part  <= 2'd0;
    end else begin
      code_req <= 1'b0;
      if (code_finish | code_abandon) begin
        code_busy <= 1'b0;
      end else if (code_write_start & ~code_blocked) begin
        code_busy  <= 1'b1;
        code_req   <= 1'b1;
        code_write <= 1'b1;
        code_ch    <= wr_addr[12:11];
        code_addr  <= wr_addr[10:2];
        code_wdata <= {wr_data, code_parts};
      end else if (code_read_start & ~code_blocked) begin
        code_busy  <= 1'b1;
        code_req   <= 1'b1;
        code_write <= 1'b0;
        code_ch    <= rd_addr[12:11];
        code_addr  <= rd_addr[10:2];
        code_part  <= rd_addr[1:0];
      end
    end
  end

  wire code_refused_set = part_refused
                        | (code_write_start & code_blocked)
                        | (code_read_start & code_blocked)
                        | (code_finish & code_refused)
                        | code_abandon;

  // STICKY STATUS
  reg sticky_bist_done;
  reg sticky_bist_fail;
  reg sticky_bist_refused;
  reg sticky_code_refused;
  reg sticky_arm_refused;
  reg sticky_cfg_refused;

  wire clear_all  = wr_control & wr_data[2];
  wire clear_bist = clear_all | start_accepted | soft_reset;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sticky_bist_done    <= 1'b0;
      sticky_bist_fail    <= 1'b0;
      sticky_bist_refused <= 1'b0;
      sticky_code_refused <= 1'b0;
      sticky_arm_refused  <= 1'b0;
      sticky_cfg_refused  <= 1'b0;
    end else begin
      if (bist_done) begin
        sticky_bist_done <= 1'b1;
      end else if (clear_bist) begin
        sticky_bist_done <= 1'b0;
      end

      if (bist_done & bist_fail) begin
        sticky_bist_fail <= 1'b1;
      end else if (clear_bist) begin
        sticky_bist_fail <= 1'b0;
      end

      if (start_refused) begin
        sticky_bist_refused <= 1'b1;
      end else if (clear_all) begin
        sticky_bist_refused <= 1'b0;
      end

      if (code_refused_set) begin
        sticky_code_refused <= 1'b1;
      end else if (clear_all) begin
        sticky_code_refused <= 1'b0;
      end

      if (arm_refused) begin
        sticky_arm_refused <= 1'b1;
      end else if (clear_all) begin
        sticky_arm_refused <= 1'b0;
      end

      if (field_refused) begin
        sticky_cfg_refused <= 1'b1;
      end else if (clear_all) begin
        sticky_cfg_refused <= 1'b0;
      end
    end
  end

  wire [15:0] status = {ch_armed,
                        ch_running,
                        sticky_cfg_refused,
                        ~smp_stop,
                        sticky_arm_refused,
                        sticky_code_refused,
                        sticky_bist_refused,
                        sticky_bist_fail,
                        sticky_bist_done,
                        bist_busy};

  // READ MULTIPLEXER
  reg [15:0] global_value;
  reg [15:0] channel_value;

  always @(*) begin
    case (rd_addr[3:0])
      4'h0:    global_value = 16'hDA1C;
      4'h2:    global_value = status;
      4'h3:    global_value = seg_count;
      4'h4:    global_value = sweep_len;
      4'h5:    global_value = {2'b00, bist_map};
      4'h6:    global_value = {12'd0, smp_thresh};
      4'h8:    global_value = det_lo;
      4'h9:    global_value = det_hi;
      default: global_value = 16'd0;
    endcase
  end

  always @(*) begin
    case (rd_addr[3:0])
      4'h0:    channel_value = {8'd0, cfg_shift[4*rd_channel +: 4], 3'b000, ch_armed[rd_channel]};
      4'h1:    channel_value = cfg_start_seg[16*rd_channel +: 16];
      4'h2:    channel_value = cfg_code_phase[16*rd_channel +: 16];
      4'h3:    channel_value = {7'd0, cfg_period_segs[9*rd_channel +: 9]};
      4'h4:    channel_value = {8'd0, cfg_dwell_periods[8*rd_channel +: 8]};
      4'h5:    channel_value = cfg_doppler[16*rd_channel +: 16];
      4'h6:    channel_value = cfg_bin_step[16*rd_channel +: 16];
      4'h7:    channel_value = {5'd0, cfg_sec_phase[11*rd_channel +: 11]};
      4'h8:    channel_value = {5'd0, cfg_sec_len[11*rd_channel +: 11]};
      4'h9:    channel_value = {12'd0, ch_done[rd_channel], ch_aborted[rd_channel], ch_running[rd_channel], ch_armed[rd_channel]};
      default: channel_value = 16'd0;
    endcase
  end

  // READ REPLY
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_ack  <= 1'b0;
      rd_data <= 16'd0;
    end else begin
      rd_ack <= 1'b0;
      if ((code_finish | code_abandon) & ~code_write) begin
        rd_ack  <= 1'b1;
        rd_data <= (code_finish & ~code_refused) ? code_rdata : 16'd0;
      end else if (rd_req & ~(rd_code & ~code_blocked)) begin
        rd_ack <= 1'b1;
        if (rd_global) begin
          rd_data <= global_value;
        end else if (rd_chspace) begin
          rd_data <= channel_value;
        end else begin
          rd_data <= 16'd0;
        end
      end
    end
  end

endmodule
