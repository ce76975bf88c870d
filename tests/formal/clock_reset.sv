// Core clock and FFT reset of the miter, on the solver's own clock. Read with
// read_verilog -formal, since the other frontend has no $global_clock.
//
// The clock toggles on every solver step. rst_n is free except that it is low
// in the first step, and that it rises only in a step where the clock falls,
// after it has been low through a low phase and the rising edge that ends it.
// That is a release just after a rising edge from a synchronizer, with the
// reset held across at least one whole edge. With STRAIGHT_RUN the reset ends
// at the first step it may, and never comes back.
module clock_reset (
  output reg  clk,
  output wire rst_n
);

  (* anyseq *) wire rst_n_free;
  reg  rst_n_last;
  reg  held_last;
  wire held;

  initial begin
    clk = 1'b0;
    rst_n_last = 1'b0;
    held_last = 1'b0;
  end

`ifdef STRAIGHT_RUN
  assign rst_n = rst_n_last || held_last;
`else
  assign rst_n = rst_n_free;
`endif
  assign held = !rst_n && (held_last || (clk && !rst_n_last));

  always @($global_clock) begin
    clk <= !clk;
    rst_n_last <= rst_n;
    held_last <= held;
  end

  always @* begin
    if (rst_n && !rst_n_last) begin
      assume (!clk && held_last);
    end
  end


endmodule
