// Miter of fft256 and fft256_mutant, the same FFT with one mutated instance.
//
// The partition's outputs that the mutants can reach are the bin_* outputs of
// u_fft, taken straight from fft256. lane_ready and fifo_ovf come from the lane
// FIFO, which reads nothing of the FFT. The proof therefore runs on fft256 with
// the inputs rx_channel gives it, and those are free here except for what
// rx_channel guarantees: sample_valid and sample_restart are pop_q and
// restart_q, registers on core_clk under the same reset, scan_en is low
// (functional mode), and rst_n (lane_rst_n) falls at any time but rises only
// just after a rising core_clk edge, having been low across a whole rising
// edge. Both chip and lane reset meet that, through the top's reset
// synchronizer and the registered lane reset bit.
//
// Both designs start in an unknown state with rst_n low in the first step. The
// reset flops clear at once and the other control registers start free. The
// data registers are taken to start equal in both designs (fft_taint starts
// clear), as for two copies of one chip in one state. The proof thus covers
// any state a reset can hit.
//
// The data path is cut. No control register reads a data register, and the
// delay memories are left free. What the mutants could change in bin_data
// follows from the control signals that steer the data: the step clock, the
// block half and rotation of each butterfly, the twiddle exponent and the
// memory phase and address. Up to stage 3 those must agree in both designs,
// which is asserted below, so the data entering stage 3 agrees. From stage 3
// on, fft_taint tracks which data registers may differ, and bin_data must not
// be one of them when bin_valid is high. Mutants that cannot reach the data
// are run without TRACK_DATA, and then the steering must agree in every stage.
//
// The helper assertions from SAME_CONTROL on are there for the induction and
// are proved with the rest. None of them is assumed. STRAIGHT_RUN replaces the
// free inputs by one run (a single reset released as early as allowed, a pop
// every cycle, no restart) for failing cases that are too deep to search.
// Fixing the inputs can hide a failure but never produce one.
module fft_miter;

  // Core clock, two solver steps per cycle, and reset
  logic clk;
  logic rst_n;

  clock_reset u_clock_reset (
    .clk   (clk),
    .rst_n (rst_n)
  );

  // Pop registers of rx_channel
`ifdef STRAIGHT_RUN
  wire lane_pop = 1'b1;
  wire frame_restart = 1'b0;
`else
  (* anyseq *) logic        lane_pop;
  (* anyseq *) logic        frame_restart;
