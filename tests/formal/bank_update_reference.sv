// Sum bank as built before the conditional-sum adder, with a plain carry chain; reference for the add proof
// An update reads in cycle t, registers the read data at the memory pins in t+1, and adds
// and writes in t+2. An entry of the first frame of an interval writes its bin instead of
// adding it, so a buffer needs no clear pass.
module bank_update_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_load,
  input  logic [7:0]  issue_addr,
  input  logic [31:0] issue_data,
  input  logic        issue_write,
  input  logic        issue_first,
  input  logic        update_read,
  input  logic        gather_read,
  input  logic [7:0]  gather_addr,
  output logic [63:0] read_data
);

  logic [7:0]  entry_addr;
  logic [31:0] entry_data;
  logic        entry_write;
  logic        entry_first;

  logic        stage1_valid;
  logic [7:0]  stage1_addr;
  logic [31:0] stage1_data;
  logic        stage1_first;
  logic        stage2_valid;
  logic [7:0]  stage2_addr;
  logic [31:0] stage2_data;
  logic        stage2_first;

  logic        memory_read;
  logic        memory_write;
  logic        memory_enable;
  logic [7:0]  memory_addr;
  logic [63:0] memory_rdata;
  logic [31:0] sum_real;
  logic [31:0] sum_imag;

  // The add of the read data to the write pins has one cycle and cannot be pipelined. The
  // upper half of the sum is picked from three precomputed values by the lower carry and
  // the bin sign, so only a 16-bit carry chain and one select stand in the path.
  function automatic logic [31:0] add_bin(input logic [31:0] sum, input logic [15:0] value);
    logic [16:0] low;
    logic [15:0] high;
    low = {1'b0, sum[15:0]} + {1'b0, value};
    case ({low[16], value[15]})
      2'b10:   high = sum[31:16] + 16'd1;
      2'b01:   high = sum[31:16] - 16'd1;
      default: high = sum[31:16];
    endcase
    return {high, low[15:0]};
  endfunction

  // issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry_write <= 1'b0;
    else if (issue_load)
      entry_write <= issue_write;
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      entry_addr <= issue_addr;
      entry_data <= issue_data;
      entry_first <= issue_first;
    end
  end

  // update pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= update_read & entry_write;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_addr <= entry_addr;
    stage1_data <= entry_data;
    stage1_first <= entry_first;
    stage2_addr <= stage1_addr;
    stage2_data <= stage1_data;
    stage2_first <= stage1_first;
  end

  // memory port
  assign memory_read = (update_read & entry_write) | gather_read;
  assign memory_write = stage2_valid;
  assign memory_enable = memory_read | memory_write;

  always_comb begin
    if (stage2_valid)
      memory_addr = stage2_addr;
    else if (gather_read)
      memory_addr = gather_addr;
    else
      memory_addr = entry_addr;
  end

  // Read data goes straight into a flop at the pins, loaded every cycle, because clock to
  // data of the macro leaves little more than a wire for this path.
  always_ff @(posedge clk)
    read_data <= memory_rdata;

  // add and write back
  always_comb begin
    sum_real = add_bin(read_data[63:32], stage2_data[31:16]);
    sum_imag = add_bin(read_data[31:0], stage2_data[15:0]);
    if (stage2_first) begin
      sum_real = {{16{stage2_data[31]}}, stage2_data[31:16]};
      sum_imag = {{16{stage2_data[15]}}, stage2_data[15:0]};
    end
  end

  sram_256x64 u_sram (
    .clk    (clk),
    .enable (memory_enable),
    .write  (memory_write),
    .read   (memory_read),
    .addr   (memory_addr),
    .wdata  ({sum_real, sum_imag}),
    .rdata  (memory_rdata)
  );

endmodule
