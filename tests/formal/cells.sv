// Formal models of the kit cells and SRAM macros that the RTL instantiates.

// KIT CELLS
module sg13g2_and2_1 (
  output logic X,
  input  logic A,
  input  logic B
);

  assign X = A & B;

endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_q;

endmodule

// SRAM MACROS
// The macros are cut out: A_DOUT is left undriven, so the proof script turns it into a free value
// in every cycle, and the miter ties the two copies' read data together while it asserts that their
// pins are equal. pins gathers every input but the clocks.
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  (* keep *) logic [87:0] pins;

  assign pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
                 A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  (* keep *) logic [153:0] pins;

  assign pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
                 A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  (* keep *) logic [281:0] pins;

  assign pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
                 A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

endmodule
