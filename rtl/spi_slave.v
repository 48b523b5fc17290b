// SPI mode 0 slave with write and read crossings into the core clock.
module spi_slave (
  input  wire        clk_spi,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        clk_core,
  input  wire        rst_core_n,
  output reg         wr_valid,
  output reg  [14:0] wr_addr,
  output reg  [15:0] wr_data,
  output reg         rd_req,
  output reg  [14:0] rd_addr,
  input  wire        rd_ack,
  input  wire [15:0] rd_data
);

  // FRAME ENABLE
  // After rst_n the shift logic waits until spi_csn has been seen high, so a frame cut by rst_n is ignored to its end
  wire csn_sync;
  reg  frame_ready;

  sync_bit u_sync_csn (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (spi_csn),
    .q     (csn_sync)
  );

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_ready <= 1'b0;
    end else if (csn_sync) begin
      frame_ready <= 1'b1;
    end
  end

  wire shift_rst_n = test_mode ? rst_n : (rst_n & frame_ready & ~spi_csn);

  // SHIFT LOGIC
  reg  [5:0]  bit_count;   // bits received in this frame
  reg         frame_write;
  reg  [14:0] frame_addr;
  reg  [14:0] data_shift;
  reg  [15:0] miso_shift;

  wire        ack_sync;
  reg         rd_toggle;
  reg  [15:0] rd_word;

  wire        addr_done  = (bit_count == 6'd15);
  wire        word_done  = frame_write & (bit_count == 6'd31);
  wire        read_start = ~frame_write & addr_done;
  wire        read_load  = ~frame_write & (bit_count == 6'd23);
  wire [14:0] addr_full  = {frame_addr[13:0], spi_mosi};

  always @(posedge clk_spi or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count   <= 6'd0;
      frame_write <= 1'b0;
      frame_addr  <= 15'd0;
      data_shift  <= 15'd0;
      miso_shift  <= 16'd0;
    end else begin
      if (word_done) begin
        bit_count <= 6'd16;
      end else if (bit_count != 6'd40) begin
        bit_count <= bit_count + 6'd1;
      end

      if (bit_count == 6'd0) begin
        frame_write <= spi_mosi;
      end

      if (bit_count != 6'd0 && bit_count <= 6'd15) begin
        frame_addr <= addr_full;
      end else if (word_done) begin
        frame_addr <= frame_addr + 15'd1;
      end

      data_shift <= {data_shift[13:0], spi_mosi};

      // A read answer that has not arrived by edge 24 returns 0
      if (read_load) begin
        miso_shift <= (ack_sync == rd_toggle) ? rd_word : 16'd0;
      end else begin
        miso_shift <= {miso_shift[14:0], 1'b0};
      end
    end
  end

  assign spi_miso = miso_shift[15];

  // CROSSING REGISTERS
  // Reset by rst_n only, so a word whose last bit is in survives spi_csn rising
  reg         wr_toggle;
  reg  [14:0] hold_wr_addr;
  reg  [15:0] hold_wr_data;
  reg  [14:0] hold_rd_addr;

  always @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle    <= 1'b0;
      hold_wr_addr <= 15'd0;
      hold_wr_data <= 16'd0;
      rd_toggle    <= 1'b0;
      hold_rd_addr <= 15'd0;
    end else begin
      if (word_done) begin
        wr_toggle    <= ~wr_toggle;
        hold_wr_addr <= frame_addr;
        hold_wr_data <= {data_shift, spi_mosi};
      end
      if (read_start) begin
        rd_toggle    <= ~rd_toggle;
        hold_rd_addr <= addr_full;
      end
    end
  end

  // CORE SIDE
  wire wr_sync;
  wire rd_sync;
  reg  wr_seen;
  reg  rd_seen;
  reg  ack_level;

  sync_bit u_sync_wr (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (wr_toggle),
    .q     (wr_sync)
  );

  sync_bit u_sync_rd (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rd_toggle),
    .q     (rd_sync)
  );

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_seen   <= 1'b0;
      wr_valid  <= 1'b0;
      wr_addr   <= 15'd0;
      wr_data   <= 16'd0;
      rd_seen   <= 1'b0;
      rd_req    <= 1'b0;
      rd_addr   <= 15'd0;
      rd_word   <= 16'd0;
      ack_level <= 1'b0;
    end else begin
      wr_seen  <= wr_sync;
      wr_valid <= wr_sync ^ wr_seen;
      if (wr_sync ^ wr_seen) begin
        wr_addr <= hold_wr_addr;
        wr_data <= hold_wr_data;
      end

      rd_seen <= rd_sync;
      rd_req  <= rd_sync ^ rd_seen;
      if (rd_sync ^ rd_seen) begin
        rd_addr <= hold_rd_addr;
      end

      if (rd_ack) begin
        rd_word   <= rd_data;
        ack_level <= rd_seen;
      end
    end
  end

  // READ ANSWER
  sync_bit u_sync_ack (
    .clk   (clk_spi),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

endmodule
