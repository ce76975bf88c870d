// Word-level difference tracking for the FFT data path from stage 3 on.
// Each bit stands for one 32-bit data register (or delay line place) and is
// set when the two designs of the miter may hold different values there. The
// rules follow fft_butterfly, flop_delay and twiddle_multiply: a register
// whose sources all agree, selected by control that agrees, agrees too.

// Butterfly with its flop delay line
module taint_stage #(
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic in_taint,
  input  logic second_a,
  input  logic second_b,
  input  logic rotate_a,
  input  logic rotate_b,
  output logic out_taint
);

  logic [DEPTH-1:0] line_taint = '0;
  logic             delay_out_taint;
  logic             delay_in_taint;
  logic             split;
  logic             combined_taint;

  initial out_taint = 1'b0;

  assign delay_out_taint = line_taint[DEPTH-1];
  assign split = second_a != second_b;
  assign combined_taint = in_taint | delay_out_taint | (rotate_a != rotate_b);
  assign delay_in_taint = split | (second_a ? combined_taint : in_taint);

  always_ff @(posedge clk) begin
    out_taint <= split | (second_a ? combined_taint : delay_out_taint);
    line_taint[0] <= delay_in_taint;
    for (int i = 1; i < DEPTH; i++) begin
      line_taint[i] <= line_taint[i - 1];
    end
  end

endmodule

// Twiddle multiplier: operands and twiddle, products, rounded sum
module taint_twiddle (
  input  logic       clk,
  input  logic       in_taint,
  input  logic [7:0] exponent_a,
  input  logic [7:0] exponent_b,
  output logic       out_taint
);

  logic operand_taint = 1'b0;
  logic product_taint = 1'b0;

  initial out_taint = 1'b0;

  always_ff @(posedge clk) begin
    operand_taint <= in_taint | (exponent_a != exponent_b);
    product_taint <= operand_taint;
    out_taint <= product_taint;
  end

endmodule
