// Miter of walk_part and walk_part_mutant, the map walk's part with one mutated map_walk.
//
// walk_part holds interval_control, map_table and map_walk, which decide when a walk starts,
// what the map holds while it runs and when it ends. Its outputs are compared in every cycle.
// The part runs on core_clk alone, with no clock gate, so a solver step is one clock cycle.
// Both copies start in the same unknown state, as two copies of one chip would, so map_entry
// and tone_store, which have no reset, are taken equal in the first step.
//
// The map macro holds no words of its own (map_memory.sv). The miter keeps one copy, written
// from design a's pins after the kit's behavioural model with BIST off, and both copies read
// it. That is exact as long as design b drives the same pins, which is asserted with the rest.
//
// The inputs are free apart from these assumptions:
//
// 1. rst_n is low in the first step and free after it. The core reset comes from the reset
//    synchronizer, so it changes only with the clock, and it may come back at any time.
// 2. Once map_req is high, it stays high, and map_write, map_addr and map_wdata keep their
//    values, until the cycle after map_ack. spi_slave runs one access at a time and loads the
//    next one only in the cycle its access is done, or when none is pending.
// 3. rec_done comes only after at least 128 pairs have been taken from the walk FIFO
//    (walk_pop with walk_valid) since the previous rec_done or the reset. A record has 128
//    slots, the gather fetches each slot's sums for one popped pair, and it raises rec_done a
//    cycle after the 128th fetch has returned.
//
// The lookup, tuple and status inputs, the start and stop and walk_pop are left free, so the
// proof holds for any bin stream and any gather timing. Assumption 3 cannot be dropped: a
// gather that raised rec_done early could unlock the map under a running walk, and an SPI
// write could then take a kept entry out of it before the walk reads it.
//
// The mutant only changes when active falls, so the proof asserts every register equal in
// both copies and that design a never ends a walk at the last position before it has found
// 128 kept entries. The helpers below show why. They are all asserted, none is assumed, and
// with them the induction closes in one step. A start needs kept_full, and the map stays
// locked from the start through every walk it leads to, so each walk reads a map of exactly
// 128 kept entries. inner and outer are ghost counts of the kept entries in arrival order,
// updated on every map write, which tie the walk's found count to the map. The lock follows
// from the walk's debt: every finished buffer is worth 128 pairs, which covers the pairs in
// the FIFO, those the running walk and the pending walks have still to find, and the pairs
// the gather has already taken for its current record.
//
// STRAIGHT_RUN replaces the free inputs by one fixed run for failing copies that only differ
// after a full map, a start and a walk, far deeper than a search over every input sequence
// reaches. Fixing the inputs can hide a failure but never produce one.
module walk_miter (
  input  logic        clk
`ifndef STRAIGHT_RUN
  ,
  input  logic        rst_n,
  input  logic [3:0]  lane_enable,
  input  logic [3:0]  lane_reset,
  input  logic        acq_start,
  input  logic        acq_stop,
  input  logic [15:0] interval_frames_m1,
  input  logic [3:0]  head_valid,
  input  logic [3:0]  head_first,
  input  logic [3:0]  head_restart,
  input  logic        tuple_seen,
  input  logic        tuple_first,
  input  logic        tuple_last,
  input  logic        align_error,
  input  logic        push_accepted,
  input  logic        queue_overflow,
  input  logic        slot_overflow,
  input  logic        write_done,
  input  logic        write_buffer,
  input  logic [3:0]  stall_event,
  input  logic [3:0]  fifo_ovf,
  input  logic        rec_done,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_position,
  input  logic        map_req,
  input  logic        map_write,
  input  logic [7:0]  map_addr,
  input  logic [15:0] map_wdata,
  input  logic        walk_pop
`endif
);

  // Inputs of the fixed run