`endif
  (* anyseq *) logic [13:0] sample;
  logic pop_q;
  logic restart_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      pop_q <= lane_pop;
      restart_q <= lane_pop & frame_restart;
    end
  end

  // Designs
  logic        valid_a;
  logic        first_a;
  logic        restart_a;
  logic [7:0]  pos_a;
  logic [31:0] data_a;
  logic        valid_b;
  logic        first_b;
  logic        restart_b;
  logic [7:0]  pos_b;
  logic [31:0] data_b;

  fft256 u_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .sample_valid   (pop_q),
    .sample         (sample),
    .sample_restart (restart_q),
    .bin_valid      (valid_a),
    .bin_first      (first_a),
    .bin_restart    (restart_a),
    .bin_pos        (pos_a),
    .bin_data       (data_a)
  );

  fft256_mutant u_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .sample_valid   (pop_q),
    .sample         (sample),
    .sample_restart (restart_q),
    .bin_valid      (valid_b),
    .bin_first      (first_b),
    .bin_restart    (restart_b),
    .bin_pos        (pos_b),
    .bin_data       (data_b)
  );

  logic step_clk;

  assign step_clk = u_a.step_clk;

`ifdef TRACK_DATA
  // Data differences from stage 3 on
  logic stage3_taint;
  logic stage4_taint;
  logic twiddle2_taint;
  logic stage5_taint;
  logic stage6_taint;
  logic twiddle3_taint;
  logic stage7_taint;
  logic bin_taint;

  taint_stage #(.DEPTH(32)) u_stage3 (
    .clk       (step_clk),
    .in_taint  (1'b0),
    .second_a  (u_a.u_stage3.second),
    .second_b  (u_b.u_stage3.second),
    .rotate_a  (u_a.u_stage3.rotate),
    .rotate_b  (u_b.u_stage3.rotate),
    .out_taint (stage3_taint)
  );

  taint_stage #(.DEPTH(16)) u_stage4 (
    .clk       (step_clk),
    .in_taint  (stage3_taint),
    .second_a  (u_a.u_stage4.second),
    .second_b  (u_b.u_stage4.second),
    .rotate_a  (u_a.u_stage4.rotate),
    .rotate_b  (u_b.u_stage4.rotate),
    .out_taint (stage4_taint)
  );

  taint_twiddle u_twiddle2 (
    .clk        (step_clk),
    .in_taint   (stage4_taint),
    .exponent_a (u_a.u_twiddle2.exponent),
    .exponent_b (u_b.u_twiddle2.exponent),
    .out_taint  (twiddle2_taint)
  );

  taint_stage #(.DEPTH(8)) u_stage5 (
    .clk       (step_clk),
    .in_taint  (twiddle2_taint),
    .second_a  (u_a.u_stage5.second),
    .second_b  (u_b.u_stage5.second),
    .rotate_a  (u_a.u_stage5.rotate),
    .rotate_b  (u_b.u_stage5.rotate),
    .out_taint (stage5_taint)
  );

  taint_stage #(.DEPTH(4)) u_stage6 (
    .clk       (step_clk),
    .in_taint  (stage5_taint),
    .second_a  (u_a.u_stage6.second),
    .second_b  (u_b.u_stage6.second),
    .rotate_a  (u_a.u_stage6.rotate),
    .rotate_b  (u_b.u_stage6.rotate),
    .out_taint (stage6_taint)
  );

  taint_twiddle u_twiddle3 (
    .clk        (step_clk),
    .in_taint   (stage6_taint),
    .exponent_a (u_a.u_twiddle3.exponent),
    .exponent_b (u_b.u_twiddle3.exponent),
    .out_taint  (twiddle3_taint)
  );

  taint_stage #(.DEPTH(2)) u_stage7 (
    .clk       (step_clk),
    .in_taint  (twiddle3_taint),
    .second_a  (u_a.u_stage7.second),
    .second_b  (u_b.u_stage7.second),
    .rotate_a  (u_a.u_stage7.rotate),
    .rotate_b  (u_b.u_stage7.rotate),
    .out_taint (stage7_taint)
  );

  taint_stage #(.DEPTH(1)) u_stage8 (
    .clk       (step_clk),
    .in_taint  (stage7_taint),
    .second_a  (u_a.u_stage8.second),
    .second_b  (u_b.u_stage8.second),
    .rotate_a  (u_a.u_stage8.rotate),
    .rotate_b  (u_b.u_stage8.rotate),
    .out_taint (bin_taint)
  );

`endif

  // Outputs
  always_comb begin
    assert (valid_a == valid_b);
    assert (first_a == first_b);
    assert (restart_a == restart_b);
    assert (pos_a == pos_b);
`ifdef TRACK_DATA
    if (valid_a) begin
      assert (!bin_taint);
    end
`endif
  end

  // Data steering up to stage 3
  always_comb begin
    assert (u_a.step_clk == u_b.step_clk);
    assert (u_a.u_stage1.second == u_b.u_stage1.second);
    assert (u_a.u_stage1.rotate == u_b.u_stage1.rotate);
    assert (u_a.u_delay128.odd == u_b.u_delay128.odd);
    assert (u_a.u_delay128.address == u_b.u_delay128.address);
    assert (u_a.u_stage2.second == u_b.u_stage2.second);
    assert (u_a.u_stage2.rotate == u_b.u_stage2.rotate);
    assert (u_a.u_delay64.odd == u_b.u_delay64.odd);
    assert (u_a.u_delay64.address == u_b.u_delay64.address);
    assert (u_a.u_twiddle1.exponent == u_b.u_twiddle1.exponent);
  end

`ifndef TRACK_DATA
  // Data steering from stage 3 on
  always_comb begin
    assert (u_a.u_stage3.second == u_b.u_stage3.second);
    assert (u_a.u_stage4.second == u_b.u_stage4.second);
    assert (u_a.u_stage4.rotate == u_b.u_stage4.rotate);
    assert (u_a.u_twiddle2.exponent == u_b.u_twiddle2.exponent);
    assert (u_a.u_stage5.second == u_b.u_stage5.second);
    assert (u_a.u_stage6.second == u_b.u_stage6.second);
    assert (u_a.u_stage6.rotate == u_b.u_stage6.rotate);
    assert (u_a.u_twiddle3.exponent == u_b.u_twiddle3.exponent);
    assert (u_a.u_stage7.second == u_b.u_stage7.second);
    assert (u_a.u_stage8.second == u_b.u_stage8.second);
    assert (u_a.u_stage8.rotate == u_b.u_stage8.rotate);
  end
