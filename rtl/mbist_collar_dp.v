// BIST collar of one two-port SRAM: pin drive of both ports, enable guard and local compare.
module mbist_collar_dp (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [17:0] bist_bus,
  input  wire        func_a_men,
  input  wire        func_b_men,
  output wire        sram_a_men,
  output wire        sram_b_men,
  output wire        sram_bist_en,
  output wire        sram_a_bist_men,
  output wire        sram_a_bist_wen,
  output wire        sram_a_bist_ren,
  output wire [8:0]  sram_a_bist_addr,
  output wire [31:0] sram_a_bist_din,
  output wire [31:0] sram_a_bist_bm,
  output wire        sram_b_bist_men,
  output wire        sram_b_bist_wen,
  output wire        sram_b_bist_ren,
  output wire [8:0]  sram_b_bist_addr,
  output wire [31:0] sram_b_bist_din,
  output wire [31:0] sram_b_bist_bm,
  input  wire [31:0] sram_a_dout,
  input  wire [31:0] sram_b_dout,
  output reg         fail
);

  // BUS FIELDS
  wire [8:0] bus_addr   = bist_bus[8:0];
  wire       bus_write  = bist_bus[9];
  wire       bus_read   = bist_bus[10];
  wire       bus_data   = bist_bus[11];
  wire       bus_port_b = bist_bus[12];
  wire       bus_enable = bist_bus[13];
  wire       bus_clear  = bist_bus[14];

  // PIN REGISTERS
  reg       enable_q;
  reg       enable_prev;
  reg       access_a_q;
  reg       access_b_q;
  reg       write_q;
  reg       read_q;
  reg       data_q;
  reg [8:0] addr_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q    <= 1'b0;
      enable_prev <= 1'b0;
      access_a_q  <= 1'b0;
      access_b_q  <= 1'b0;
      write_q     <= 1'b0;
      read_q      <= 1'b0;
      data_q      <= 1'b0;
      addr_q      <= 9'd0;
    end else begin
      enable_q    <= bus_enable;
      enable_prev <= enable_q;
      access_a_q  <= (bus_write | bus_read) & ~bus_port_b;
      access_b_q  <= (bus_write | bus_read) & bus_port_b;
      write_q     <= bus_write;
      read_q      <= bus_read;
      data_q      <= bus_data;
      addr_q      <= bus_addr;
    end
  end

  // ENABLE GUARD
  // Every memory enable stays low for a cycle either side of a BIST_EN change
  wire guard = (bus_enable ^ enable_q) | (enable_prev ^ enable_q);

  assign sram_a_men       = func_a_men & ~guard;
  assign sram_b_men       = func_b_men & ~guard;
  assign sram_bist_en     = enable_q;
  assign sram_a_bist_men  = access_a_q & ~guard;
  assign sram_a_bist_wen  = write_q;
  assign sram_a_bist_ren  = read_q;
  assign sram_a_bist_addr = addr_q;
  assign sram_a_bist_din  = {32{data_q}};
  assign sram_a_bist_bm   = {32{1'b1}};
  assign sram_b_bist_men  = access_b_q & ~guard;
  assign sram_b_bist_wen  = write_q;
  assign sram_b_bist_ren  = read_q;
  assign sram_b_bist_addr = addr_q;
  assign sram_b_bist_din  = {32{data_q}};
  assign sram_b_bist_bm   = {32{1'b1}};

  // COMPARE
  // Read data appears after the reading edge, so it is registered and checked a cycle later
  reg        check_read;
  reg        check_port_b;
  reg        check_data;
  reg        compare_read;
  reg        compare_data;
  reg [31:0] dout_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read   <= 1'b0;
      check_port_b <= 1'b0;
      check_data   <= 1'b0;
      compare_read <= 1'b0;
      compare_data <= 1'b0;
      dout_q       <= 32'd0;
      fail         <= 1'b0;
    end else begin
      check_read   <= (sram_a_bist_men | sram_b_bist_men) & read_q & enable_q;
      check_port_b <= access_b_q;
      check_data   <= data_q;
      compare_read <= check_read;
      compare_data <= check_data;
      dout_q       <= check_port_b ? sram_b_dout : sram_a_dout;
      if (bus_clear) begin
        fail <= 1'b0;
      end else if (compare_read & (dout_q != {32{compare_data}})) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
