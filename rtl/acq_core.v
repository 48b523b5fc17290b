// Acquisition core: every unit of the periphery and the datapath, wired together.
module acq_core (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        clk_spi,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        clk_smp,
  input  wire        smp_rst_n,
  input  wire [1:0]  smp_i,
  input  wire [1:0]  smp_q,
  output wire        clk_rpt,
  output wire        rpt_valid,
  output wire [15:0] rpt_data,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam TAPS = 88;

  // Scan chains are stitched by the flow
  assign scan_out = 8'h00;

  // CLOCKS AND RESETS
  wire clk_smp_tree;
  wire clk_spi_tree;
  wire rst_core_n;
  wire rst_dp_n;
  wire rst_front_n;
  wire dp_release;
  wire rst_smp_n;
  wire rst_handoff_n;
  wire soft_reset;

  clk_rst u_clk_rst (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clk_smp_in    (clk_smp),
    .clk_spi_in    (clk_spi),
    .smp_rst_n     (smp_rst_n),
    .test_mode     (test_mode),
    .soft_reset    (soft_reset),
    .clk_smp       (clk_smp_tree),
    .clk_spi       (clk_spi_tree),
    .rst_core_n    (rst_core_n),
    .rst_dp_n      (rst_dp_n),
    .rst_smp_n     (rst_smp_n),
    .rst_handoff_n (rst_handoff_n),
    .rst_front_n   (rst_front_n),
    .dp_release    (dp_release)
  );

  // SAMPLE CAPTURE
  wire       sample_valid;
  wire [1:0] sample_i;
  wire [1:0] sample_q;
  wire       smp_stop;
  wire [3:0] smp_thresh;

  smp_capture u_smp_capture (
    .clk_smp       (clk_smp_tree),
    .rst_smp_n     (rst_smp_n),
    .rst_handoff_n (rst_handoff_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_thresh    (smp_thresh),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_front_n   (rst_front_n),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .smp_stop      (smp_stop)
  );

  // SPI
  wire        wr_valid;
  wire [14:0] wr_addr;
  wire [15:0] wr_data;
  wire        rd_req;
  wire [14:0] rd_addr;
  wire        rd_ack;
  wire [15:0] rd_data;

  spi_slave u_spi_slave (
    .clk_spi    (clk_spi_tree),
    .spi_csn    (spi_csn),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_ack     (rd_ack),
    .rd_data    (rd_data)
  );

  // REGISTERS
  wire        bist_start;
  wire [3:0]  arm_set;
  wire [3:0]  stop_set;
  wire        clear_sticky;
  wire        bist_busy;
  wire        bist_done;
  wire        bist_fail;
  wire [13:0] bist_map;
  wire [3:0]  ch_armed;
  wire [3:0]  ch_running;
  wire [3:0]  ch_aborted;
  wire [3:0]  ch_done;
  wire [15:0] seg_count;
  wire [15:0] sweep_len;
  wire [31:0] det_thresh;
  wire [15:0] cfg_shift;
  wire [63:0] cfg_start_seg;
  wire [63:0] cfg_code_phase;
  wire [35:0] cfg_period_segs;
  wire [31:0] cfg_dwell_periods;
  wire [63:0] cfg_doppler;
  wire [63:0] cfg_bin_step;
  wire [43:0] cfg_sec_phase;
  wire [43:0] cfg_sec_len;
  wire        code_req;
  wire        code_write;
  wire [1:0]  code_ch;
  wire [8:0]  code_addr;
  wire [1:0]  code_part;
  wire [63:0] code_wdata;
  wire        code_ack;
  wire        code_refused;
  wire [15:0] code_rdata;

  regs u_regs (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .wr_valid          (wr_valid),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .rd_req            (rd_req),
    .rd_addr           (rd_addr),
    .rd_ack            (rd_ack),
    .rd_data           (rd_data),
    .soft_reset        (soft_reset),
    .bist_start        (bist_start),
    .arm_set           (arm_set),
    .stop_set          (stop_set),
    .clear_sticky      (clear_sticky),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_map          (bist_map),
    .smp_stop          (smp_stop),
    .ch_armed          (ch_armed),
    .ch_running        (ch_running),
    .ch_aborted        (ch_aborted),
    .ch_done           (ch_done),
    .seg_count         (seg_count),
    .sweep_len         (sweep_len),
    .smp_thresh        (smp_thresh),
    .det_thresh        (det_thresh),
    .cfg_shift         (cfg_shift),
    .cfg_start_seg     (cfg_start_seg),
    .cfg_code_phase    (cfg_code_phase),
    .cfg_period_segs   (cfg_period_segs),
    .cfg_dwell_periods (cfg_dwell_periods),
    .cfg_doppler       (cfg_doppler),
    .cfg_bin_step      (cfg_bin_step),
    .cfg_sec_phase     (cfg_sec_phase),
    .cfg_sec_len       (cfg_sec_len),
    .code_req          (code_req),
    .code_write        (code_write),
    .code_ch           (code_ch),
    .code_addr         (code_addr),
    .code_part         (code_part),
    .code_wdata        (code_wdata),
    .code_ack          (code_ack),
    .code_refused      (code_refused),
    .code_rdata        (code_rdata)
  );

  // MEMORY BIST
  wire [3:0]  bist_fail_code;
  wire [9:0]  bist_fail_comb;
  wire [17:0] bist_bus;

  mbist u_mbist (
    .clk_core       (clk_core),
    .rst_dp_n       (rst_dp_n),
    .bist_start     (bist_start),
    .bist_fail_code (bist_fail_code),
    .bist_fail_comb (bist_fail_comb),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_map       (bist_map),
    .bist_bus       (bist_bus)
  );

  // SEGMENTS AND CHANNELS
  wire              prefetch_ready;
  wire [3:0]        next_cont;
  wire [3:0]        next_start;
  wire [35:0]       seg_k;
  wire [31:0]       seg_q;
  wire [63:0]       wk_code_phase;
  wire [35:0]       wk_period_segs;
  wire [43:0]       wk_sec_phase;
  wire [43:0]       wk_sec_len;
  wire [2*TAPS-1:0] held_i;
  wire [2*TAPS-1:0] held_q;
  wire              sweep_busy;
  wire [10:0]       sweep_count;
  wire              hyp_valid;
  wire [1:0]        hyp_ch;
  wire [1:0]        hyp_bin;
  wire [6:0]        hyp_phase;
  wire              sweep_start;
  wire [3:0]        seg_run;
  wire [3:0]        seg_first;
  wire [3:0]        seg_period_first;
  wire [3:0]        seg_period_last;
  wire [3:0]        seg_dwell_last;
  wire [3:0]        seg_had_fold;
  wire [67:0]       seg_t;
  wire [15:0]       seg_shift;
  wire [63:0]       seg_doppler;
  wire [63:0]       seg_bin_step;
  wire [63:0]       seg_start_seg;
  wire [3:0]        ch_abort;

  seg_buffer #(
    .TAPS (TAPS)
  ) u_seg_buffer (
    .clk               (clk_core),
    .rst_n             (rst_dp_n),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .smp_stop          (smp_stop),
    .cfg_start_seg     (cfg_start_seg),
    .cfg_code_phase    (cfg_code_phase),
    .cfg_period_segs   (cfg_period_segs),
    .cfg_dwell_periods (cfg_dwell_periods),
    .cfg_shift         (cfg_shift),
    .cfg_doppler       (cfg_doppler),
    .cfg_bin_step      (cfg_bin_step),
    .cfg_sec_phase     (cfg_sec_phase),
    .cfg_sec_len       (cfg_sec_len),
    .arm_set           (arm_set),
    .stop_set          (stop_set),
    .clear_sticky      (clear_sticky),
    .ch_armed          (ch_armed),
    .ch_running        (ch_running),
    .ch_aborted        (ch_aborted),
    .ch_done           (ch_done),
    .seg_count         (seg_count),
    .sweep_len         (sweep_len),
    .prefetch_ready    (prefetch_ready),
    .next_cont         (next_cont),
    .next_start        (next_start),
    .seg_k             (seg_k),
    .seg_q             (seg_q),
    .wk_code_phase     (wk_code_phase),
    .wk_period_segs    (wk_period_segs),
    .wk_sec_phase      (wk_sec_phase),
    .wk_sec_len        (wk_sec_len),
    .held_i            (held_i),
    .held_q            (held_q),
    .sweep_busy        (sweep_busy),
    .sweep_count       (sweep_count),
    .hyp_valid         (hyp_valid),
    .hyp_ch            (hyp_ch),
    .hyp_bin           (hyp_bin),
    .hyp_phase         (hyp_phase),
    .sweep_start       (sweep_start),
    .seg_run           (seg_run),
    .seg_first         (seg_first),
    .seg_period_first  (seg_period_first),
    .seg_period_last   (seg_period_last),
    .seg_dwell_last    (seg_dwell_last),
    .seg_had_fold      (seg_had_fold),
    .seg_t             (seg_t),
    .seg_shift         (seg_shift),
    .seg_doppler       (seg_doppler),
    .seg_bin_step      (seg_bin_step),
    .seg_start_seg     (seg_start_seg),
    .ch_abort          (ch_abort)
  );

  // CODE MEMORIES AND REPLICAS
  wire [TAPS-1:0] rep_p;
  wire [TAPS-1:0] rep_d;

  code_gen #(
    .TAPS (TAPS)
  ) u_code_gen (
    .clk             (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_dp_n        (rst_dp_n),
    .scan_en         (scan_en),
    .code_req        (code_req),
    .code_write      (code_write),
    .code_ch         (code_ch),
    .code_addr       (code_addr),
    .code_part       (code_part),
    .code_wdata      (code_wdata),
    .code_ack        (code_ack),
    .code_refused    (code_refused),
    .code_rdata      (code_rdata),
    .bist_busy       (bist_busy),
    .bist_bus        (bist_bus),
    .bist_fail_code  (bist_fail_code),
    .ch_armed        (ch_armed),
    .ch_running      (ch_running),
    .next_cont       (next_cont),
    .next_start      (next_start),
    .prefetch_ready  (prefetch_ready),
    .cfg_code_phase  (cfg_code_phase),
    .cfg_period_segs (cfg_period_segs),
    .cfg_sec_phase   (cfg_sec_phase),
    .cfg_sec_len     (cfg_sec_len),
    .seg_run         (seg_run),
    .seg_k           (seg_k),
    .seg_q           (seg_q),
    .wk_code_phase   (wk_code_phase),
    .wk_period_segs  (wk_period_segs),
    .wk_sec_phase    (wk_sec_phase),
    .wk_sec_len      (wk_sec_len),
    .sweep_busy      (sweep_busy),
    .sweep_count     (sweep_count),
    .rep_p           (rep_p),
    .rep_d           (rep_d)
  );

  // MATCHED FILTER
  wire [9:0] sum_pi;
  wire [9:0] sum_pq;
  wire [9:0] sum_di;
  wire [9:0] sum_dq;

  mf #(
    .TAPS (TAPS)
  ) u_mf (
    .clk       (clk_core),
    .rst_n     (rst_dp_n),
    .in_valid  (sweep_busy),
    .in_ch     (sweep_count[10:9]),
    .in_bin    (sweep_count[8:7]),
    .in_phase  (sweep_count[6:0]),
    .seg_i     (held_i),
    .seg_q     (held_q),
    .rep_p     (rep_p),
    .rep_d     (rep_d),
    .hyp_valid (hyp_valid),
    .hyp_ch    (hyp_ch),
    .hyp_bin   (hyp_bin),
    .hyp_phase (hyp_phase),
    .sum_pi    (sum_pi),
    .sum_pq    (sum_pq),
    .sum_di    (sum_di),
    .sum_dq    (sum_dq)
  );

  // ROTATION
  wire        rot_valid;
  wire [1:0]  rot_ch;
  wire [1:0]  rot_bin;
  wire [6:0]  rot_phase;
  wire [16:0] rot_pi;
  wire [16:0] rot_pq;
  wire [16:0] rot_di;
  wire [16:0] rot_dq;

  rotator u_rotator (
    .clk          (clk_core),
    .rst_n        (rst_dp_n),
    .sweep_start  (sweep_start),
    .seg_first    (seg_first),
    .seg_doppler  (seg_doppler),
    .seg_bin_step (seg_bin_step),
    .hyp_valid    (hyp_valid),
    .hyp_ch       (hyp_ch),
    .hyp_bin      (hyp_bin),
    .hyp_phase    (hyp_phase),
    .sum_pi       (sum_pi),
    .sum_pq       (sum_pq),
    .sum_di       (sum_di),
    .sum_dq       (sum_dq),
    .rot_valid    (rot_valid),
    .rot_ch       (rot_ch),
    .rot_bin      (rot_bin),
    .rot_phase    (rot_phase),
    .rot_pi       (rot_pi),
    .rot_pq       (rot_pq),
    .rot_di       (rot_di),
    .rot_dq       (rot_dq)
  );

  // COHERENT SUMS AND ENERGY
  wire        en_valid;
  wire [1:0]  en_ch;
  wire [1:0]  en_bin;
  wire [6:0]  en_phase;
  wire [31:0] en_energy;
  wire        en_sat;

  combiner u_combiner (
    .clk              (clk_core),
    .rst_n            (rst_dp_n),
    .scan_en          (scan_en),
    .sweep_start      (sweep_start),
    .seg_run          (seg_run),
    .seg_first        (seg_first),
    .seg_period_first (seg_period_first),
    .seg_period_last  (seg_period_last),
    .seg_dwell_last   (seg_dwell_last),
    .seg_had_fold     (seg_had_fold),
    .seg_shift        (seg_shift),
    .rot_valid        (rot_valid),
    .rot_ch           (rot_ch),
    .rot_bin          (rot_bin),
    .rot_phase        (rot_phase),
    .rot_pi           (rot_pi),
    .rot_pq           (rot_pq),
    .rot_di           (rot_di),
    .rot_dq           (rot_dq),
    .bist_busy        (bist_busy),
    .bist_bus         (bist_bus),
    .bist_fail_comb   (bist_fail_comb),
    .en_valid         (en_valid),
    .en_ch            (en_ch),
    .en_bin           (en_bin),
    .en_phase         (en_phase),
    .en_energy        (en_energy),
    .en_sat           (en_sat)
  );

  // PEAK AND REPORTS
  wire        rpt_push;
  wire [15:0] rpt_word;
  wire        rpt_room;

  peak u_peak (
    .clk           (clk_core),
    .rst_n         (rst_dp_n),
    .en_valid      (en_valid),
    .en_ch         (en_ch),
    .en_bin        (en_bin),
    .en_phase      (en_phase),
    .en_energy     (en_energy),
    .en_sat        (en_sat),
    .seg_run       (seg_run),
    .seg_start_seg (seg_start_seg),
    .ch_abort      (ch_abort),
    .det_thresh    (det_thresh),
    .rpt_room      (rpt_room),
    .rpt_push      (rpt_push),
    .rpt_word      (rpt_word)
  );

  rpt_port u_rpt_port (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_dp_n   (rst_dp_n),
    .dp_release (dp_release),
    .test_mode  (test_mode),
    .rpt_push   (rpt_push),
    .rpt_word   (rpt_word),
    .rpt_room   (rpt_room),
    .clk_rpt    (clk_rpt),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data)
  );

endmodule
