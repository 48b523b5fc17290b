// Report queue and east output registers with the forwarded report clock.
module rpt_port (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        rst_dp_n,
  input  wire        dp_release,
  input  wire        test_mode,
  input  wire        rpt_push,
  input  wire [15:0] rpt_word,
  output reg         rpt_room,
  output wire        clk_rpt,
  output reg         rpt_valid,
  output reg  [15:0] rpt_data
);

  // FORWARDED CLOCK
  reg clk_rpt_q;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clk_rpt_q <= 1'b0;
    end else begin
      clk_rpt_q <= ~clk_rpt_q;
    end
  end

  assign clk_rpt = clk_rpt_q;

  // QUEUE
  // Words become visible only when the fourth word of their report is in, so a report always leaves on consecutive clk_rpt periods
  reg [255:0] queue;
  reg [4:0]   write_ptr;
  reg [4:0]   commit_ptr;
  reg [4:0]   read_ptr;
  reg         stage_valid;
  reg [15:0]  stage_data;

  wire [4:0] used       = write_ptr - read_ptr;
  wire       push       = rpt_push & (used != 5'd16);
  wire       pop        = ~clk_rpt_q & (read_ptr != commit_ptr);
  wire [4:0] write_next = write_ptr + {4'd0, push};
  wire [4:0] read_next  = read_ptr + {4'd0, pop};
  wire [4:0] used_next  = write_next - read_next;

  // Word select of the write, one 16-bit field of the queue
  reg [255:0] write_mask;
  integer     slot;

  always @(*) begin
    for (slot = 0; slot < 16; slot = slot + 1) begin
      write_mask[16*slot +: 16] = {16{write_ptr[3:0] == slot}};
    end
  end

  always @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      queue       <= 256'd0;
      write_ptr   <= 5'd0;
      commit_ptr  <= 5'd0;
      read_ptr    <= 5'd0;
      rpt_room    <= 1'b0;
      stage_valid <= 1'b0;
      stage_data  <= 16'd0;
    end else begin
      if (push) begin
        queue <= (queue & ~write_mask) | ({16{rpt_word}} & write_mask);
        if (write_ptr[1:0] == 2'd3) begin
          commit_ptr <= write_next;
        end
      end
      write_ptr <= write_next;
      read_ptr  <= read_next;
      rpt_room  <= (used_next <= 5'd12);

      // Stage loads as clk_rpt rises and holds for the whole clk_rpt period
      if (~clk_rpt_q) begin
        stage_valid <= pop;
        stage_data  <= pop ? queue[16*read_ptr[3:0] +: 16] : 16'd0;
      end
    end
  end

  // OUTPUT REGISTERS
  // Falling edge launch puts the data half a core period after clk_rpt rises.
  // In test mode the registers take the rising edge, so scan chains shift on
  // one edge throughout.
  wire clk_core_n = ~clk_core;
  wire clk_launch;

  clk_mux u_launch_mux (
    .clk_func    (clk_core_n),
    .clk_test    (clk_core),
    .select_test (test_mode),
    .clk_out     (clk_launch)
  );

  // A soft reset reaches the pins as data at the next launch edge, never off it.
  // dp_release masks the stage while its asynchronous clear settles.
  always @(posedge clk_launch or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rpt_valid <= 1'b0;
      rpt_data  <= 16'd0;
    end else if (clk_rpt_q) begin
      rpt_valid <= stage_valid & dp_release;
      rpt_data  <= stage_data & {16{dp_release}};
    end
  end

endmodule
