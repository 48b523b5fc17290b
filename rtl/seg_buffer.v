// Segment assembly and held segment, channel states, dwell counters and sweep counter.
module seg_buffer #(
  parameter TAPS = 124
) (
  input  wire              clk,
  input  wire              rst_n,

  input  wire              sample_valid,
  input  wire [1:0]        sample_i,
  input  wire [1:0]        sample_q,
  input  wire              smp_stop,

  input  wire [63:0]       cfg_start_seg,
  input  wire [63:0]       cfg_code_phase,
  input  wire [35:0]       cfg_period_segs,
  input  wire [31:0]       cfg_dwell_periods,
  input  wire [15:0]       cfg_shift,
  input  wire [63:0]       cfg_doppler,
  input  wire [63:0]       cfg_bin_step,
  input  wire [43:0]       cfg_sec_phase,
  input  wire [43:0]       cfg_sec_len,
  input  wire [3:0]        arm_set,
  input  wire [3:0]        stop_set,
  input  wire              clear_sticky,
  output reg  [3:0]        ch_armed,
  output reg  [3:0]        ch_running,
  output reg  [3:0]        ch_aborted,
  output reg  [3:0]        ch_done,
  output reg  [15:0]       seg_count,
  output wire [15:0]       sweep_len,

  input  wire              prefetch_ready,
  output wire [3:0]        next_cont,
  output wire [3:0]        next_start,
  output reg  [35:0]       seg_k,
  output reg  [31:0]       seg_q,
  output reg  [63:0]       wk_code_phase,
  output reg  [35:0]       wk_period_segs,
  output reg  [43:0]       wk_sec_phase,
  output reg  [43:0]       wk_sec_len,

  output reg  [2*TAPS-1:0] held_i,
  output reg  [2*TAPS-1:0] held_q,
  output reg               sweep_busy,
  output reg  [10:0]       sweep_count,
  input  wire              hyp_valid,
  input  wire [1:0]        hyp_ch,
  input  wire [1:0]        hyp_bin,
  input  wire [6:0]        hyp_phase,

  output reg               sweep_start,
  output reg  [3:0]        seg_run,
  output reg  [3:0]        seg_first,
  output reg  [3:0]        seg_period_first,
  output reg  [3:0]        seg_period_last,
  output reg  [3:0]        seg_dwell_last,
  output reg  [3:0]        seg_had_fold,
  output reg  [67:0]       seg_t,
  output reg  [15:0]       seg_shift,
  output reg  [63:0]       seg_doppler,
  output reg  [63:0]       seg_bin_step,
  output reg  [63:0]       seg_start_seg,
  output reg  [3:0]        ch_abort
);

  // A dwell ends, clearing running and setting DONE, this many cycles after its
  // last segment completes. That is past the sweep and the back of the datapath,
  // so a BIST start or a code load cannot meet the dwell's last SRAM accesses.
  localparam [11:0] FINISH_CYCLE = 12'd2304;

  // SEGMENT ASSEMBLY
  reg [2*TAPS-1:0] assembly_i;
  reg [2*TAPS-1:0] assembly_q;
  reg [7:0]        fill;

  // A sample that comes with smp_stop still high is the first of a new segment
  wire [7:0] fill_base   = smp_stop ? 8'd0 : fill;
  wire       seg_done    = sample_valid & (fill_base == TAPS - 1);
  wire [2*TAPS-1:0] shifted_i = {sample_i, assembly_i[2*TAPS-1:2]};
  wire [2*TAPS-1:0] shifted_q = {sample_q, assembly_q[2*TAPS-1:2]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 8'd0;
    end else if (sample_valid) begin
      fill <= seg_done ? 8'd0 : fill_base + 8'd1;
    end else if (smp_stop) begin
      fill <= 8'd0;
    end
  end

  always @(posedge clk) begin
    if (sample_valid) begin
      assembly_i <= shifted_i;
      assembly_q <= shifted_q;
    end
    if (seg_done) begin
      held_i <= shifted_i;
      held_q <= shifted_q;
    end
  end

  // SEGMENT COUNTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_count   <= 16'd0;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= seg_done;
      if (seg_done) begin
        seg_count <= seg_count + 16'd1;
      end
    end
  end

  // SWEEP COUNTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy  <= 1'b0;
      sweep_count <= 11'd0;
    end else if (seg_done) begin
      sweep_busy  <= 1'b1;
      sweep_count <= 11'd0;
    end else if (sweep_busy) begin
      sweep_busy  <= (sweep_count != 11'd2047);
      sweep_count <= sweep_count + 11'd1;
    end
  end

  // SWEEP LENGTH
  // cycle_count runs from 1 in the cycle of sweep_start and times the dwell
  // ends; hyp_span counts the sweep itself, from the first hypothesis on the
  // matched filter outputs to the last, so a bubble anywhere lengthens it
  reg  [11:0] cycle_count;
  reg  [11:0] hyp_span;
  reg  [11:0] last_len;
  wire        hyp_first = hyp_valid & (hyp_ch == 2'd0) & (hyp_bin == 2'd0) & (hyp_phase == 7'd0);
  wire        hyp_last  = hyp_valid & (hyp_ch == 2'd3) & (hyp_bin == 2'd3) & (hyp_phase == 7'd127);
  wire        finish    = (cycle_count == FINISH_CYCLE);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 12'd0;
      hyp_span    <= 12'd0;
      last_len    <= 12'd0;
    end else begin
      if (seg_done) begin
        cycle_count <= 12'd1;
      end else if ((cycle_count != 12'd0) & (cycle_count != 12'hfff)) begin
        cycle_count <= cycle_count + 12'd1;
      end
      if (hyp_first) begin
        hyp_span <= 12'd1;
      end else if ((hyp_span != 12'd0) & (hyp_span != 12'hfff)) begin
        hyp_span <= hyp_span + 12'd1;
      end
      if (hyp_last) begin
        last_len <= hyp_span + 12'd1;
      end
    end
  end

  assign sweep_len = {4'd0, last_len};

  // CHANNELS
  genvar ch;

  generate
    for (ch = 0; ch < 4; ch = ch + 1) begin : g_ch
      wire [8:0]  k_now      = seg_k[9*ch+8 -: 9];
      wire [7:0]  q_now      = seg_q[8*ch+7 -: 8];
      wire [16:0] t_now      = seg_t[17*ch+16 -: 17];
      wire [8:0]  period_now = wk_period_segs[9*ch+8 -: 9];
      reg  [7:0]  dwell_now;

      // The START_SEG match is registered to keep the compare off the load path
      // of the working registers, so an ARM needs two cycles to take part.
      reg         match;
      wire        cont       = ch_running[ch] & ~seg_dwell_last[ch];
      wire        ready      = (ch != 0) | prefetch_ready;
      wire        start      = match & ~cont & ready;

      wire [8:0]  k_step     = k_now + 9'd1;
      wire        k_wrap     = (k_step == period_now);
      wire [8:0]  k_next     = start ? 9'd0 : (k_wrap ? 9'd0 : k_step);
      wire [7:0]  q_next     = start ? 8'd0 : (k_wrap ? q_now + 8'd1 : q_now);
      wire [16:0] t_next     = start ? 17'd0 : t_now + 17'd1;
      wire [8:0]  period     = start ? cfg_period_segs[9*ch+8 -: 9] : period_now;
      wire [7:0]  dwell      = start ? cfg_dwell_periods[8*ch+7 -: 8] : dwell_now;
      wire        last_k     = (k_next == period - 9'd1);
      wire        last_q     = (q_next == dwell - 8'd1);

      wire        abort      = smp_stop & ch_running[ch] & ~seg_dwell_last[ch] & ~stop_set[ch];
      wire        complete   = seg_run[ch] & seg_dwell_last[ch] & finish;

      assign next_cont[ch]  = cont;
      assign next_start[ch] = match & ~cont;

      // START MATCH
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          match <= 1'b0;
        end else begin
          match <= ch_armed[ch] & ~stop_set[ch] & (cfg_start_seg[16*ch+15 -: 16] == seg_count) & ~seg_done;
        end
      end

      // STATE
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ch_armed[ch]   <= 1'b0;
          ch_running[ch] <= 1'b0;
          ch_aborted[ch] <= 1'b0;
          ch_done[ch]    <= 1'b0;
          seg_run[ch]    <= 1'b0;
          ch_abort[ch]   <= 1'b0;
        end else begin
          ch_abort[ch] <= abort;

          if (stop_set[ch]) begin
            ch_armed[ch]   <= 1'b0;
            ch_running[ch] <= 1'b0;
            seg_run[ch]    <= 1'b0;
          end else if (abort) begin
            ch_running[ch] <= 1'b0;
            seg_run[ch]    <= 1'b0;
          end else if (seg_done) begin
            ch_running[ch] <= cont | start;
            seg_run[ch]    <= cont | start;
            if (start) begin
              ch_armed[ch] <= 1'b0;
            end
          end else if (complete) begin
            ch_running[ch] <= 1'b0;
          end

          if (arm_set[ch] & ~stop_set[ch]) begin
            ch_armed[ch] <= 1'b1;
          end

          // Sticky flags; a new event wins over a clear in the same cycle
          if (abort) begin
            ch_aborted[ch] <= 1'b1;
          end else if (clear_sticky | arm_set[ch]) begin
            ch_aborted[ch] <= 1'b0;
          end

          if (complete & ~stop_set[ch]) begin
            ch_done[ch] <= 1'b1;
          end else if (clear_sticky | arm_set[ch]) begin
            ch_done[ch] <= 1'b0;
          end
        end
      end

      // DWELL COUNTERS AND FLAGS
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          seg_k[9*ch+8 -: 9]     <= 9'd0;
          seg_q[8*ch+7 -: 8]     <= 8'd0;
          seg_t[17*ch+16 -: 17]  <= 17'd0;
          seg_first[ch]          <= 1'b0;
          seg_period_first[ch]   <= 1'b0;
          seg_period_last[ch]    <= 1'b0;
          seg_dwell_last[ch]     <= 1'b0;
          seg_had_fold[ch]       <= 1'b0;
        end else if (seg_done) begin
          seg_k[9*ch+8 -: 9]     <= k_next;
          seg_q[8*ch+7 -: 8]     <= q_next;
          seg_t[17*ch+16 -: 17]  <= t_next;
          seg_first[ch]          <= (t_next == 17'd0);
          seg_period_first[ch]   <= (k_next == 9'd0);
          seg_period_last[ch]    <= last_k;
          seg_dwell_last[ch]     <= last_k & last_q;
          seg_had_fold[ch]       <= (q_next != 8'd0);
        end
      end

      // WORKING REGISTERS
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          dwell_now                     <= 8'd0;
          wk_code_phase[16*ch+15 -: 16] <= 16'd0;
          wk_period_segs[9*ch+8 -: 9]   <= 9'd0;
          wk_sec_phase[11*ch+10 -: 11]  <= 11'd0;
          wk_sec_len[11*ch+10 -: 11]    <= 11'd0;
          seg_shift[4*ch+3 -: 4]        <= 4'd0;
          seg_doppler[16*ch+15 -: 16]   <= 16'd0;
          seg_bin_step[16*ch+15 -: 16]  <= 16'd0;
          seg_start_seg[16*ch+15 -: 16] <= 16'd0;
        end else if (seg_done & start & ~stop_set[ch]) begin
          dwell_now                     <= cfg_dwell_periods[8*ch+7 -: 8];
          wk_code_phase[16*ch+15 -: 16] <= cfg_code_phase[16*ch+15 -: 16];
          wk_period_segs[9*ch+8 -: 9]   <= cfg_period_segs[9*ch+8 -: 9];
          wk_sec_phase[11*ch+10 -: 11]  <= cfg_sec_phase[11*ch+10 -: 11];
          wk_sec_len[11*ch+10 -: 11]    <= cfg_sec_len[11*ch+10 -: 11];
          seg_shift[4*ch+3 -: 4]        <= cfg_shift[4*ch+3 -: 4];
          seg_doppler[16*ch+15 -: 16]   <= cfg_doppler[16*ch+15 -: 16];
          seg_bin_step[16*ch+15 -: 16]  <= cfg_bin_step[16*ch+15 -: 16];
          seg_start_seg[16*ch+15 -: 16] <= cfg_start_seg[16*ch+15 -: 16];
        end
      end
    end
  endgenerate

endmodule
