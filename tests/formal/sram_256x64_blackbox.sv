// Bank memory wrapper as a black box, so that both banks in the proof share its pins
(* blackbox *)
module sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
endmodule
