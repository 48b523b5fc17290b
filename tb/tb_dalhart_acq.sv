`timescale 1ns/1ps

module tb_dalhart_acq;

  // COMMAND CODES
  localparam int OP_SETUP       = 8'h01;
  localparam int OP_RESET       = 8'h10;
  localparam int OP_RESET_LOW   = 8'h11;
  localparam int OP_RESET_HIGH  = 8'h12;
  localparam int OP_WRITE       = 8'h20;
  localparam int OP_DATA        = 8'h21;
  localparam int OP_READ        = 8'h22;
  localparam int OP_WAIT_PTR    = 8'h30;
  localparam int OP_WAIT_NS     = 8'h31;
  localparam int OP_WAIT_REPORT = 8'h32;
  localparam int OP_SMP_CLOCK   = 8'h40;
  localparam int OP_END         = 8'h7f;

  localparam int MASK_RST_N = 1;
  localparam int MASK_SMP_RST_N = 2;

  localparam int CMD_WORDS = 8192;
  localparam int SMP_WORDS = 8192;
  localparam int SMP_COUNT = 16 * SMP_WORDS;
  localparam int RPT_WORDS = 1024;

  localparam real SMP_HALF_NS = 30.545;
  localparam real SPI_HALF_NS = 25.0;
  localparam real FRAME_GAP_NS = 75.0;
  localparam real RELEASE_NS = 20.0;
  localparam real POLL_GAP_NS = 5000.0;
  localparam real QUIET_NS = 25000.0;
  localparam int  LATENCY_LIMIT = 2200;
  localparam int  SWEEP_LIMIT = 2048;

  // PINS
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        clk_spi = 1'b0;
  logic        spi_csn = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        clk_smp = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic [1:0]  smp_i = 2'b00;
  logic [1:0]  smp_q = 2'b00;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire         spi_miso;
  wire         clk_rpt;
  wire         rpt_valid;
  wire  [15:0] rpt_data;
  wire  [7:0]  scan_out;

  dalhart_acq dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .clk_spi   (clk_spi),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .clk_smp   (clk_smp),
    .smp_rst_n (smp_rst_n),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .clk_rpt   (clk_rpt),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // TEST CASE
  logic [127:0] cmd_mem [0:CMD_WORDS-1];
  logic [63:0]  smp_mem [0:SMP_WORDS-1];
  logic [99:0]  rpt_mem [0:RPT_WORDS-1];
  realtime      cap_time [0:SMP_COUNT-1];

  string   test_list;
  string   test_name;
  real     core_period_ns = 8.51;
  real     watchdog_ns = 5.0e6;
  realtime case_start = 0.0;
  int      pc = 0;
  int      rpt_total = 0;
  int      cut_least = 0;
  bit      print_figures = 1'b0;

  // Sample feeder
  bit      smp_run = 1'b1;    // clk_smp toggles
  int      smp_edges = 0;
  int      smp_ptr = 0;
  int      smp_base = 0;

  // Reset pulse that overlaps the next commands
  int      fork_mask = 0;
  int      fork_delay = 0;
  int      fork_low = 0;
  int      fork_base = 0;

  // Report monitor
  int          rpt_count = 0;
  int          rpt_words = 0;
  int          rpt_cut = 0;
  int          rpt_unsent = 0;
  logic [15:0] rpt_buf [0:3];
  realtime     rpt_first = 0.0;
  realtime     rpt_lag [0:RPT_WORDS-1];
  int          latency_max = 0;
  int          sweep_max = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (%s, command %0d, %0.3f ns)", reason, test_name, pc, $realtime - case_start);
    $finish;
    forever #1000.0;
  endtask

  function automatic logic [3:0] raw_sample(input int index);
    logic [63:0] word;
    if (index < 0 || index >= SMP_COUNT) return 4'h0;
    word = smp_mem[index / 16];
    return word[4 * (index % 16) +: 4];
  endfunction

  // CLOCKS
  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  // The pins carry entry smp_ptr of the sample file, which moves on at every rising edge from
  // the third one after both resets are high. A reset moves smp_ptr to the base given with it.
  task automatic run_sample_clock();
    forever begin
      #(SMP_HALF_NS);
      if (smp_run) begin
        clk_smp = 1'b1;
        if (rst_n && smp_rst_n) begin
          if (smp_edges < 3) smp_edges = smp_edges + 1;
          if (smp_edges == 3) begin
            if (smp_ptr < SMP_COUNT) cap_time[smp_ptr] = $realtime;
            smp_ptr = smp_ptr + 1;
          end
        end else begin
          smp_edges = 0;
        end
      end
      #(SMP_HALF_NS);
      clk_smp = 1'b0;
      {smp_i, smp_q} = raw_sample(smp_ptr);
    end
  endtask

  task automatic run_sample_restart();
    forever begin
      @(negedge rst_n or negedge smp_rst_n);
      smp_edges = 0;
      smp_ptr = smp_base;
    end
  endtask

  task automatic run_watchdog();
    forever begin
      #1000.0;
      if ($realtime - case_start > watchdog_ns) fail("watchdog");
    end
  endtask

  // REPORT PORT
  // A report that a soft reset may cut short or keep from leaving carries bit 96
  function automatic bit may_cut(input int number);
    return number < rpt_total && rpt_mem[number][96];
  endfunction

  // A report that may instead follow the next ones carries their count in bits 99 to 97. It comes
  // either first or after all of them, so it is moved behind them when the next one shows first.
  task automatic allow_trail(input logic [63:0] words);
    logic [99:0] held;
    int          count;
    if (rpt_count >= rpt_total) return;
    count = int'(rpt_mem[rpt_count][99:97]);
    if (count == 0 || rpt_count + count >= rpt_total) return;
    if (words === rpt_mem[rpt_count][63:0] || words !== rpt_mem[rpt_count + 1][63:0]) return;
    held = rpt_mem[rpt_count];
    held[99:97] = 3'd0;
    for (int k = 0; k < count; k++) rpt_mem[rpt_count + k] = rpt_mem[rpt_count + k + 1];
    rpt_mem[rpt_count + count] = held;
  endtask

  task automatic check_word();
    logic [15:0] expected;
    expected = rpt_mem[rpt_count][63 - 16 * rpt_words -: 16];
    if (rpt_data !== expected)
      fail($sformatf("report %0d word %0d is %04h, expected %04h", rpt_count, rpt_words, rpt_data, expected));
  endtask

  task automatic skip_unsent(input int number);
    while (rpt_count < number) begin
      if (!may_cut(rpt_count) || rpt_words != 0) fail($sformatf("report %0d not received", rpt_count));
      rpt_unsent = rpt_unsent + 1;
      rpt_count = rpt_count + 1;
    end
  endtask

  task automatic check_report();
    logic [95:0] expected;
    logic [63:0] words;
    int          index;
    int          cycles;
    real         latency;
    if (rpt_count >= rpt_total) begin
      fail($sformatf("unexpected report %04h %04h %04h %04h", rpt_buf[0], rpt_buf[1], rpt_buf[2], rpt_buf[3]));
    end
    words = {rpt_buf[0], rpt_buf[1], rpt_buf[2], rpt_buf[3]};
    allow_trail(words);
    expected = rpt_mem[rpt_count];
    if (words !== expected[63:0]) begin
      fail($sformatf("report %0d is %04h %04h %04h %04h, expected %04h %04h %04h %04h", rpt_count,
                     words[63:48], words[47:32], words[31:16], words[15:0],
                     expected[63:48], expected[47:32], expected[31:16], expected[15:0]));
    end
    index = expected[95:64];
    if (index >= 0 && index < SMP_COUNT) begin
      rpt_lag[rpt_count] = rpt_first - cap_time[index];
      latency = ($realtime - cap_time[index]) / core_period_ns;
      cycles = int'($ceil(latency - 1.0e-6));
      if (cycles > latency_max) latency_max = cycles;
      if (cycles > LATENCY_LIMIT) fail($sformatf("report %0d latency %0d core cycles", rpt_count, cycles));
    end
    rpt_count = rpt_count + 1;
  endtask

  task automatic run_report_monitor();
    forever begin
      @(posedge clk_rpt or negedge rst_n);
      if (!rst_n) begin
        rpt_words = 0;
      end else if (rpt_valid === 1'b1) begin
        if (rpt_words == 0) rpt_first = $realtime;
        if (may_cut(rpt_count)) check_word();
        rpt_buf[rpt_words] = rpt_data;
        rpt_words = rpt_words + 1;
        if (rpt_words == 4) begin
          check_report();
          rpt_words = 0;
        end
      end else begin
        if (rpt_valid !== 1'b0) fail("rpt_valid unknown");
        if (rpt_data !== 16'h0000) fail($sformatf("rpt_data %04h between reports", rpt_data));
        if (rpt_words != 0 && !may_cut(rpt_count)) fail("report words not on consecutive clk_rpt cycles");
        if (rpt_words != 0) begin
          rpt_cut = rpt_cut + 1;
          rpt_count = rpt_count + 1;
          rpt_words = 0;
        end
      end
    end
  endtask

  // Every word is launched half a core period after clk_rpt rises, on the falling clk_core
  // edge, which the multicycle exception of the report port relies on
  realtime rpt_rise_time = 0.0;

  always @(posedge clk_rpt) rpt_rise_time = $realtime;

  always @(rpt_valid or rpt_data) begin
    if (rst_n === 1'b1 && rpt_valid === 1'b1) begin
      if (clk_rpt !== 1'b1 || $realtime - rpt_rise_time < 0.45 * core_period_ns ||
          $realtime - rpt_rise_time > 0.55 * core_period_ns)
        fail("report word not launched half a core period after clk_rpt rises");
    end
  end

  // Any change of the report pins, a soft reset's clear included, comes on a launch edge.
  // rst_n clears them at once.
  realtime core_fall_time = -1.0;

  always @(negedge clk_core) core_fall_time = $realtime;

  always @(rpt_valid or rpt_data) begin
    if (rst_n === 1'b1 && ($realtime != core_fall_time || clk_rpt !== 1'b1))
      fail("rpt_valid or rpt_data changed off the falling clk_core edge after clk_rpt rises");
  end

  // RESETS
  task automatic release_resets(input int mask);
    if (smp_run) begin
      @(posedge clk_smp);
      #(RELEASE_NS);
    end
    if (mask[0]) rst_n = 1'b1;
    if (mask[1]) smp_rst_n = 1'b1;
  endtask

  task automatic assert_resets(input int mask, input int base);
    smp_base = base;
    if (mask[0]) rst_n = 1'b0;
    if (mask[1]) smp_rst_n = 1'b0;
  endtask

  task automatic pulse_resets(input int mask, input int delay_ns, input int low_ns, input int base);
    #(delay_ns * 1.0);
    assert_resets(mask, base);
    #(low_ns * 1.0);
    release_resets(mask);
  endtask

  // Placed to the picosecond, and released without waiting for clk_smp
  task automatic pulse_exact(input int mask, input int delay_ps, input int low_ps, input int base);
    #(delay_ps / 1000.0);
    assert_resets(mask, base);
    #(low_ps / 1000.0);
    if (mask[0]) rst_n = 1'b1;
    if (mask[1]) smp_rst_n = 1'b1;
  endtask

  // SPI
  task automatic frame_open();
    if (spi_miso !== 1'b0) fail("spi_miso not 0 while spi_csn is high");
    spi_csn = 1'b0;
  endtask

  // With flags bit 0, spi_csn rises together with the last falling edge, 25 ns after the last bit.
  task automatic spi_write(input int address, input int flags, input int edges);
    logic [15:0] word;
    logic        value;
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      if (edge_index == 1) begin
        value = 1'b1;
      end else if (edge_index <= 16) begin
        value = address[16 - edge_index];
      end else begin
        word = cmd_mem[pc + 1 + (edge_index - 17) / 16][15:0];
        value = word[15 - (edge_index - 17) % 16];
      end
      if (edge_index == 1) frame_open();
      spi_mosi = value;
      #(SPI_HALF_NS);
      clk_spi = 1'b1;
      #(SPI_HALF_NS);
      clk_spi = 1'b0;
      if (edge_index == edges && flags[0]) spi_csn = 1'b1;
    end
    if (!flags[0]) begin
      #(SPI_HALF_NS);
      spi_csn = 1'b1;
    end
    spi_mosi = 1'b0;
    #(FRAME_GAP_NS);
  endtask

  task automatic spi_read(input int address, input int edges, output logic [15:0] value);
    logic miso;
    value = 16'h0000;
    frame_open();
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      if (edge_index >= 2 && edge_index <= 16) spi_mosi = address[16 - edge_index];
      else spi_mosi = 1'b0;
      #(SPI_HALF_NS);
      miso = spi_miso;
      if (edge_index >= 17 && edge_index <= 24 && miso !== 1'b0) fail("spi_miso not 0 in the dummy cycles");
      if (edge_index >= 25 && edge_index <= 40) value = {value[14:0], miso};
      if (edge_index >= 42 && miso !== 1'b0) fail("spi_miso not 0 after edge 40");
      clk_spi = 1'b1;
      #(SPI_HALF_NS);
      clk_spi = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_csn = 1'b1;
    #(FRAME_GAP_NS);
  endtask

  task automatic do_read(input int address, input logic [15:0] expected, input logic [15:0] mask,
                         input int flags, input int tries);
    logic [15:0] value;
    int          attempt;
    attempt = 0;
    forever begin
      spi_read(address, flags[2] ? 48 : 40, value);
      attempt = attempt + 1;
      if (((value ^ expected) & mask) == 16'h0000) break;
      if (!flags[0]) begin
        fail($sformatf("read of %04h gave %04h, expected %04h under mask %04h", address, value, expected, mask));
      end
      if (attempt >= tries) begin
        fail($sformatf("poll of %04h ends at %04h, expected %04h under mask %04h", address, value, expected, mask));
      end
      #(POLL_GAP_NS);
    end
    if (flags[1] && value > sweep_max) sweep_max = value;
  endtask

  // The first word of report number is expected at its last raw sample's capture plus the lag that
  // report reference showed; the wait ends offset_ps from there
  task automatic wait_report(input int number, input int last, input int offset_ps, input int reference);
    realtime target;
    skip_unsent(number);
    wait (rpt_count > reference);
    wait (smp_ptr > last);
    target = cap_time[last] + rpt_lag[reference] + offset_ps / 1000.0;
    if (target < $realtime) fail($sformatf("place of report %0d already passed", number));
    #(target - $realtime);
  endtask

  // END OF CASE
  // Stay on after the last report long enough for a stray one from the last segment to show.
  // Reports that a soft reset may have dropped are over by the end of the commands.
  task automatic finish_case(input int timeout_ns);
    realtime deadline;
    realtime quiet;
    deadline = $realtime + timeout_ns;
    quiet = $realtime + QUIET_NS;
    while (rpt_count < rpt_total) begin
      if (may_cut(rpt_count) && rpt_words == 0) begin
        skip_unsent(rpt_count + 1);
      end else begin
        if ($realtime > deadline) fail($sformatf("%0d of %0d reports received", rpt_count, rpt_total));
        #100.0;
      end
    end
    if ($realtime < quiet) #(quiet - $realtime);
    #2000.0;
    if (rpt_words != 0) fail("report cut short");
    if (rpt_cut < cut_least) fail($sformatf("%0d reports cut short by a soft reset, expected at least %0d", rpt_cut, cut_least));
    if (rpt_cut + rpt_unsent > 0) $display("%s: %0d reports cut short, %0d not sent", test_name, rpt_cut, rpt_unsent);
    if (print_figures) begin
      $display("FIGURE sweep_cycles %0d", sweep_max);
      $display("FIGURE report_latency_cycles %0d", latency_max);
      if (sweep_max > SWEEP_LIMIT) fail($sformatf("sweep of %0d cycles", sweep_max));
    end
  endtask

  // COMMANDS
  task automatic run_commands();
    logic [127:0] command;
    int op;
    int a;
    int b;
    int c;
    int d;
    forever begin
      command = cmd_mem[pc];
      op = int'(command[127:120]);
      a = int'(command[119:96]);
      b = int'(command[95:64]);
      c = int'(command[63:32]);
      d = int'(command[31:0]);
      case (op)
        OP_SETUP: begin
          watchdog_ns = b;
          rpt_total = c;
          print_figures = d[0];
        end
        OP_RESET: begin
          if (a[9]) begin
            pulse_exact(a, b, c, d);
          end else if (a[8]) begin
            fork_mask = a;
            fork_delay = b;
            fork_low = c;
            fork_base = d;
            fork
              pulse_resets(fork_mask, fork_delay, fork_low, fork_base);
            join_none
          end else begin
            pulse_resets(a, b, c, d);
          end
        end
        OP_RESET_LOW: assert_resets(a, d);
        OP_RESET_HIGH: release_resets(a);
        OP_WRITE: begin
          spi_write(a, c, d);
          pc = pc + b;
        end
        OP_READ: do_read(a, b[15:0], b[31:16], c, d);
        OP_WAIT_PTR: wait (smp_ptr >= b);
        OP_WAIT_NS: #(b * 1.0);
        OP_WAIT_REPORT: wait_report(a, b, c, d);
        OP_SMP_CLOCK: smp_run = a[0];
        OP_END: begin
          cut_least = c;
          finish_case(b);
          return;
        end
        default: fail($sformatf("unknown command %02h", op));
      endcase
      pc = pc + 1;
    end
  endtask

  // CASES
  // A run may name several cases, test=NAME,NAME, which follow one another in one simulation
  function automatic void split_list(input string text, ref string names [$]);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  task automatic load_case(input string name);
    test_name = name;
    for (int i = 0; i < CMD_WORDS; i++) cmd_mem[i] = '0;
    $readmemh({"tests/cases/", test_name, "/cmd.hex"}, cmd_mem);
    $readmemh({"tests/cases/", test_name, "/smp.hex"}, smp_mem);
    $readmemh({"tests/cases/", test_name, "/rpt.hex"}, rpt_mem);
    if (cmd_mem[0][127:120] != OP_SETUP[7:0]) fail({"no test case for ", test_name});
    pc = 0;
    rpt_count = 0;
    rpt_cut = 0;
    rpt_unsent = 0;
    latency_max = 0;
    sweep_max = 0;
  endtask

  // A later case starts with both resets low, at a time when both clocks are back in their phase
  // of time zero, since the model times its pins to the clock edges
  task automatic next_case();
    real smp_period;
    real cycles;
    real error;
    realtime period;
    assert_resets(MASK_RST_N | MASK_SMP_RST_N, 0);
    smp_run = 1'b1;
    smp_edges = 0;
    smp_ptr = 0;
    smp_period = 2.0 * SMP_HALF_NS;
    period = 0.0;
    for (int k = 1; k <= 100000 && period == 0.0; k++) begin
      cycles = k * smp_period / core_period_ns;
      error = cycles - $floor(cycles + 0.5);
      if (error * error < 1.0e-12) period = k * smp_period;
    end
    if (period == 0.0) fail("clk_core and clk_smp share no period");
    case_start = period * ($floor($realtime / period) + 1.0);
    #(case_start - $realtime);
  endtask

  initial begin
    string names [$];
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.51;
    split_list(test_list, names);
    load_case(names[0]);
    fork
      run_core_clock();
      run_sample_clock();
      run_sample_restart();
      run_watchdog();
      run_report_monitor();
    join_none
    foreach (names[index]) begin
      if (index > 0) begin
        next_case();
        load_case(names[index]);
      end
      run_commands();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