`ifdef STRAIGHT_RUN
  logic        rst_n;
  logic [3:0]  lane_enable;
  logic [3:0]  lane_reset;
  logic        acq_start;
  logic        acq_stop;
  logic [15:0] interval_frames_m1;
  logic [3:0]  head_valid;
  logic [3:0]  head_first;
  logic [3:0]  head_restart;
  logic        tuple_seen;
  logic        tuple_first;
  logic        tuple_last;
  logic        align_error;
  logic        push_accepted;
  logic        queue_overflow;
  logic        slot_overflow;
  logic        write_done;
  logic        write_buffer;
  logic [3:0]  stall_event;
  logic [3:0]  fifo_ovf;
  logic        rec_done;
  logic        lookup_valid;
  logic [7:0]  lookup_position;
  logic        map_req;
  logic        map_write;
  logic [7:0]  map_addr;
  logic [15:0] map_wdata;
  logic        walk_pop;
`endif

  // Designs
  logic        running_a,         running_b;
  logic [15:0] frames_m1_a,       frames_m1_b;
  logic        restart_request_a, restart_request_b;
  logic [3:0]  tuple_mask_a,      tuple_mask_b;
  logic        entry_write_a,     entry_write_b;
  logic        entry_buffer_a,    entry_buffer_b;
  logic        entry_first_a,     entry_first_b;
  logic [3:0]  entry_channels_a,  entry_channels_b;
  logic        rec_ready_a,       rec_ready_b;
  logic        rec_buffer_a,      rec_buffer_b;
  logic [3:0]  rec_channels_a,    rec_channels_b;
  logic [7:0]  rec_status_a,      rec_status_b;
  logic [15:0] status_a,          status_b;
  logic        map_ack_a,         map_ack_b;
  logic [15:0] map_rdata_a,       map_rdata_b;
  logic [15:0] map_entry_a,       map_entry_b;
  logic [8:0]  kept_count_a,      kept_count_b;
  logic        walk_valid_a,      walk_valid_b;
  logic [6:0]  walk_slot_a,       walk_slot_b;
  logic [14:0] walk_tone_a,       walk_tone_b;

  walk_part u_a (
    .*,
    .running         (running_a),
    .frames_m1       (frames_m1_a),
    .restart_request (restart_request_a),
    .tuple_mask      (tuple_mask_a),
    .entry_write     (entry_write_a),
    .entry_buffer    (entry_buffer_a),
    .entry_first     (entry_first_a),
    .entry_channels  (entry_channels_a),
    .rec_ready       (rec_ready_a),
    .rec_buffer      (rec_buffer_a),
    .rec_channels    (rec_channels_a),
    .rec_status      (rec_status_a),
    .status          (status_a),
    .map_ack         (map_ack_a),
    .map_rdata       (map_rdata_a),
    .map_entry       (map_entry_a),
    .kept_count      (kept_count_a),
    .walk_valid      (walk_valid_a),
    .walk_slot       (walk_slot_a),
    .walk_tone       (walk_tone_a)
  );

  walk_part_mutant u_b (
    .*,
    .running         (running_b),
    .frames_m1       (frames_m1_b),
    .restart_request (restart_request_b),
    .tuple_mask      (tuple_mask_b),
    .entry_write     (entry_write_b),
    .entry_buffer    (entry_buffer_b),
    .entry_first     (entry_first_b),
    .entry_channels  (entry_channels_b),
    .rec_ready       (rec_ready_b),
    .rec_buffer      (rec_buffer_b),
    .rec_channels    (rec_channels_b),
    .rec_status      (rec_status_b),
    .status          (status_b),
    .map_ack         (map_ack_b),
    .map_rdata       (map_rdata_b),
    .map_entry       (map_entry_b),
    .kept_count      (kept_count_b),
    .walk_valid      (walk_valid_b),
    .walk_slot       (walk_slot_b),
    .walk_tone       (walk_tone_b)
  );

  // First step
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (map_entry_a == map_entry_b);
      for (int entry = 0; entry < 4; entry++)
        assume (u_a.u_walk.tone_store[entry] == u_b.u_walk.tone_store[entry]);
    end
  end

