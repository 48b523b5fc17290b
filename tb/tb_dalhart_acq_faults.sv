`timescale 1ns/1ps

// FAULT TABLE
package sram_fault_pkg;

  typedef enum int {FAULT_NONE, FAULT_STUCK, FAULT_COUPLING, FAULT_DECODER, FAULT_PORT_B} fault_kind_t;

  typedef struct {
    fault_kind_t kind;
    string       macro;
    int          word;
    int          other;
    int          bit_index;
    bit          value;
  } fault_t;

  int chosen_count = 0;

  // A run names its macro by the part of the instance path that no other macro holds. The
  // decoder fault drops address bit 8, so word and other share one row.
  function automatic fault_t fault_of_run(input string test_name);
    fault_t fault;
    fault = '{FAULT_NONE, "", 0, 0, 0, 1'b0};
    case (test_name)
      "bist_stuck":    fault = '{FAULT_STUCK,    "u_code_gen.g_mem[2].",            9'h0a5, 0,      37, 1'b1};
      "bist_coupling": fault = '{FAULT_COUPLING, "u_combiner.g_pair[1].",           9'h13c, 9'h13d, 9,  1'b1};
      "bist_decoder":  fault = '{FAULT_DECODER,  "u_combiner.g_channel[0].u_data_", 9'h044, 9'h144, 0,  1'b0};
      "bist_port_b":   fault = '{FAULT_PORT_B,   "u_combiner.g_channel[3].u_data_", 0,      0,      5,  1'b1};
      default: ;
    endcase
    return fault;
  endfunction

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0) return 1'b0;
    for (int at = 0; at + part.len() <= text.len(); at++) begin
      if (text.substr(at, at + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage

// PLANTED WINDOW
// Open from the first rise of BIST_EN to its fall. Edges at time zero are left out, since a
// random start may show one there before reset has acted.
module sram_fault_window (
  input  wire bist_en,
  output bit  open
);

  int runs = 0;

  always @(posedge bist_en) if ($realtime > 0.0) runs = runs + 1;

  always @(bist_en or runs) open = (bist_en === 1'b1) && (runs == 1);

endmodule

// SINGLE-PORT MODEL
module sram_fault_sp #(
  parameter int ADDR_WIDTH = 9
) (
  input wire                  clk,
  input wire                  bist_en,
  input wire                  men,
  input wire                  wen,
  input wire [ADDR_WIDTH-1:0] addr
);

  import sram_fault_pkg::*;

  fault_t fault;
  bit     chosen;
  bit     open;
  bit     wrote_word;
  bit     wrote_other;
  string  test_name;

  sram_fault_window u_window (.bist_en(bist_en), .open(open));

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    fault = fault_of_run(test_name);
    chosen = contains($sformatf("%m"), fault.macro);
    if (chosen) chosen_count = chosen_count + 1;
  end

  // Writes are taken on the model's own edge and the cells are disturbed half a cycle later,
  // after the model's own update and before the next read
  always @(posedge clk) begin
    wrote_word  <= men && wen && addr == fault.word[ADDR_WIDTH-1:0];
    wrote_other <= men && wen && addr == fault.other[ADDR_WIDTH-1:0];
  end

  always @(negedge clk) begin
    if (chosen && open) begin
      case (fault.kind)
        FAULT_STUCK:
          SRAM_1P_behavioral_bm_bist.memory[fault.word][fault.bit_index] = fault.value;
        FAULT_COUPLING:
          if (wrote_word) SRAM_1P_behavioral_bm_bist.memory[fault.other][fault.bit_index] = fault.value;
        FAULT_DECODER: begin
          if (wrote_word) SRAM_1P_behavioral_bm_bist.memory[fault.other] = SRAM_1P_behavioral_bm_bist.memory[fault.word];
          if (wrote_other) SRAM_1P_behavioral_bm_bist.memory[fault.word] = SRAM_1P_behavioral_bm_bist.memory[fault.other];
        end
        default: ;
      endcase
    end
  end

endmodule

// TWO-PORT MODEL
module sram_fault_dp #(
  parameter int ADDR_WIDTH = 9
) (
  input wire                  clk,
  input wire                  bist_en,
  input wire                  a_men,
  input wire                  a_wen,
  input wire [ADDR_WIDTH-1:0] a_addr,
  input wire                  b_men,
  input wire                  b_wen,
  input wire [ADDR_WIDTH-1:0] b_addr
);

  import sram_fault_pkg::*;

  fault_t fault;
  bit     chosen;
  bit     open;
  bit     wrote_word;
  bit     wrote_other;
  string  test_name;

  sram_fault_window u_window (.bist_en(bist_en), .open(open));

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    fault = fault_of_run(test_name);
    chosen = contains($sformatf("%m"), fault.macro);
    if (chosen) chosen_count = chosen_count + 1;
  end

  always @(posedge clk) begin
    wrote_word  <= (a_men && a_wen && a_addr == fault.word[ADDR_WIDTH-1:0]) ||
                   (b_men && b_wen && b_addr == fault.word[ADDR_WIDTH-1:0]);
    wrote_other <= (a_men && a_wen && a_addr == fault.other[ADDR_WIDTH-1:0]) ||
                   (b_men && b_wen && b_addr == fault.other[ADDR_WIDTH-1:0]);
  end

  // A port B read path fault leaves the cells and port A alone
  always @(negedge clk) begin
    if (chosen && open) begin
      case (fault.kind)
        FAULT_STUCK:
          SRAM_2P_behavioral_bm_bist.mem_arr[fault.word][fault.bit_index] = fault.value;
        FAULT_COUPLING:
          if (wrote_word) SRAM_2P_behavioral_bm_bist.mem_arr[fault.other][fault.bit_index] = fault.value;
        FAULT_DECODER: begin
          if (wrote_word) SRAM_2P_behavioral_bm_bist.mem_arr[fault.other] = SRAM_2P_behavioral_bm_bist.mem_arr[fault.word];
          if (wrote_other) SRAM_2P_behavioral_bm_bist.mem_arr[fault.word] = SRAM_2P_behavioral_bm_bist.mem_arr[fault.other];
        end
        FAULT_PORT_B:
          SRAM_2P_behavioral_bm_bist.dr_b_r[fault.bit_index] = fault.value;
        default: ;
      endcase
    end
  end

endmodule

// BENCH
module tb_dalhart_acq_faults;

  import sram_fault_pkg::*;

  tb_dalhart_acq bench ();

  // A fault run whose macro name matches no instance, or several, would test nothing
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    #1.0;
    if (fault_of_run(test_name).kind != FAULT_NONE && chosen_count != 1) begin
      $display("BENCH FAIL fault of %s planted in %0d macros", test_name, chosen_count);
      $finish;
    end
  end

  // The fault logic goes into every instance of the kit's models by bind and reaches their
  // arrays by upward reference. A path from here would not resolve in the mutant runs, which
  // simulate a flattened copy of the design with other instance names.
  bind SRAM_1P_behavioral_bm_bist sram_fault_sp #(
    .ADDR_WIDTH (P_ADDR_WIDTH)
  ) u_fault (
    .clk     (CLK_MUX),
    .bist_en (A_BIST_EN),
    .men     (MEN_MUX),
    .wen     (WEN_MUX),
    .addr    (ADDR_MUX)
  );

  bind SRAM_2P_behavioral_bm_bist sram_fault_dp #(
    .ADDR_WIDTH (P_ADDR_WIDTH)
  ) u_fault (
    .clk     (A_CLK_MUX),
    .bist_en (A_BIST_EN),
    .a_men   (A_MEN_MUX),
    .a_wen   (A_WEN_MUX),
    .a_addr  (A_ADDR_MUX),
    .b_men   (B_MEN_MUX),
    .b_wen   (B_WEN_MUX),
    .b_addr  (B_ADDR_MUX)
  );

endmodule