`endif

`ifdef SAME_CONTROL
  // Control registers agree in both designs, apart from those the mutant changes. Each of those
  // is replaced by the relation that holds for it instead, and together they make the proof a
  // short induction.
  always_comb begin
    assert (u_a.in_index == u_b.in_index);
    assert (u_a.in_first == u_b.in_first);
    assert (u_a.in_restart == u_b.in_restart);
    assert (u_a.u_gate.u_cell.enable_q == u_b.u_gate.u_cell.enable_q);
    assert (u_a.u_stage1.out_index == u_b.u_stage1.out_index);
    assert (u_a.u_stage1.out_first == u_b.u_stage1.out_first);
    assert (u_a.u_stage1.out_restart == u_b.u_stage1.out_restart);
    assert (u_a.u_stage1.restart_tag == u_b.u_stage1.restart_tag);
    assert (u_a.u_stage2.out_index == u_b.u_stage2.out_index);
    assert (u_a.u_stage2.out_first == u_b.u_stage2.out_first);
    assert (u_a.u_stage2.out_restart == u_b.u_stage2.out_restart);
    assert (u_a.u_stage2.restart_tag == u_b.u_stage2.restart_tag);
    assert (u_a.u_stage2.primed == u_b.u_stage2.primed);
    assert (u_a.u_stage3.out_index == u_b.u_stage3.out_index);
    assert (u_a.u_stage3.restart_tag == u_b.u_stage3.restart_tag);
    assert (u_a.u_stage3.primed == u_b.u_stage3.primed);
    assert (u_a.u_stage4.out_index == u_b.u_stage4.out_index);
    assert (u_a.u_stage4.out_first == u_b.u_stage4.out_first);
    assert (u_a.u_stage4.out_restart == u_b.u_stage4.out_restart);
    assert (u_a.u_stage5.out_index == u_b.u_stage5.out_index);
    assert (u_a.u_stage5.out_first == u_b.u_stage5.out_first);
    assert (u_a.u_stage5.out_restart == u_b.u_stage5.out_restart);
    assert (u_a.u_stage5.restart_tag == u_b.u_stage5.restart_tag);
    assert (u_a.u_stage5.primed == u_b.u_stage5.primed);
    assert (u_a.u_stage6.out_index == u_b.u_stage6.out_index);
    assert (u_a.u_stage6.out_first == u_b.u_stage6.out_first);
    assert (u_a.u_stage6.out_restart == u_b.u_stage6.out_restart);
    assert (u_a.u_stage6.restart_tag == u_b.u_stage6.restart_tag);
    assert (u_a.u_stage6.primed == u_b.u_stage6.primed);
    assert (u_a.u_stage7.out_index == u_b.u_stage7.out_index);
    assert (u_a.u_stage7.out_first == u_b.u_stage7.out_first);
    assert (u_a.u_stage7.out_restart == u_b.u_stage7.out_restart);
    assert (u_a.u_stage7.restart_tag == u_b.u_stage7.restart_tag);
    assert (u_a.u_stage7.primed == u_b.u_stage7.primed);
    assert (u_a.u_stage8.out_index == u_b.u_stage8.out_index);
    assert (u_a.u_stage8.out_first == u_b.u_stage8.out_first);
    assert (u_a.u_stage8.out_restart == u_b.u_stage8.out_restart);
    assert (u_a.u_stage8.restart_tag == u_b.u_stage8.restart_tag);
    assert (u_a.u_stage8.primed == u_b.u_stage8.primed);
    assert (u_a.u_twiddle1.index_1_q == u_b.u_twiddle1.index_1_q);
    assert (u_a.u_twiddle1.index_2_q == u_b.u_twiddle1.index_2_q);
    assert (u_a.u_twiddle1.flags_1_q == u_b.u_twiddle1.flags_1_q);
    assert (u_a.u_twiddle1.flags_2_q == u_b.u_twiddle1.flags_2_q);
    assert (u_a.u_twiddle1.out_first == u_b.u_twiddle1.out_first);
    assert (u_a.u_twiddle1.out_restart == u_b.u_twiddle1.out_restart);
    assert (u_a.u_twiddle2.index_1_q == u_b.u_twiddle2.index_1_q);
    assert (u_a.u_twiddle2.index_2_q == u_b.u_twiddle2.index_2_q);
    assert (u_a.u_twiddle2.out_index == u_b.u_twiddle2.out_index);
    assert (u_a.u_twiddle2.flags_1_q == u_b.u_twiddle2.flags_1_q);
    assert (u_a.u_twiddle2.flags_2_q == u_b.u_twiddle2.flags_2_q);
    assert (u_a.u_twiddle2.out_first == u_b.u_twiddle2.out_first);
    assert (u_a.u_twiddle2.out_restart == u_b.u_twiddle2.out_restart);
    assert (u_a.u_twiddle3.index_1_q == u_b.u_twiddle3.index_1_q);
    assert (u_a.u_twiddle3.index_2_q == u_b.u_twiddle3.index_2_q);
    assert (u_a.u_twiddle3.out_index == u_b.u_twiddle3.out_index);
    assert (u_a.u_twiddle3.flags_1_q == u_b.u_twiddle3.flags_1_q);
    assert (u_a.u_twiddle3.flags_2_q == u_b.u_twiddle3.flags_2_q);
    assert (u_a.u_twiddle3.out_first == u_b.u_twiddle3.out_first);
    assert (u_a.u_twiddle3.out_restart == u_b.u_twiddle3.out_restart);
