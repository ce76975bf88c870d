// Kit cells of the FFT, as the proofs see them

// Latch-based clock gate, the latch open while CLK is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule

// Delay memory of the FFT. Only data passes through it, and the proofs follow
// the data with fft_taint instead, so its output is left free.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  (* anyseq *) logic [63:0] free_data;

  assign A_DOUT = free_data;

endmodule
