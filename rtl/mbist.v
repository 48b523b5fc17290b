// March C- controller broadcasting to the memory collars.
module mbist (
  input  wire        clk_core,
  input  wire        rst_dp_n,
  input  wire        bist_start,
  input  wire [3:0]  bist_fail_code,
  input  wire [9:0]  bist_fail_comb,
  output reg         bist_busy,
  output reg         bist_done,
  output reg         bist_fail,
  output reg  [13:0] bist_map,
  output wire [17:0] bist_bus
);

  // BUS LAYOUT, shared with the collars
  // [8:0] address, [9] write, [10] read, [11] data, [12] port B, [13] enable, [14] clear, [17:15] zero

  // PHASES
  localparam [2:0] PHASE_IDLE   = 3'd0;
  localparam [2:0] PHASE_OPEN   = 3'd1;
  localparam [2:0] PHASE_ENABLE = 3'd2;
  localparam [2:0] PHASE_MARCH  = 3'd3;
  localparam [2:0] PHASE_DRAIN  = 3'd4;
  localparam [2:0] PHASE_CLOSE  = 3'd5;

  // Gap lengths cover the clock gates opening and the collar pipelines
  localparam [3:0] OPEN_CYCLES   = 4'd7;
  localparam [3:0] ENABLE_CYCLES = 4'd3;
  localparam [3:0] DRAIN_CYCLES  = 4'd7;
  localparam [3:0] CLOSE_CYCLES  = 4'd7;

  reg [2:0] phase;
  reg [3:0] wait_count;
  reg       port_b;
  reg [2:0] element;
  reg       second_op;
  reg [8:0] step;

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  wire       two_ops   = (element != 3'd0) & (element != 3'd5);
  wire       op_read   = (element == 3'd5) | (two_ops & ~second_op);
  wire       op_data   = ((element == 3'd2) | (element == 3'd4)) ^ second_op;
  wire       op_down   = (element == 3'd3) | (element == 3'd4);
  wire [8:0] op_addr   = op_down ? ~step : step;
  wire       last_op   = (element == 3'd5) & (step == 9'd511);
  wire       wait_done = (wait_count == 4'd0);

  // CONTROL
  always @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      phase      <= PHASE_IDLE;
      wait_count <= 4'd0;
      port_b     <= 1'b0;
      element    <= 3'd0;
      second_op  <= 1'b0;
      step       <= 9'd0;
      bist_busy  <= 1'b0;
      bist_done  <= 1'b0;
      bist_fail  <= 1'b0;
      bist_map   <= 14'd0;
    end else begin
      bist_done <= 1'b0;
      if (~wait_done) begin
        wait_count <= wait_count - 4'd1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (bist_start) begin
            phase      <= PHASE_OPEN;
            wait_count <= OPEN_CYCLES;
            bist_busy  <= 1'b1;
            bist_fail  <= 1'b0;
            bist_map   <= 14'd0;
            port_b     <= 1'b0;
            element    <= 3'd0;
            second_op  <= 1'b0;
            step       <= 9'd0;
          end
        end

        PHASE_OPEN: begin
          if (wait_done) begin
            phase      <= PHASE_ENABLE;
            wait_count <= ENABLE_CYCLES;
          end
        end

        PHASE_ENABLE: begin
          if (wait_done) begin
            phase <= PHASE_MARCH;
          end
        end

        PHASE_MARCH: begin
          if (two_ops & ~second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            step      <= step + 9'd1;
            if (step == 9'd511) begin
              element <= element + 3'd1;
            end
            if (last_op) begin
              element <= 3'd0;
              port_b  <= 1'b1;
              if (port_b) begin
                phase      <= PHASE_DRAIN;
                wait_count <= DRAIN_CYCLES;
              end
            end
          end
        end

        PHASE_DRAIN: begin
          if (wait_done) begin
            phase      <= PHASE_CLOSE;
            wait_count <= CLOSE_CYCLES;
          end
        end

        PHASE_CLOSE: begin
          if (wait_done) begin
            phase     <= PHASE_IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
            bist_map  <= {bist_fail_comb, bist_fail_code};
            bist_fail <= |{bist_fail_comb, bist_fail_code};
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // BUS REGISTER
  reg       bus_clear;
  reg       bus_enable;
  reg       bus_port_b;
  reg       bus_data;
  reg       bus_read;
  reg       bus_write;
  reg [8:0] bus_addr;

  wire marching = (phase == PHASE_MARCH);

  always @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      bus_clear  <= 1'b0;
      bus_enable <= 1'b0;
      bus_port_b <= 1'b0;
      bus_data   <= 1'b0;
      bus_read   <= 1'b0;
      bus_write  <= 1'b0;
      bus_addr   <= 9'd0;
    end else begin
      bus_clear  <= (phase == PHASE_OPEN);
      bus_enable <= (phase == PHASE_ENABLE) | marching | (phase == PHASE_DRAIN);
      bus_port_b <= port_b;
      bus_data   <= marching & op_data;
      bus_read   <= marching & op_read;
      bus_write  <= marching & ~op_read;
      bus_addr   <= marching ? op_addr : 9'd0;
    end
  end

  assign bist_bus = {3'b000, bus_clear, bus_enable, bus_port_b, bus_data, bus_read, bus_write, bus_addr};

endmodule