`ifndef PRIMED_PHASE
    assert (u_a.u_stage1.primed == u_b.u_stage1.primed);
`endif
`ifndef INDEX_RESET
    assert (u_a.u_twiddle1.out_index == u_b.u_twiddle1.out_index);
`endif
`ifndef EARLY_FIRST
    assert (u_a.u_stage3.out_first == u_b.u_stage3.out_first);
    assert (u_a.u_stage3.out_restart == u_b.u_stage3.out_restart);
    assert (u_a.u_stage4.primed == u_b.u_stage4.primed);
    assert (u_a.u_stage4.restart_tag == u_b.u_stage4.restart_tag);
`endif
  end
`endif

`ifdef PRIMED_PHASE
  // Stage 1's primed flag in the mutant is 0 at odd positions and 1 at even ones
  always_comb begin
    assert (u_a.in_first == (u_a.in_index == 8'd0));
    if (u_a.in_index != 8'd0 && u_a.in_index != 8'd255) begin
      assert (u_a.u_stage1.primed);
    end
    if (u_a.in_index != 8'd0) begin
      assert (u_b.u_stage1.primed == !u_a.in_index[0]);
    end
  end
`endif

`ifdef FRAME_ORDER
  // Steps since reset, counted up to SETTLED
  localparam int SETTLED = 31;

  logic [4:0] settle;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (settle != 5'(SETTLED)) begin
      settle <= settle + 1'b1;
    end
  end

  // Frame order in design a. Once a register holds a sample that entered after reset, its
  // position is one past the sample it passes on next, or the position a restart gives at that
  // point (0 at the input, DELAY less after each stage). That holds for one more register with
  // every step, and stage 1 needs position 128 before a frame start can leave it, so settle has
  // reached SETTLED long before.
  `define FOLLOWS(step, newer, older, delay, restart) \
    if (settle >= step) begin \
      assert (u_a.newer == u_a.older + 8'(delay + 1) || u_a.newer == 8'(restart)); \
    end

  `define STARTS(flag, index) \
    if (u_a.flag) begin \
      assert (u_a.index == 8'd0); \
    end

  logic [8:1] started;

  assign started[1] = u_a.u_stage1.out_first || u_a.u_stage2.primed;
  assign started[2] = u_a.u_stage2.out_first || u_a.u_twiddle1.flags_1_q[1] ||
                      u_a.u_twiddle1.flags_2_q[1] || u_a.u_twiddle1.out_first || u_a.u_stage3.primed;
  assign started[3] = u_a.u_stage3.out_first || u_a.u_stage4.primed;
  assign started[4] = u_a.u_stage4.out_first || u_a.u_twiddle2.flags_1_q[1] ||
                      u_a.u_twiddle2.flags_2_q[1] || u_a.u_twiddle2.out_first || u_a.u_stage5.primed;
  assign started[5] = u_a.u_stage5.out_first || u_a.u_stage6.primed;
  assign started[6] = u_a.u_stage6.out_first || u_a.u_twiddle3.flags_1_q[1] ||
                      u_a.u_twiddle3.flags_2_q[1] || u_a.u_twiddle3.out_first || u_a.u_stage7.primed;
  assign started[7] = u_a.u_stage7.out_first || u_a.u_stage8.primed;
  assign started[8] = u_a.u_stage8.out_first;

  always_comb begin
    if (settle == 5'd0) begin
      assert (u_a.in_index == 8'hFF);
    end else if (settle != 5'(SETTLED)) begin
      assert (u_a.in_index < 8'(settle));
    end

    `FOLLOWS(1, in_index, u_stage1.out_index, 128, 0)
    `FOLLOWS(2, u_stage1.out_index, u_stage2.out_index, 64, 128)
    `FOLLOWS(3, u_stage2.out_index, u_twiddle1.index_1_q, 0, 64)
    `FOLLOWS(4, u_twiddle1.index_1_q, u_twiddle1.index_2_q, 0, 64)
    `FOLLOWS(5, u_twiddle1.index_2_q, u_twiddle1.out_index, 0, 64)
    `FOLLOWS(6, u_twiddle1.out_index, u_stage3.out_index, 32, 64)
    `FOLLOWS(7, u_stage3.out_index, u_stage4.out_index, 16, 32)
    `FOLLOWS(8, u_stage4.out_index, u_twiddle2.index_1_q, 0, 16)
    `FOLLOWS(9, u_twiddle2.index_1_q, u_twiddle2.index_2_q, 0, 16)
    `FOLLOWS(10, u_twiddle2.index_2_q, u_twiddle2.out_index, 0, 16)
    `FOLLOWS(11, u_twiddle2.out_index, u_stage5.out_index, 8, 16)
    `FOLLOWS(12, u_stage5.out_index, u_stage6.out_index, 4, 8)
    `FOLLOWS(13, u_stage6.out_index, u_twiddle3.index_1_q, 0, 4)
    `FOLLOWS(14, u_twiddle3.index_1_q, u_twiddle3.index_2_q, 0, 4)
    `FOLLOWS(15, u_twiddle3.index_2_q, u_twiddle3.out_index, 0, 4)
    `FOLLOWS(16, u_twiddle3.out_index, u_stage7.out_index, 2, 4)
    `FOLLOWS(17, u_stage7.out_index, u_stage8.out_index, 1, 2)

    `STARTS(in_first, in_index)
    `STARTS(u_stage1.out_first, u_stage1.out_index)
    `STARTS(u_stage2.out_first, u_stage2.out_index)
    `STARTS(u_twiddle1.flags_1_q[1], u_twiddle1.index_1_q)
    `STARTS(u_twiddle1.flags_2_q[1], u_twiddle1.index_2_q)
    `STARTS(u_twiddle1.out_first, u_twiddle1.out_index)
    `STARTS(u_stage3.out_first, u_stage3.out_index)
    `STARTS(u_stage4.out_first, u_stage4.out_index)
    `STARTS(u_twiddle2.flags_1_q[1], u_twiddle2.index_1_q)
    `STARTS(u_twiddle2.flags_2_q[1], u_twiddle2.index_2_q)
    `STARTS(u_twiddle2.out_first, u_twiddle2.out_index)
    `STARTS(u_stage5.out_first, u_stage5.out_index)
    `STARTS(u_stage6.out_first, u_stage6.out_index)
    `STARTS(u_twiddle3.flags_1_q[1], u_twiddle3.index_1_q)
    `STARTS(u_twiddle3.flags_2_q[1], u_twiddle3.index_2_q)
    `STARTS(u_twiddle3.out_first, u_twiddle3.out_index)
    `STARTS(u_stage7.out_first, u_stage7.out_index)

    // A frame start leaves a stage only after it has primed it
    if (started[1]) begin
      assert (settle == 5'(SETTLED));
      assert (u_a.u_stage1.primed);
    end
    if (started[2]) assert (u_a.u_stage2.primed);
    if (started[3]) assert (u_a.u_stage3.primed);
    if (started[4]) assert (u_a.u_stage4.primed);
    if (started[5]) assert (u_a.u_stage5.primed);
    if (started[6]) assert (u_a.u_stage6.primed);
    if (started[7]) assert (u_a.u_stage7.primed);
    if (started[8]) assert (u_a.u_stage8.primed);
  end
`endif

`ifdef INDEX_RESET
  // The mutant's twiddle 1 position loads on every step but has no reset. During reset it
  // loads the cleared position at the first step, so it agrees again before reset ends. Until
  // then it may steer stage 3 differently, which fft_taint follows from there.
  always_comb begin
    if (rst_n) begin
      assert (u_a.u_twiddle1.out_index == u_b.u_twiddle1.out_index);
      assert (u_a.u_stage3.second == u_b.u_stage3.second);
    end
  end

  // A stage's delay line holds nothing from before reset once its first frame has filled it.
  // Position p of a primed stage (1 to DELAY) has put positions 0 to p - 1 into the line.
  `define FILLED(stage, delay) \
    if (u_a.stage.primed && u_a.stage.in_index >= 8'd1 && u_a.stage.in_index <= 8'(delay)) begin \
      assert ((stage.line_taint & ~({delay{1'b1}} << u_a.stage.in_index)) == '0); \
    end

  `define CLEAN(stage) \
    assert (stage.line_taint == '0 && !stage.out_taint);

  always_comb begin
    `FILLED(u_stage3, 32)
    `FILLED(u_stage4, 16)
    `FILLED(u_stage5, 8)
    `FILLED(u_stage6, 4)
    `FILLED(u_stage7, 2)
    `FILLED(u_stage8, 1)

    if (started[3]) `CLEAN(u_stage3)
    if (started[4]) `CLEAN(u_stage4)
    if (started[5]) `CLEAN(u_stage5)
    if (started[6]) `CLEAN(u_stage6)
    if (started[7]) `CLEAN(u_stage7)
    if (u_a.u_stage8.primed) begin
      assert (u_stage8.line_taint == '0);
    end

    if (u_a.u_twiddle2.flags_1_q[1] || u_a.u_twiddle2.flags_2_q[1] || u_a.u_twiddle2.out_first ||
        u_a.u_stage5.primed) begin
      assert (!u_twiddle2.operand_taint);
    end
    if (u_a.u_twiddle2.flags_2_q[1] || u_a.u_twiddle2.out_first || u_a.u_stage5.primed) begin
      assert (!u_twiddle2.product_taint);
    end
    if (u_a.u_twiddle2.out_first || u_a.u_stage5.primed) begin
      assert (!u_twiddle2.out_taint);
    end
    if (u_a.u_twiddle3.flags_1_q[1] || u_a.u_twiddle3.flags_2_q[1] || u_a.u_twiddle3.out_first ||
        u_a.u_stage7.primed) begin
      assert (!u_twiddle3.operand_taint);
    end
    if (u_a.u_twiddle3.flags_2_q[1] || u_a.u_twiddle3.out_first || u_a.u_stage7.primed) begin
      assert (!u_twiddle3.product_taint);
    end
    if (u_a.u_twiddle3.out_first || u_a.u_stage7.primed) begin
      assert (!u_twiddle3.out_taint);
    end
  end
`endif

`ifdef EARLY_FIRST
  // The mutant's stage 3 flags a frame start on every step once primed, and its stage 4 primes
  // early and reloads its restart tag on every step. Stage 4 only uses them at position 16, and
  // on the way there from 0 both designs load the same values.
  always_comb begin
    assert (u_a.u_stage3.out_first == (u_b.u_stage3.out_first && u_a.u_stage3.out_index == 8'd0));
    assert (u_a.u_stage3.out_restart == (u_b.u_stage3.out_restart && u_a.u_stage3.out_index == 8'd0));
    if (u_b.u_stage3.out_first) begin
      assert (u_a.u_stage3.primed);
    end
    if (u_a.u_stage3.primed && !u_b.u_stage3.out_first) begin
      assert (u_a.u_stage3.out_index == 8'd224);
    end
    if (u_a.u_stage3.out_index != 8'd224) begin
      assert (u_b.u_stage3.out_restart == (u_b.u_stage3.out_first && u_a.u_stage3.restart_tag));
    end
    if (u_b.u_stage4.primed) begin
      assert (u_b.u_stage3.out_first);
    end
    if (u_a.u_stage4.primed) begin
      assert (u_b.u_stage4.primed);
    end else begin
      assert (!u_a.u_stage4.restart_tag);
    end
    if (!u_b.u_stage4.primed) begin
      assert (!u_b.u_stage4.restart_tag);
    end
    if (u_a.u_stage3.out_index >= 8'd1 && u_a.u_stage3.out_index <= 8'd16) begin
      assert (u_a.u_stage4.primed == u_b.u_stage4.primed);
      assert (u_a.u_stage4.restart_tag == u_b.u_stage4.restart_tag);
      if (u_b.u_stage3.out_first) begin
        assert (u_a.u_stage4.primed);
      end
      if (u_a.u_stage4.primed) begin
        assert (u_a.u_stage4.restart_tag == u_a.u_stage3.restart_tag);
      end
    end
  end
`endif

endmodule