`ifdef STRAIGHT_RUN
  // One fixed run: 128 SPI writes keep addresses 128 to 255 once the map is clear, then a
  // start, a tag on the first frame after it and a frame start in every cycle, so that the
  // first interval closes eight frames later. Its walk runs with a pop in every cycle.
  logic [7:0] writes;
  logic       start_q;
  logic       started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes <= 8'd0;
      start_q <= 1'b0;
      started <= 1'b0;
    end else begin
      if (map_ack_a)
        writes <= writes + 8'd1;
      start_q <= acq_start;
      if (acq_start)
        started <= 1'b1;
    end
  end

  assign rst_n = !first;
  assign map_req = writes != 8'd128;
  assign map_write = 1'b1;
  assign map_addr = 8'd128 + writes;
  assign map_wdata = {1'b1, 7'd0, writes};
  assign acq_start = (writes == 8'd128) && !started;
  assign acq_stop = 1'b0;
  assign interval_frames_m1 = 16'd0;
  assign lane_enable = 4'b0001;
  assign lane_reset = 4'd0;
  assign head_valid = {3'd0, start_q};
  assign head_first = {3'd0, start_q};
  assign head_restart = {3'd0, start_q};
  assign tuple_seen = running_a;
  assign tuple_first = running_a;
  assign tuple_last = 1'b0;
  assign align_error = 1'b0;
  assign push_accepted = 1'b0;
  assign queue_overflow = 1'b0;
  assign slot_overflow = 1'b0;
  assign write_done = 1'b0;
  assign write_buffer = 1'b0;
  assign stall_event = 4'd0;
  assign fifo_ovf = 4'd0;
  assign rec_done = 1'b0;
  assign lookup_valid = 1'b0;
  assign lookup_position = 8'd0;
  assign walk_pop = 1'b1;
`endif

  // SPI access held until its acknowledge
  logic        map_held;
  logic        map_write_q;
  logic [7:0]  map_addr_q;
  logic [15:0] map_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      map_held <= 1'b0;
    else
      map_held <= map_req & ~map_ack_a;
  end

  always_ff @(posedge clk) begin
    map_write_q <= map_write;
    map_addr_q <= map_addr;
    map_wdata_q <= map_wdata;
  end

  always_comb begin
    if (map_held) begin
      assume (map_req);
      assume (map_write == map_write_q);
      assume (map_addr == map_addr_q);
      assume (map_wdata == map_wdata_q);
    end
  end

  // Pairs taken for the gather's current record, counted up to 128
  logic       take;
  logic [7:0] taken;

  assign take = walk_pop & walk_valid_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      taken <= 8'd0;
    else if (rec_done)
      taken <= {7'd0, take};
    else if (take && taken != 8'd128)
      taken <= taken + 8'd1;
  end

  always_comb begin
    if (rec_done)
      assume (taken == 8'd128);
  end

  // Outputs
  always_comb begin
    assert (running_a == running_b);
    assert (frames_m1_a == frames_m1_b);
    assert (restart_request_a == restart_request_b);
    assert (tuple_mask_a == tuple_mask_b);
    assert (entry_write_a == entry_write_b);
    assert (entry_buffer_a == entry_buffer_b);
    assert (entry_first_a == entry_first_b);
    assert (entry_channels_a == entry_channels_b);
    assert (rec_ready_a == rec_ready_b);
    assert (rec_buffer_a == rec_buffer_b);
    assert (rec_channels_a == rec_channels_b);
    assert (rec_status_a == rec_status_b);
    assert (status_a == status_b);
    assert (map_ack_a == map_ack_b);
    assert (map_rdata_a == map_rdata_b);
    assert (map_entry_a == map_entry_b);
    assert (kept_count_a == kept_count_b);
    assert (walk_valid_a == walk_valid_b);
    assert (walk_slot_a == walk_slot_b);
    assert (walk_tone_a == walk_tone_b);
  end

  // Map memory, after the kit's behavioural model with BIST off
  logic [255:0][15:0] words;
  logic [15:0]        read_data;
  logic [15:0]        merged;
  logic               memory_enable;
  logic               memory_write;
  logic               memory_read;
  logic [7:0]         memory_addr;
  logic [15:0]        memory_wdata;
  logic [15:0]        memory_mask;

  assign memory_enable = u_a.u_table.u_map.u_sram.A_MEN;
  assign memory_write = u_a.u_table.u_map.u_sram.A_WEN;
  assign memory_read = u_a.u_table.u_map.u_sram.A_REN;
  assign memory_addr = u_a.u_table.u_map.u_sram.A_ADDR;
  assign memory_wdata = u_a.u_table.u_map.u_sram.A_DIN;
  assign memory_mask = u_a.u_table.u_map.u_sram.A_BM;
  assign merged = (words[memory_addr] & ~memory_mask) | (memory_wdata & memory_mask);

  always_ff @(posedge clk) begin
    if (memory_enable && memory_write) begin
      words[memory_addr] <= merged;
      if (memory_read)
        read_data <= merged;
    end else if (memory_enable && memory_read) begin
      read_data <= words[memory_addr];
    end
  end

  // Same state in both copies
  `define SAME(name) assert (u_a.name == u_b.name);

  always_comb begin
    `SAME(u_walk.pending)
    `SAME(u_walk.active)
    `SAME(u_walk.index)
    `SAME(u_walk.in_flight)
    `SAME(u_walk.found)
    `SAME(u_walk.head)
    `SAME(u_walk.tail)
    `SAME(u_walk.count)
    `SAME(u_walk.walk_slot)
    for (int entry = 0; entry < 4; entry++)
      assert (u_a.u_walk.tone_store[entry] == u_b.u_walk.tone_store[entry]);

    `SAME(u_table.spi_state)
    `SAME(u_table.clearing)
    `SAME(u_table.clear_address)
    `SAME(u_table.spi_wait)
    `SAME(u_table.old_keep)
    `SAME(u_table.walk_pending)
    `SAME(u_table.walk_data_valid)
    `SAME(u_table.map_entry)
    `SAME(u_table.kept_count)
    `SAME(u_table.kept_full)
    `SAME(u_table.map_write_refused)
    `SAME(u_table.u_map.u_sram.A_MEN)
    `SAME(u_table.u_map.u_sram.A_WEN)
    `SAME(u_table.u_map.u_sram.A_REN)
    `SAME(u_table.u_map.u_sram.A_ADDR)
    `SAME(u_table.u_map.u_sram.A_DIN)
    `SAME(u_table.u_map.u_sram.A_BM)

    `SAME(u_interval.running)
    `SAME(u_interval.frames_m1)
    `SAME(u_interval.restart_request)
    `SAME(u_interval.step_mask)
    `SAME(u_interval.waiting)
    `SAME(u_interval.tags_q)
    `SAME(u_interval.mask_q)
    `SAME(u_interval.tag_on_step_q)
    `SAME(u_interval.waiting_q)
    `SAME(u_interval.sequence_active)
    `SAME(u_interval.frame_index)
    `SAME(u_interval.low_full)
    `SAME(u_interval.frame_first)
    `SAME(u_interval.fill_open)
    `SAME(u_interval.fill_buffer)
    `SAME(u_interval.last_finished)
    `SAME(u_interval.skipped)
    `SAME(u_interval.close_pending)
    `SAME(u_interval.close_buffer)
    `SAME(u_interval.entry_write)
    `SAME(u_interval.entry_buffer)
    `SAME(u_interval.entry_first)
    `SAME(u_interval.entry_channels)
    `SAME(u_interval.finished)
    `SAME(u_interval.gather_pointer)
    `SAME(u_interval.fifo_ovf_q)
    `SAME(u_interval.status)
    for (int buffer = 0; buffer < 2; buffer++) begin
      assert (u_a.u_interval.channels[buffer] == u_b.u_interval.channels[buffer]);
      assert (u_a.u_interval.interval_status[buffer] == u_b.u_interval.interval_status[buffer]);
      assert (u_a.u_interval.outstanding[buffer] == u_b.u_interval.outstanding[buffer]);
    end
  end

  `undef SAME

  // Design a as the helpers read it
  localparam logic [2:0] SPI_IDLE = 3'd0;
  localparam logic [2:0] SPI_READ = 3'd1;
  localparam logic [2:0] SPI_READ_WAIT = 3'd2;
  localparam logic [2:0] SPI_READ_DATA = 3'd3;
  localparam logic [2:0] SPI_WRITE = 3'd4;

  function automatic logic [7:0] reversed(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      reversed[bit_index] = value[7 - bit_index];
  endfunction

  logic [255:0]       keep;
  logic [255:0]       arrival_keep;
  logic [2:0]         spi_state;
  logic               clearing;
  logic [8:0]         kept_count;
  logic               locked;
  logic               walking;
  logic [8:0]         index;
  logic [1:0]         in_flight;
  logic [8:0]         returned;
  logic [7:0]         found;
  logic [1:0]         finished;

  assign spi_state = u_a.u_table.spi_state;
  assign clearing = u_a.u_table.clearing;
  assign kept_count = u_a.u_table.kept_count;
  assign finished = u_a.u_interval.finished;
  assign locked = u_a.u_interval.running | (finished != 2'd0);
  assign index = u_a.u_walk.index;
  assign in_flight = u_a.u_walk.in_flight;
  assign returned = index - {7'd0, in_flight};
  assign found = u_a.u_walk.found;
  assign walking = u_a.u_walk.active & (found != 8'd128);

  always_comb begin
    for (int address = 0; address < 256; address++)
      keep[address] = words[address][15];
    for (int position = 0; position < 256; position++)
      arrival_keep[position] = keep[reversed(8'(position))];
  end

  // Ghost kept counts in arrival order, in 16 blocks of 16 positions. inner[c][i] counts the kept
  // entries among the first i positions of block c, and outer[c] those of the blocks below c.
  // A flat count over 256 positions is far too slow for the solver, so the count is split.
  logic [15:0][16:0][4:0] inner;
  logic [16:0][8:0]       outer;
  logic [7:0]             written_position;
  logic                   kept_change;
  logic                   kept_new;

  assign written_position = reversed(memory_addr);
  assign kept_new = merged[15];
  assign kept_change = memory_enable & memory_write & (kept_new != keep[memory_addr]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner <= '0;
      outer <= '0;
    end else if (clearing) begin
      inner <= '0;
      outer <= '0;
    end else if (kept_change) begin
      for (int block = 0; block < 16; block++)
        for (int offset = 1; offset <= 16; offset++)
          if (written_position[7:4] == 4'(block) && 5'(written_position[3:0]) < 5'(offset))
            inner[block][offset] <= kept_new ? inner[block][offset] + 5'd1 : inner[block][offset] - 5'd1;
      for (int block = 1; block <= 16; block++)
        if (5'(written_position[7:4]) < 5'(block))
          outer[block] <= kept_new ? outer[block] + 9'd1 : outer[block] - 9'd1;
    end
  end

  // kept entries among the arrival positions below a position
  function automatic logic [8:0] kept_below(input logic [8:0] position);
    kept_below = outer[position[8:4]];
    if (!position[8])
      kept_below += 9'(inner[position[7:4]][position[3:0]]);
  endfunction

  // Map clear and kept count
  always_comb begin
    if (clearing) begin
      assert (spi_state == SPI_IDLE);
      assert (kept_count == 9'd0);
      assert (!u_a.u_table.walk_pending);
      assert (!u_a.u_table.walk_data_valid);
      assert (!u_a.u_interval.running);
      assert (finished == 2'd0);
      assert (!u_a.u_interval.close_pending);
      assert (!u_a.u_walk.active);
      for (int address = 0; address < 256; address++)
        if (8'(address) < u_a.u_table.clear_address)
          assert (!keep[address]);
    end else begin
      assert (outer[0] == 9'd0);
      for (int block = 0; block < 16; block++) begin
        assert (inner[block][0] == 5'd0);
        for (int offset = 0; offset < 16; offset++)
          assert (inner[block][offset + 1] == inner[block][offset] + 5'(arrival_keep[16 * block + offset]));
        assert (outer[block + 1] == outer[block] + 9'(inner[block][16]));
      end
      assert (kept_count == outer[16]);
    end
    assert (u_a.u_table.kept_full == (kept_count == 9'd128));
  end

  // SPI access in progress
  always_comb begin
    if (spi_state inside {SPI_READ, SPI_READ_WAIT, SPI_READ_DATA, SPI_WRITE})
      assert (map_held);
    if (spi_state == SPI_READ_WAIT)
      assert (read_data[15] == keep[map_addr]);
    if (spi_state == SPI_READ_DATA)
      assert (map_entry_a[15] == keep[map_addr]);
    if (spi_state == SPI_WRITE) begin
      assert (map_write);
      assert (u_a.u_table.old_keep == keep[map_addr]);
    end
  end

  // Intervals and the lock
  always_comb begin
    assert (u_a.u_interval.frames_m1 >= 16'd7);
    if (u_a.u_interval.fill_open)
      assert (!finished[u_a.u_interval.fill_buffer]);
    if (u_a.u_interval.close_pending) begin
      assert (u_a.u_interval.running);
      assert (u_a.u_interval.last_finished == u_a.u_interval.close_buffer);
      assert (!finished[u_a.u_interval.close_buffer]);
      if (u_a.u_interval.fill_open) begin
        assert (u_a.u_interval.frame_index == 16'd0);
        assert (u_a.u_interval.fill_buffer != u_a.u_interval.close_buffer);
      end
    end
    if (locked) begin
      assert (!clearing);
      assert (kept_count == 9'd128);
    end
  end

  // Walk debt
  logic [10:0] owed;
  logic [10:0] covered;

  assign owed = 11'(u_a.u_walk.count) + 11'(taken) + 11'(u_a.u_walk.pending) * 11'd128
              + (walking ? 11'd128 - 11'(found) : 11'd0);
  assign covered = 11'(finished[0]) * 11'd128 + 11'(finished[1]) * 11'd128;

  always_comb begin
    assert (owed <= covered);
  end

  // Walk progress
  always_comb begin
    assert (found <= 8'd128);
    assert (in_flight == 2'(u_a.u_table.walk_pending) + 2'(u_a.u_table.walk_data_valid));
    if (index[8])
      assert (index[7:0] == 8'd0);
    if (u_a.u_walk.active)
      assert (9'(in_flight) <= index);
    if (walking) begin
      assert (9'(found) == kept_below(returned));
      if (u_a.u_table.walk_pending)
        assert (read_data[15] == arrival_keep[8'(index - 9'd1)]);
      if (u_a.u_table.walk_data_valid)
        assert (map_entry_a[15] == arrival_keep[8'(returned)]);
    end
    if (u_a.u_walk.active & index[8] & (in_flight == 2'd0))
      assert (found == 8'd128);
  end

endmodule
