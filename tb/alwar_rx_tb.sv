// Top testbench for alwar_rx
`timescale 1ns/1ps

module alwar_rx_tb;

  import gather_arithmetic::*;

  localparam string TOP_CASES = "tests/cases/top/";
  localparam string BENCH_CASES = "tests/cases/bench/";

  // SPI spaces and registers
  localparam int SPACE_REGISTERS = 0;
  localparam int SPACE_MAP = 1;
  localparam int SPACE_TERMS1 = 2;
  localparam int SPACE_TERMS2 = 3;

  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_LANES = 2;
  localparam int REG_INTERVAL = 3;
  localparam int REG_SCALE = 4;
  localparam int REG_REFERENCE = 5;
  localparam int REG_STATUS = 6;
  localparam int REG_STATE = 7;

  localparam logic [31:0] CHIP_ID = 32'h4152_5801;
  localparam logic [31:0] CONTROL_START = 32'h0000_0001;
  localparam logic [31:0] CONTROL_STOP = 32'h0000_0002;
  localparam logic [31:0] CONTROL_TRIGGER_ENABLE = 32'h0000_0010;
  localparam logic [31:0] CONTROL_BYPASS_CORRECTION = 32'h0000_0100;
  localparam logic [31:0] CONTROL_BYPASS_ROTATION = 32'h0000_0200;
  localparam logic [31:0] CONTROL_RAW = CONTROL_BYPASS_CORRECTION | CONTROL_BYPASS_ROTATION;
  localparam logic [31:0] CONTROL_RESET_VALUE = CONTROL_BYPASS_CORRECTION;
  localparam logic [31:0] LANES_RESET_VALUE = 32'h0000_0F00;
  localparam logic [31:0] INTERVAL_RESET_VALUE = 32'h0000_0007;

  // STATUS register bits
  localparam int STATUS_ALIGN = 0;
  localparam int STATUS_QUEUE_OVERFLOW = 1;
  localparam int STATUS_SLOT_OVERFLOW = 2;
  localparam int STATUS_START_REFUSED = 3;
  localparam int STATUS_MAP_REFUSED = 4;
  localparam int STATUS_SKIPPED = 5;
  localparam int STATUS_CHANNEL_LOST = 6;
  localparam int STATUS_RESYNC = 7;
  localparam int STATUS_STALL = 8;
  localparam int STATUS_FIFO_OVF = 12;
  localparam int STATUS_SPI_RATIO = 16;
  localparam int STATUS_SPI_COMMAND = 17;
  localparam int STATUS_SPI_LATE = 18;
  localparam int STATUS_TERM_WRITE = 19;
  localparam int STATUS_SATURATED = 20;
  localparam int STATUS_ROTATION_SKIPPED = 21;
  localparam int STATUS_RESULT_UNDERFLOW = 22;

  // interval errors in the record's status word [31:24]
  localparam int REC_ALIGN = 0;
  localparam int REC_QUEUE_OVERFLOW = 1;
  localparam int REC_SLOT_OVERFLOW = 2;
  localparam int REC_STALL = 3;
  localparam int REC_FIFO_OVF = 4;
  localparam int REC_CHANNEL_LOST = 5;
  localparam int REC_SKIPPED = 6;

  localparam int RESET_CYCLES = 2;
  localparam real FRAME_NS = 2560.0;
  localparam int RECORD_WORDS = 514;

  // clocks, pins and the design
  real        period_ns;
  string      test;
  int         seed;

  logic       core_clk;
  logic       rst_n;
  logic       trigger;
  logic       scan_mode;
  logic       scan_en;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  wire  [3:0] adc_clk;
  wire [13:0] adc_data0;
  wire [13:0] adc_data1;
  wire [13:0] adc_data2;
  wire [13:0] adc_data3;
  wire        out_clk;
  wire [15:0] res_data;
  wire        res_valid;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;

  adc_lane lane0 (.adc_clk(adc_clk[0]), .adc_data(adc_data0));
  adc_lane lane1 (.adc_clk(adc_clk[1]), .adc_data(adc_data1));
  adc_lane lane2 (.adc_clk(adc_clk[2]), .adc_data(adc_data2));
  adc_lane lane3 (.adc_clk(adc_clk[3]), .adc_data(adc_data3));

  spi_master spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  result_receiver receiver (
    .rst_n     (rst_n),
    .core_clk  (core_clk),
    .out_clk   (out_clk),
    .res_data  (res_data),
    .res_valid (res_valid)
  );

  alwar_rx dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .trigger   (trigger),
    .adc_clk0  (adc_clk[0]),
    .adc_clk1  (adc_clk[1]),
    .adc_clk2  (adc_clk[2]),
    .adc_clk3  (adc_clk[3]),
    .adc_data0 (adc_data0),
    .adc_data1 (adc_data1),
    .adc_data2 (adc_data2),
    .adc_data3 (adc_data3),
    .out_clk   (out_clk),
    .res_data  (res_data),
    .res_valid (res_valid),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Every output comes from a flop on the rising core_clk edge, so in a zero-delay simulation
  // it changes only in the time step of that edge (a chip reset aside).
  real last_core_rise_ns = 0.0;
  bit  reset_seen = 1'b0;
  int  edge_errors = 0;

  always @(posedge core_clk) last_core_rise_ns = $realtime;
  always @(negedge rst_n) reset_seen = 1'b1;

  always @(out_clk or res_data or res_valid or spi_miso) begin
    if (reset_seen && rst_n === 1'b1 && $realtime - last_core_rise_ns > 0.25 * period_ns) begin
      edge_errors = edge_errors + 1;
      if (edge_errors <= 5)
        $display("outputs changed %0.2f ns after a rising core_clk edge at %0t", $realtime - last_core_rise_ns,
                 $time);
    end
  end

  // out_clk after every chip reset, edge 1 being the first rising core_clk edge after rst_n rises. It is
  // sampled at the falling edges, except in the time step in which rst_n falls, because the asynchronous
  // clear may not have reached the pin yet.
  localparam int OUT_CLK_FIRST_RISE = 5;
  localparam int OUT_CLK_SHOWN = 10;

  int    out_clk_edge = 0;
  int    out_clk_releases = 0;
  int    out_clk_broken = 0;
  int    out_clk_first_edge = 0;
  int    out_clk_in_reset = 0;
  int    out_clk_reports = 0;
  bit    out_clk_off = 1'b0;
  real   out_clk_release_ns = 0.0;
  real   reset_fall_ns = -1.0;
  string out_clk_seen = "";
  string out_clk_wanted = "";

  function automatic logic out_clk_expected(input int edge_count);
    if (edge_count < OUT_CLK_FIRST_RISE)
      return 1'b0;
    return (edge_count - OUT_CLK_FIRST_RISE) % 4 < 2;
  endfunction

  always @(posedge rst_n) begin
    if (reset_seen)
      out_clk_releases = out_clk_releases + 1;
    out_clk_edge = 0;
    out_clk_off = 1'b0;
    out_clk_release_ns = $realtime;
    out_clk_seen = "";
    out_clk_wanted = "";
  end

  always @(negedge rst_n) reset_fall_ns = $realtime;

  always @(posedge core_clk)
    if (rst_n === 1'b1)
      out_clk_edge = out_clk_edge + 1;

  always @(negedge core_clk) begin
    logic wanted;
    if (reset_seen && $realtime != reset_fall_ns && rst_n !== 1'b1 && out_clk !== 1'b0)
      out_clk_in_reset = out_clk_in_reset + 1;
    if (reset_seen && rst_n === 1'b1) begin
      wanted = out_clk_expected(out_clk_edge);
      if (out_clk !== wanted && !out_clk_off) begin
        if (out_clk_broken == 0)
          out_clk_first_edge = out_clk_edge;
        out_clk_broken = out_clk_broken + 1;
        out_clk_off = 1'b1;
      end
      if (out_clk_edge >= 1 && out_clk_edge <= OUT_CLK_SHOWN) begin
        out_clk_seen = {out_clk_seen, out_clk_edge > 1 ? "," : "", $sformatf("%b", out_clk)};
        out_clk_wanted = {out_clk_wanted, out_clk_edge > 1 ? "," : "", $sformatf("%b", wanted)};
        if (out_clk_edge == OUT_CLK_SHOWN && out_clk_off && out_clk_reports < 5) begin
          out_clk_reports = out_clk_reports + 1;
          $display("out_clk after the release of rst_n at %0.2f ns reads %s, expected %s", out_clk_release_ns,
                   out_clk_seen, out_clk_wanted);
        end
      end
    end
  end

  // verdict
  int errors = 0;

  task automatic fail(input string message);
    // $fatal rather than $finish, which would let the rest of the time step run on to a verdict.
    $display("BENCH FAIL at %0t: %s", $time, message);
    errors = errors + 1;
    $fatal(1, "testbench check failed");
  endtask

  initial begin
    #40ms;
    fail("watchdog: the run did not finish");
  end

  // lanes by number
  task automatic lane_load(input int lane);
    string file;
    file = $sformatf("%slane%0d.hex", TOP_CASES, lane);
    case (lane)
      0: lane0.load(file, 0);
      1: lane1.load(file, 0);
      2: lane2.load(file, 0);
      default: lane3.load(file, 0);
    endcase
  endtask

  task automatic lane_start(input int lane, input real phase);
    case (lane)
      0: lane0.start(phase);
      1: lane1.start(phase);
      2: lane2.start(phase);
      default: lane3.start(phase);
    endcase
  endtask

  task automatic lane_stop(input int lane);
    case (lane)
      0: lane0.stop();
      1: lane1.stop();
      2: lane2.stop();
      default: lane3.stop();
    endcase
  endtask

  function automatic longint lane_edges(input int lane);
    case (lane)
      0: return lane0.edges;
      1: return lane1.edges;
      2: return lane2.edges;
      default: return lane3.edges;
    endcase
  endfunction

  function automatic int lane_index(input int lane);
    case (lane)
      0: return lane0.index_next();
      1: return lane1.index_next();
      2: return lane2.index_next();
      default: return lane3.index_next();
    endcase
  endfunction

  // capture time of each lane's latest sample at every wave index
  // The model counts an edge in the same step as it raises the clock, so the index is read at the
  // falling edge that follows.
  real rise_ns [0:3];
  real capture_ns [0:3][0:255];

  for (genvar lane = 0; lane < 4; lane++) begin : capture_times
    always @(posedge adc_clk[lane])
      rise_ns[lane] = $realtime;
    always @(negedge adc_clk[lane])
      if (lane_edges(lane) > 0)
        capture_ns[lane][(lane_index(lane) + 255) % 256] = rise_ns[lane];
  end

  task automatic start_lanes(input real phase0, input real phase1, input real phase2, input real phase3);
    lane_start(0, phase0);
    lane_start(1, phase1);
    lane_start(2, phase2);
    lane_start(3, phase3);
  endtask

  // Bin tables of the four lanes: line 256 o + k is bin k of a frame that starts at lane sample o.
  logic [31:0] bins0 [0:65535];
  logic [31:0] bins1 [0:65535];
  logic [31:0] bins2 [0:65535];
  logic [31:0] bins3 [0:65535];

  function automatic logic [31:0] lane_bin(input int lane, input int offset, input int k);
    case (lane)
      0: return bins0[offset * 256 + k];
      1: return bins1[offset * 256 + k];
      2: return bins2[offset * 256 + k];
      default: return bins3[offset * 256 + k];
    endcase
  endfunction

  // map and error terms as written
  logic [15:0] map_entries [0:255];
  logic [15:0] map_file [0:255];
  int          slot_position [0:127];
  longint      slot_tone [0:127];
  int          kept_total;
  logic [63:0] terms1 [0:255];
  logic [63:0] terms2 [0:255];
  logic [31:0] config_words [0:6];

  function automatic int reverse8(input int value);
    int result;
    result = 0;
    for (int b = 0; b < 8; b++)
      result[7 - b] = value[b];
    return result;
  endfunction

  function automatic void rank_slots();
    kept_total = 0;
    for (int j = 0; j < 256; j++) begin
      int k;
      k = reverse8(j);
      if (map_entries[k][15]) begin
        if (kept_total < 128) begin
          slot_position[kept_total] = k;
          slot_tone[kept_total] = map_entries[k][14:0];
        end
        kept_total = kept_total + 1;
      end
    end
  endfunction

  // register access
  task automatic reg_write(input int address, input logic [31:0] value);
    spi.write(SPACE_REGISTERS, address, 32, {32'd0, value});
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    logic [63:0] word;
    spi.read(SPACE_REGISTERS, address, 32, word);
    value = word[31:0];
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %0d reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // status register: check the listed bits set, the rest of the mask clear, then clear them all
  task automatic expect_status(input logic [31:0] set_bits, input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if ((value & mask) !== (set_bits & mask))
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, set_bits, mask));
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
  endtask

  task automatic load_map(input string file);
    logic [63:0] items [$];
    $readmemh(file, map_file);
    for (int k = 0; k < 256; k++) begin
      map_entries[k] = map_file[k];
      items.push_back({48'd0, map_file[k]});
    end
    spi.write_items(SPACE_MAP, 0, 16, items);
    rank_slots();
  endtask

  // write only the entries that differ from the current map
  task automatic change_map(input string file);
    $readmemh(file, map_file);
    for (int k = 0; k < 256; k++) begin
      if (map_file[k] !== map_entries[k]) begin
        spi.write(SPACE_MAP, k, 16, {48'd0, map_file[k]});
        map_entries[k] = map_file[k];
      end
    end
    rank_slots();
  endtask

  task automatic load_terms(input string name);
    logic [63:0] items [$];
    $readmemh({TOP_CASES, name, "_terms1.hex"}, terms1);
    $readmemh({TOP_CASES, name, "_terms2.hex"}, terms2);
    for (int a = 0; a < 256; a++)
      items.push_back(terms1[a]);
    spi.write_items(SPACE_TERMS1, 0, 64, items);
    items.delete();
    for (int a = 0; a < 256; a++)
      items.push_back(terms2[a]);
    spi.write_items(SPACE_TERMS2, 0, 64, items);
  endtask

  // register shadows
  int          frames = 8;
  int          shift = 0;
  int          reference = 0;
  logic [31:0] control = CONTROL_RESET_VALUE;
  logic [31:0] control_before = CONTROL_RESET_VALUE;

  task automatic configure(input int frame_count, input int shift_value, input int reference_slot,
                           input logic [31:0] control_value, input logic [3:0] lane_enables);
    logic [63:0] items [$];
    frames = frame_count;
    shift = shift_value;
    reference = reference_slot;
    items.push_back({60'd0, lane_enables});
    items.push_back(64'(frame_count - 1));
    items.push_back(64'(shift_value));
    items.push_back(64'(reference_slot));
    spi.write_items(SPACE_REGISTERS, REG_LANES, 32, items);
    set_control(control_value);
  endtask

  task automatic set_control(input logic [31:0] value);
    control_before = control;
    control = value;
    reg_write(REG_CONTROL, value);
  endtask

  task automatic set_lanes(input logic [3:0] lane_enables, input logic [3:0] lane_resets);
    reg_write(REG_LANES, {20'd0, lane_resets, 4'd0, lane_enables});
  endtask

  task automatic start_acquisition();
    reg_write(REG_CONTROL, control | CONTROL_START);
    acquisition_start();
  endtask

  task automatic stop_acquisition();
    reg_write(REG_CONTROL, control | CONTROL_STOP);
  endtask

  // the expected record
  int          offsets [0:3];
  int          deltas [0:3];
  bit          deltas_known = 1'b0;
  int          expected_count = 0;
  bit          expected_buffer = 1'b0;
  logic [31:0] record [0:RECORD_WORDS-1];
  logic [31:0] expected [0:RECORD_WORDS-1];
  longint      scaled_re [0:127][0:3];
  longint      scaled_im [0:127][0:3];
  longint      rotated_re [0:3];
  longint      rotated_im [0:3];
  int          records_checked = 0;
  longint      record_cycles_worst = 0;
  int          dropped_frames = 0;
  real         last_record_ns = 0.0;
  real         record_start_ns = 0.0;

  function automatic void scale_slots(input logic [3:0] channels, inout bit saturated);
    for (int s = 0; s < 128; s++) begin
      for (int c = 0; c < 4; c++) begin
        logic [31:0] word;
        if (channels[c]) begin
          word = lane_bin(c, offsets[c], slot_position[s]);
          scaled_re[s][c] = scale(signed32(frames * signed16(word[31:16])), shift, saturated);
          scaled_im[s][c] = scale(signed32(frames * signed16(word[15:0])), shift, saturated);
        end else begin
          scaled_re[s][c] = 0;
          scaled_im[s][c] = 0;
        end
      end
    end
  endfunction

  function automatic void build_expected(input logic [3:0] channels, input bit bypass_rotation, input bit bypass_correction,
                                         input int count, input bit buffer, input logic [7:0] rec_status,
                                         input bit term_write);
    bit     saturated;
    bit     skipped;
    bit     rotating;
    longint phase;
    saturated = 1'b0;
    scale_slots(channels, saturated);

    skipped = !channels[0];
    phase = skipped ? 0 : cordic_vector(scaled_re[reference][0], scaled_im[reference][0]);
    rotating = !skipped && !bypass_rotation;
    expected[0] = {8'(count), channels, bypass_rotation, bypass_correction, skipped, buffer, 16'(phase)};

    for (int s = 0; s < 128; s++) begin
      longint cosine;
      longint sine;
      cordic_phasor(rotation_angle(slot_tone[s], phase), cosine, sine);
      for (int c = 0; c < 4; c++) begin
        if (rotating)
          rotate(scaled_re[s][c], scaled_im[s][c], cosine, sine, rotated_re[c], rotated_im[c], saturated);
        else begin
          rotated_re[c] = scaled_re[s][c];
          rotated_im[c] = scaled_im[s][c];
        end
      end
      for (int port = 0; port < 2; port++) begin
        for (int half = 0; half < 2; half++) begin
          int     channel;
          longint value_re;
          longint value_im;
          channel = 2 * port + half;
          if (bypass_correction) begin
            value_re = rotated_re[channel];
            value_im = rotated_im[channel];
          end else begin
            logic [63:0] term;
            bit          term_saturated;
            term = port == 0 ? terms1[(s << 1) | half] : terms2[(s << 1) | half];
            term_saturated = 1'b0;
            correct(signed16(term[63:48]), signed16(term[47:32]), rotated_re[2 * port], rotated_im[2 * port],
                    signed16(term[31:16]), signed16(term[15:0]), rotated_re[2 * port + 1], rotated_im[2 * port + 1],
                    value_re, value_im, term_saturated);
            if (channels[channel] && term_saturated)
              saturated = 1'b1;
          end
          if (!channels[channel]) begin
            value_re = 0;
            value_im = 0;
          end
          expected[1 + 4 * s + channel] = pack_wave(value_re, value_im);
        end
      end
    end
    expected[RECORD_WORDS - 1] = {rec_status, 8'(count), 13'd0, saturated, term_write, skipped};
  endfunction

  // for a failure report: the offset and frame count that match most slots
  task automatic diagnose_offsets(input int c);
    int best;
    int best_offset;
    int best_frames;
    best = -1;
    best_offset = 0;
    best_frames = 0;
    for (int count = frames - 2; count <= frames + 2; count++) begin
      for (int o = 0; o < 256; o++) begin
        int same;
        same = 0;
        for (int s = 0; s < 128; s++) begin
          logic [31:0] word;
          bit          saturated;
          word = lane_bin(c, o, slot_position[s]);
          saturated = 1'b0;
          if (record[1 + 4 * s + c] === pack_wave(scale(signed32(count * signed16(word[31:16])), shift, saturated),
                                                  scale(signed32(count * signed16(word[15:0])), shift, saturated)))
            same = same + 1;
        end
        if (same > best) begin
          best = same;
          best_offset = o;
          best_frames = count;
        end
      end
    end
    $display("channel %0d: best match %0d of 128 slots at offset %0d with %0d frames", c, best, best_offset, best_frames);
    if ($test$plusargs("debug"))
      for (int s = 0; s < 128; s++)
        $display("  slot %0d k %0d: record %h, table at offset %0d %h", s, slot_position[s], record[1 + 4 * s + c],
                 best_offset, lane_bin(c, best_offset, slot_position[s]));
  endtask

  // raw record: find each present lane's start offset from its 128 scaled sums
  task automatic find_offsets(input logic [3:0] channels);
    for (int c = 0; c < 4; c++) begin
      int found;
      int hits;
      if (!channels[c])
        continue;
      found = -1;
      hits = 0;
      for (int o = 0; o < 256; o++) begin
        bit same;
        same = 1'b1;
        for (int s = 0; s < 128 && same; s++) begin
          logic [31:0] word;
          bit          saturated;
          word = lane_bin(c, o, slot_position[s]);
          saturated = 1'b0;
          same = record[1 + 4 * s + c] === pack_wave(scale(signed32(frames * signed16(word[31:16])), shift, saturated),
                                                     scale(signed32(frames * signed16(word[15:0])), shift, saturated));
        end
        if (same) begin
          found = o;
          hits = hits + 1;
        end
      end
      if (hits != 1) begin
        diagnose_offsets(c);
        fail($sformatf("raw record: channel %0d matches %0d start offsets (slot 0 word %h)", c, hits, record[1 + c]));
      end
      offsets[c] = found;
    end
  endtask

  // later acquisition: lane 0's offset from the header's reference phase, the others from the fixed differences
  task automatic find_offsets_by_phase();
    int found;
    int hits;
    found = -1;
    hits = 0;
    for (int o = 0; o < 256; o++) begin
      logic [31:0] word;
      bit          saturated;
      longint      phase;
      word = lane_bin(0, o, slot_position[reference]);
      saturated = 1'b0;
      phase = cordic_vector(scale(signed32(frames * signed16(word[31:16])), shift, saturated),
                            scale(signed32(frames * signed16(word[15:0])), shift, saturated));
      if (phase == longint'(record[0][15:0])) begin
        found = o;
        hits = hits + 1;
      end
    end
    if (hits != 1)
      fail($sformatf("header phase %0d matches %0d start offsets of lane 0", record[0][15:0], hits));
    for (int c = 0; c < 4; c++)
      offsets[c] = (found + deltas[c]) % 256;
  endtask

  // records in arrival order
  task automatic next_record(input int limit_us);
    int waited;
    waited = 0;
    while (receiver.word_queue.size() < RECORD_WORDS) begin
      #1us;
      waited = waited + 1;
      if (waited > limit_us)
        fail($sformatf("no record within %0d us", limit_us));
    end
    for (int i = 0; i < RECORD_WORDS; i++)
      record[i] = receiver.word_queue.pop_front();
    if (receiver.cycles_queue.size() > 0) begin
      longint cycles;
      real    ended;
      cycles = receiver.cycles_queue.pop_front();
      ended = receiver.end_queue.pop_front();
      record_start_ns = receiver.start_queue.pop_front();
      if (cycles > record_cycles_worst)
        record_cycles_worst = cycles;
      if (last_record_ns > 0.0 && ended - last_record_ns > (frames + 0.5) * FRAME_NS)
        dropped_frames = dropped_frames + int'((ended - last_record_ns) / FRAME_NS + 0.5) - frames;
      last_record_ns = ended;
    end
  endtask

  function automatic void acquisition_start();
    last_record_ns = 0.0;
  endfunction

  task automatic wait_quiet(input int microseconds);
    #(microseconds * 1us);
  endtask

  localparam int FIND = 0;
  localparam int KNOWN = 1;
  localparam int BY_PHASE = 2;

  // Check one record word by word. The bypass bits may still be the old ones on the first record after a
  // CONTROL write, because the gather samples them at its start.
  task automatic check_record(input int how, input logic [3:0] channels, input logic [7:0] status_must,
                              input logic [7:0] status_may, input bit term_write);
    bit         bypass_rotation;
    bit         bypass_correction;
    logic [7:0] rec_status;
    rec_status = record[RECORD_WORDS - 1][31:24];
    if ((rec_status & status_must) !== status_must || (rec_status & ~(status_must | status_may)) !== 8'd0)
      fail($sformatf("record %0d: interval errors %b in the status word, expected %b and allowed %b", records_checked,
                     rec_status, status_must, status_may));
    if (record[0][23:20] !== channels)
      fail($sformatf("record %0d: channel mask %b, expected %b (header %h)", records_checked, record[0][23:20],
                     channels, record[0]));
    bypass_rotation = record[0][19];
    bypass_correction = record[0][18];
    if ({bypass_rotation, bypass_correction} !== {control[9], control[8]} &&
        {bypass_rotation, bypass_correction} !== {control_before[9], control_before[8]})
      fail($sformatf("record %0d: header bypass bits %b%b do not follow CONTROL %h", records_checked,
                     bypass_rotation, bypass_correction, control));
    case (how)
      FIND: begin
        if (!bypass_rotation || !bypass_correction)
          fail("a raw record was expected");
        find_offsets(channels);
      end
      BY_PHASE: find_offsets_by_phase();
      default: ;
    endcase
    build_expected(channels, bypass_rotation, bypass_correction, expected_count, expected_buffer, rec_status, term_write);
    for (int i = 0; i < RECORD_WORDS; i++) begin
      if (record[i] !== expected[i]) begin
        if (i == 0)
          fail($sformatf("record %0d header %h, expected %h", records_checked, record[0], expected[0]));
        else if (i == RECORD_WORDS - 1)
          fail($sformatf("record %0d status word %h, expected %h", records_checked, record[i], expected[i]));
        else
          fail($sformatf("record %0d slot %0d channel %0d: %h, expected %h (offsets %0d %0d %0d %0d)", records_checked,
                         (i - 1) / 4, (i - 1) % 4, record[i], expected[i], offsets[0], offsets[1], offsets[2], offsets[3]));
      end
    end
    expected_count = (expected_count + 1) % 256;
    expected_buffer = !expected_buffer;
    records_checked = records_checked + 1;
  endtask

  // offsets relative to lane 0 stay fixed until a lane FIFO is reset
  task automatic check_deltas(input logic [3:0] channels, input int slack, input string what);
    for (int c = 1; c < 4; c++) begin
      int delta;
      int moved;
      if (!channels[c] || !channels[0])
        continue;
      delta = (offsets[c] - offsets[0] + 256) % 256;
      if (deltas_known) begin
        moved = (delta - deltas[c] + 256 + 128) % 256 - 128;
        if (moved > slack || moved < -slack)
          fail($sformatf("%s: lane %0d is %0d samples from lane 0, it was %0d", what, c, delta, deltas[c]));
      end
      deltas[c] = delta;
    end
    deltas[0] = 0;
    deltas_known = 1'b1;
  endtask

  // After a common release, each lane's first popped sample is its first captured one, so the
  // offset between two lanes equals the difference of their clock edge counts, give or take the
  // few samples by which their FIFO latencies differ. A lane further off announced samples it never
  // captured, or lost some.
  task automatic check_spread(input string what);
    for (int c = 1; c < 4; c++) begin
      int expected_delta;
      int delta;
      expected_delta = int'((lane_edges(c) - lane_edges(0)) % 256);
      delta = (offsets[c] - offsets[0] - expected_delta + 512 + 128) % 256 - 128;
      if (delta > 4 || delta < -4)
        fail($sformatf("%s: lane %0d is %0d samples from where its clock's edges put it", what, c, delta));
    end
  endtask

  // record header only, for records whose sums are not exact (broken map rule)
  task automatic skip_record();
    expected_count = (expected_count + 1) % 256;
    expected_buffer = !expected_buffer;
    records_checked = records_checked + 1;
  endtask

  // The bench's own gather arithmetic against the model's records for start offset 0 in every lane.
  task automatic self_check(input string name);
    logic [31:0] model_record [0:RECORD_WORDS-1];
    $readmemh({TOP_CASES, name, "_config.hex"}, config_words);
    $readmemh({TOP_CASES, name, "_terms1.hex"}, terms1);
    $readmemh({TOP_CASES, name, "_terms2.hex"}, terms2);
    $readmemh({TOP_CASES, name, "_expected.hex"}, model_record);
    frames = config_words[0] + 1;
    shift = config_words[1];
    reference = config_words[2];
    for (int c = 0; c < 4; c++)
      offsets[c] = 0;
    build_expected(4'hF, config_words[4][9], config_words[4][8], 0, 1'b0, 8'd0, 1'b0);
    for (int i = 0; i < RECORD_WORDS; i++)
      if (expected[i] !== model_record[i])
        fail($sformatf("bench arithmetic differs from %s_expected.hex at word %0d: %h, model %h", name, i,
                       expected[i], model_record[i]));
  endtask

  // chip reset: the pin is asynchronous, so it may fall and rise anywhere in a cycle
  task automatic chip_reset(input int cycles, input real phase);
    @(posedge core_clk);
    #(period_ns * (0.05 + 0.9 * phase));
    rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(period_ns * (0.05 + 0.9 * phase));
    rst_n = 1'b1;
    receiver.flush();
    expected_count = 0;
    expected_buffer = 1'b0;
    deltas_known = 1'b0;
    for (int k = 0; k < 256; k++)
      map_entries[k] = 16'd0;
    control = CONTROL_RESET_VALUE;
    control_before = CONTROL_RESET_VALUE;
  endtask

  task automatic pulse_trigger();
    trigger = 1'b1;
    #(10 * period_ns);
    trigger = 1'b0;
  endtask

  // ends of every run
  task automatic finish_run();
    if (spi.late_miso != 0)
      fail($sformatf("MISO changed %0d times later than five core cycles after falling SCLK (worst %0.2f ns)",
                     spi.late_miso, spi.worst_miso_ns));
    if (spi.idle_miso != 0)
      fail("MISO high outside a frame");
    if (receiver.window_errors != 0 || receiver.protocol_errors != 0)
      fail($sformatf("result port: %0d window errors, %0d protocol errors", receiver.window_errors,
                     receiver.protocol_errors));
    if (receiver.word_queue.size() != 0)
      fail($sformatf("%0d result words left unchecked", receiver.word_queue.size()));
    if (edge_errors != 0)
      fail($sformatf("outputs changed %0d times away from a rising core_clk edge", edge_errors));
    if (out_clk_in_reset != 0)
      fail($sformatf("out_clk was not 0 at %0d falling core_clk edges while rst_n was low", out_clk_in_reset));
    if (out_clk_broken != 0)
      fail($sformatf("out_clk left its pattern after %0d of %0d releases of rst_n, the first time at edge %0d",
                     out_clk_broken, out_clk_releases, out_clk_first_edge));
    $display("alwar_rx %s: %0d records checked, worst record %0d cycles, worst MISO delay %0.2f ns",
             test, records_checked, record_cycles_worst, spi.worst_miso_ns);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // The reset falls after time 0. A simulator clears an asynchronous flop only on that edge, so a reset
  // held from time 0 would leave the lane side, whose clock is still stopped, in its random start state.
  task automatic power_up();
    rst_n = 1'b1;
    #(2 * period_ns);
    rst_n = 1'b0;
    #(20 * period_ns);
    rst_n = 1'b1;
    // the map is cleared after reset before SPI reaches it
    #(300 * period_ns);
    expect_register(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after reset");
  endtask

  // runs
  task automatic run_workload();
    logic [3:0]  all;
    logic [31:0] value;
    logic [63:0] items [$];
    int          strongest;
    longint      wave_re;
    longint      wave_im;
    longint      largest;
    real         written_ns;
    all = 4'hF;
    power_up();
    load_map({BENCH_CASES, "map_end.hex"});
    load_terms("workload");
    configure(8, 3, 127, CONTROL_RAW, all);

    // Lane phases spread over a core period so that the lockstep pops bunch.
    start_lanes(0.0, 3.1, 6.7, 9.4);
    #5us;
    clear_status();
    $display("FIGURE acquire_start_ns %0d", longint'($realtime));
    start_acquisition();

    next_record(80);
    check_record(FIND, all, 8'd0, 8'd0, 1'b0);
    check_spread("workload");
    check_deltas(all, 0, "workload");
    set_control(32'd0);
    for (int r = 0; r < 5; r++) begin
      next_record(40);
      check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
    end
    $display("FIGURE acquire_end_ns %0d", longint'($realtime));
    expect_status(32'd0, 32'hFFFF_FFFF, "workload");
    stop_acquisition();
    wait_quiet(30);
    while (receiver.word_queue.size() >= RECORD_WORDS) begin
      next_record(1);
      check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
    end
    $display("FIGURE dropped_frames %0d", dropped_frames);
    $display("FIGURE record_cycles %0d", record_cycles_worst);
    if (dropped_frames != 0)
      fail($sformatf("%0d frames dropped", dropped_frames));
    if (record_cycles_worst > 2080)
      fail($sformatf("a record took %0d core cycles", record_cycles_worst));

    // Correction terms aimed at the strongest rotated a1 wave put both parts of its corrected value
    // near -28,000, just inside the lower bound, and the b1 wave of that slot near 33,600 (1 - j),
    // saturated both ways (SCALE 1, so that the wave is large enough). The terms are written while
    // records run, so records gathered around the write are checked for their flags only.
    reg_write(REG_SCALE, 32'd1);
    shift = 1;
    set_control(CONTROL_RAW);
    start_acquisition();
    next_record(80);
    check_record(FIND, all, 8'd0, 8'd0, 1'b0);
    build_expected(all, 1'b0, 1'b1, 0, 1'b0, 8'd0, 1'b0);
    strongest = 0;
    largest = 0;
    for (int s = 0; s < 128; s++) begin
      wave_re = signed16(expected[1 + 4 * s][31:16]);
      wave_im = signed16(expected[1 + 4 * s][15:0]);
      if (wave_re * wave_re + wave_im * wave_im > largest) begin
        strongest = s;
        largest = wave_re * wave_re + wave_im * wave_im;
      end
    end
    if (largest < 12000 * 12000)
      fail($sformatf("the strongest rotated a1 wave has a squared magnitude of %0d, too small for the bounds",
                     largest));
    // e00 = -28000 (1 + j) / a1 in Q2.13
    wave_re = signed16(expected[1 + 4 * strongest][31:16]);
    wave_im = signed16(expected[1 + 4 * strongest][15:0]);
    terms1[2 * strongest] = {16'((-28000 * 8192 * (wave_re + wave_im)) / largest),
                             16'((-28000 * 8192 * (wave_re - wave_im)) / largest), 32'd0};
    // e10 = 1.2 j e00
    terms1[2 * strongest + 1] = {16'(-(12 * signed16(terms1[2 * strongest][47:32])) / 10),
                                 16'((12 * signed16(terms1[2 * strongest][63:48])) / 10), 32'd0};
    set_control(32'd0);
    items.delete();
    items.push_back(terms1[2 * strongest]);
    items.push_back(terms1[2 * strongest + 1]);
    spi.write_items(SPACE_TERMS1, 2 * strongest, 64, items);
    written_ns = $realtime;
    do begin
      next_record(40);
      if (record_start_ns < written_ns + 5000.0)
        check_flags_only(all, 8'd0, 8'd0);
    end while (record_start_ns < written_ns + 5000.0);
    check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
    wave_re = signed16(record[1 + 4 * strongest][31:16]);
    wave_im = signed16(record[1 + 4 * strongest][15:0]);
    if (record[0][19:18] !== 2'b00 || wave_re < -32767 || wave_re > -24577 || wave_im < -32767 || wave_im > -24577
        || record[2 + 4 * strongest] !== 32'h7FFF_8000 || record[RECORD_WORDS - 1][2] !== 1'b1)
      fail($sformatf("slot %0d: bypass bits %b, corrected a1 %0d %0d, b1 %h, saturated bit %b", strongest,
                     record[0][19:18], wave_re, wave_im, record[2 + 4 * strongest], record[RECORD_WORDS - 1][2]));
    stop_acquisition();
    drain(KNOWN, all);
    reg_read(REG_STATUS, value);
    if ((value & 32'h007F_FFFF & ~(32'd1 << STATUS_TERM_WRITE)) !== (32'd1 << STATUS_SATURATED))
      fail($sformatf("STATUS reads %h after the records near the bounds", value));
  endtask


  // records still on their way after a stop
  task automatic drain(input int how, input logic [3:0] channels);
    wait_quiet(40);
    while (receiver.word_queue.size() >= RECORD_WORDS) begin
      next_record(1);
      check_record(how, channels, 8'd0, 8'd0, 1'b0);
    end
  endtask

  // records whose sums are not exact (a broken map rule): header and status fields only
  task automatic check_flags_only(input logic [3:0] channels, input logic [7:0] status_must, input logic [7:0] status_may);
    logic [7:0] rec_status;
    rec_status = record[RECORD_WORDS - 1][31:24];
    if (record[0][23:20] !== channels || record[0][31:24] !== 8'(expected_count) || record[0][16] !== expected_buffer
        || record[RECORD_WORDS - 1][23:16] !== 8'(expected_count))
      fail($sformatf("record %0d: header %h or status word %h wrong (count %0d, buffer %0d)", records_checked, record[0],
                     record[RECORD_WORDS - 1], expected_count, expected_buffer));
    if ((rec_status & status_must) !== status_must || (rec_status & ~(status_must | status_may)) !== 8'd0)
      fail($sformatf("record %0d: interval errors %b, expected %b and allowed %b", records_checked, rec_status,
                     status_must, status_may));
    skip_record();
  endtask

  task automatic expect_no_record(input int microseconds, input string what);
    int queued;
    queued = receiver.word_queue.size() + receiver.count;
    wait_quiet(microseconds);
    if (receiver.word_queue.size() + receiver.count != queued)
      fail({"a record came out ", what});
  endtask

  task automatic wait_record_word(input int word);
    while (receiver.count < word)
      @(posedge out_clk);
  endtask

  task automatic start_spi_after_reset();
    // a frame may begin three core cycles after rst_n rises, and this one does
    repeat (3) @(posedge core_clk);
    #(period_ns * 0.1);
  endtask

  int offsets_before [0:3];

  function automatic void keep_offsets();
    for (int c = 0; c < 4; c++)
      offsets_before[c] = offsets[c];
  endfunction

  // lane c left and rejoined: the other lanes keep their offsets, lane c may move by one sample
  task automatic check_rejoined(input logic [3:0] rejoined, input string what);
    for (int c = 0; c < 4; c++) begin
      int moved;
      moved = (offsets[c] - offsets_before[c] + 256 + 128) % 256 - 128;
      if (!rejoined[c] && moved != 0)
        fail($sformatf("%s: healthy lane %0d moved by %0d samples", what, c, moved));
      if (rejoined[c] && (moved > 1 || moved < -1))
        fail($sformatf("%s: lane %0d rejoined %0d samples away", what, c, moved));
    end
  endtask

  // Records around a lane leaving and rejoining: finished records with every lane, then one that lost the
  // lane, then records without it, and a raw record once it has rejoined.
  task automatic follow_rejoin(input logic [3:0] leaving, input logic [7:0] status_may, input string what);
    int stage;
    stage = 0;
    for (int r = 0; r < 6 && stage < 2; r++) begin
      next_record(40);
      if (record[0][23:20] === 4'hF && stage == 0) begin
        check_record(KNOWN, 4'hF, 8'd0, 8'd0, 1'b0);
      end else if (record[0][23:20] === ~leaving) begin
        if (stage == 0)
          check_record(KNOWN, ~leaving, 8'd1 << REC_CHANNEL_LOST, status_may, 1'b0);
        else
          check_record(KNOWN, ~leaving, 8'd0, 8'd0, 1'b0);
        stage = 1;
      end else if (record[0][23:20] === 4'hF && stage == 1) begin
        check_record(FIND, 4'hF, 8'd0, 8'd0, 1'b0);
        check_rejoined(leaving, what);
        stage = 2;
      end else begin
        fail($sformatf("%s: record with channels %b", what, record[0][23:20]));
      end
    end
    if (stage != 2)
      fail($sformatf("%s: the lane did not rejoin within six records", what));
  endtask

  task automatic run_phases();
    logic [3:0] all;
    int         first_offsets [0:4];
    all = 4'hF;
    power_up();
    load_map({TOP_CASES, "map.hex"});
    configure(8, 3, 72, CONTROL_RAW | CONTROL_TRIGGER_ENABLE, all);
    // values below 7 act as 7
    reg_write(REG_INTERVAL, 32'd2);
    start_lanes(0.0, 4.3, 8.1, 2.2);
    #5us;
    clear_status();

    // the same inter-lane offsets in every acquisition, whatever the trigger phase
    for (int acquisition = 0; acquisition < 5; acquisition++) begin
      if (acquisition == 0) begin
        start_acquisition();
      end else begin
        #(1.37us * acquisition);
        @(posedge core_clk);
        #(period_ns * 0.19 * acquisition);
        pulse_trigger();
        acquisition_start();
      end
      next_record(80);
      if (acquisition == 3) begin
        check_record(BY_PHASE, all, 8'd0, 8'd0, 1'b0);
      end else begin
        check_record(FIND, all, 8'd0, 8'd0, 1'b0);
        if (acquisition == 0)
          check_spread("phases");
        check_deltas(all, 0, $sformatf("acquisition %0d", acquisition));
      end
      first_offsets[acquisition] = offsets[0];
      next_record(40);
      check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
      if (acquisition == 2)
        set_control(CONTROL_BYPASS_CORRECTION | CONTROL_TRIGGER_ENABLE);
      else if (acquisition == 3)
        set_control(CONTROL_RAW | CONTROL_TRIGGER_ENABLE);
      stop_acquisition();
      drain(KNOWN, all);
    end
    $display("lane 0 offsets of the acquisitions: %0d %0d %0d %0d %0d, lanes 1..3 at %0d %0d %0d", first_offsets[0],
             first_offsets[1], first_offsets[2], first_offsets[3], first_offsets[4], deltas[1], deltas[2], deltas[3]);

    // A trigger while running drops the interval in progress. A record finished before it may still
    // come out, with the old offsets, and every later record holds only frames after the trigger.
    start_acquisition();
    next_record(80);
    check_record(FIND, all, 8'd0, 8'd0, 1'b0);
    keep_offsets();
    #1us;
    pulse_trigger();
    next_record(60);
    build_expected(all, 1'b1, 1'b1, expected_count, expected_buffer, 8'd0, 1'b0);
    if (record[0] === expected[0] && record[1] === expected[1] && record[300] === expected[300])
      check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
    else begin
      check_record(FIND, all, 8'd0, 8'd0, 1'b0);
      check_deltas(all, 0, "trigger while running");
    end
    next_record(40);
    check_record(FIND, all, 8'd0, 8'd0, 1'b0);
    check_deltas(all, 0, "trigger while running");
    if (offsets[0] == offsets_before[0])
      $display("note: the trigger while running kept lane 0's offset, so frames before it would not show");

    // lane 2 reset alone in mid-interval, then it rejoins while the others go on
    keep_offsets();
    #8us;
    set_lanes(all, 4'b0100);
    set_lanes(all, 4'b0000);
    follow_rejoin(4'b0100, 8'd0, "lane 2 reset");
    expect_status(32'd1 << STATUS_CHANNEL_LOST, 32'hFFFF_FFFF, "after the lane 2 reset");
    next_record(40);
    check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
    stop_acquisition();
    drain(KNOWN, all);
  endtask

  // A frame that starts with lane sample n0 (captured at edge n0 + 1) releases its last bin with the
  // pop of sample n0 + 527, which enters the FIFO at edge n0 + 529. The last record read fixes which
  // frames end an interval, since its first word leaves well within a frame of its interval's end.
  task automatic stop_at_interval_end(input int lane, output int intervals);
    longint now_edges;
    longint start_edges;
    longint last_bin;
    longint target;
    now_edges = lane_edges(lane);
    start_edges = now_edges - longint'(($realtime - record_start_ns) / 10.0);
    last_bin = start_edges - 20;
    last_bin = last_bin - (((last_bin - offsets[lane] - 527) % 256) + 256) % 256;
    target = last_bin;
    intervals = 0;
    while (target < now_edges + 100) begin
      target = target + 256 * frames;
      intervals = intervals + 1;
    end
    $display("lane %0d stops after sample %0d, %0d intervals on, with %0d samples from a last bin to its record",
             lane, target, intervals, start_edges - last_bin);
    case (lane)
      0: wait (lane0.edges == target + 2);
      1: wait (lane1.edges == target + 2);
      2: wait (lane2.edges == target + 2);
      default: wait (lane3.edges == target + 2);
    endcase
    lane_stop(lane);
  endtask

  task automatic run_lanes();
    logic [3:0]  all;
    logic [31:0] value;
    logic [7:0]  stall_flags;
    int          intervals;
    all = 4'hF;
    stall_flags = (8'd1 << REC_STALL) | (8'd1 << REC_FIFO_OVF) | (8'd1 << REC_CHANNEL_LOST) | (8'd1 << REC_SKIPPED);
    power_up();
    load_map({TOP_CASES, "map.hex"});
    configure(8, 3, 72, CONTROL_RAW, all);

    // Lane 2's clock starts 3 us after the others. Released with its clock stopped, it stays out of
    // the pop group until it has samples, so the others go on without an overflow.
    // The LANES write of configure releases every lane about 15 us before its clock starts. Each lane
    // then has no credit and no lane_ready for far more than 64 cycles, so all four stall flags must be
    // set. A lane that left its reset holding a credit would never flag.
    lane_start(0, 1.3);
    lane_start(1, 6.1);
    lane_start(3, 8.8);
    #3us;
    lane_start(2, 3.7);
    #5us;
    expect_status(32'hF << STATUS_STALL, 32'h0000_FF00, "lane 2 started late");
    start_acquisition();
    next_record(80);
    check_record(FIND, all, 8'd0, 8'd0, 1'b0);
    check_spread("lanes");
    set_control(CONTROL_BYPASS_CORRECTION);
    next_record(40);
    check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);

    // lane 3 disabled: zero waves from the interval it left
    keep_offsets();
    set_lanes(4'b0111, 4'b0000);
    for (int r = 0; r < 4; r++) begin
      next_record(40);
      if (record[0][23:20] === 4'hF && r == 0)
        check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
      else if (record[0][23:20] === 4'b0111)
        check_record(KNOWN, 4'b0111, 8'd0, 8'd1 << REC_CHANNEL_LOST, 1'b0);
      else
        fail($sformatf("lane 3 disabled: record with channels %b", record[0][23:20]));
    end

    // a1 disabled as well: no rotation, and the skip is flagged
    set_lanes(4'b0110, 4'b0000);
    for (int r = 0; r < 4; r++) begin
      next_record(40);
      if (record[0][23:20] === 4'b0111 && r == 0)
        check_record(KNOWN, 4'b0111, 8'd0, 8'd0, 1'b0);
      else if (record[0][23:20] === 4'b0110)
        check_record(KNOWN, 4'b0110, 8'd0, 8'd1 << REC_CHANNEL_LOST, 1'b0);
      else
        fail($sformatf("lane 0 disabled: record with channels %b", record[0][23:20]));
    end
    reg_read(REG_STATUS, value);
    if (!value[STATUS_ROTATION_SKIPPED] || !value[STATUS_CHANNEL_LOST])
      fail($sformatf("STATUS %h lacks rotation_skipped or channel_lost", value));
    clear_status();

    // both back through a lane reset, since their FIFOs overflowed while they were not popped
    set_control(CONTROL_RAW);
    set_lanes(all, 4'b1001);
    set_lanes(all, 4'b0000);
    for (int r = 0; r < 6; r++) begin
      next_record(40);
      if (record[0][23:20] === 4'b0110) begin
        check_record(KNOWN, 4'b0110, 8'd0, 8'd0, 1'b0);
      end else if (record[0][23:20] === all) begin
        check_record(FIND, all, 8'd0, 8'd0, 1'b0);
        check_rejoined(4'b1001, "lanes 0 and 3 back");
        break;
      end else
        fail($sformatf("lanes 0 and 3 back: record with channels %b", record[0][23:20]));
      if (r == 5)
        fail("lanes 0 and 3 did not rejoin within six records");
    end
    check_deltas(all, 0, "lanes 0 and 3 back");

    // Lane 1's clock stops just after the sample whose pop carries the last bin of an interval. That
    // interval is complete and must come out exact, and no record may follow it.
    clear_status();
    stop_at_interval_end(1, intervals);
    #2us;
    reg_read(REG_STATUS, value);
    if (!value[STATUS_STALL + 1])
      fail($sformatf("STATUS %h: no stall flag for lane 1 with its clock stopped", value));
    for (int r = 0; r < intervals; r++) begin
      next_record(40);
      check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
    end
    expect_no_record(40, "with lane 1 stalled");
    set_lanes(4'b1101, 4'b0000);
    // The other FIFOs overflowed during the stall, so the first interval after it holds a frame
    // across the dropped samples, and their backlog drains at a pop per cycle, faster than the map
    // rule assumes. That record is checked for its flags only. The offsets have moved, and raw
    // records find them again.
    next_record(60);
    check_flags_only(4'b1101, 8'd1 << REC_FIFO_OVF, stall_flags | (8'd1 << REC_QUEUE_OVERFLOW));
    for (int r = 0; r < 2; r++) begin
      next_record(40);
      check_record(FIND, 4'b1101, 8'd0, stall_flags & ~(8'd1 << REC_FIFO_OVF), 1'b0);
    end

    // everything back
    lane_start(1, 0.0);
    set_lanes(all, all);
    set_lanes(all, 4'b0000);
    clear_status();
    start_acquisition();
    for (int r = 0; r < 3; r++) begin
      next_record(80);
      if (r == 0 && record[0][23:20] !== all) begin
        skip_record();
        continue;
      end
      check_record(FIND, all, 8'd0, 8'd0, 1'b0);
    end
    stop_acquisition();
    drain(KNOWN, all);
    expect_status(32'd0, 32'h007F_FFFF, "lanes run end");
  endtask

  task automatic run_tables();
    logic [3:0]  all;
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] items [$];
    int          dropped;
    all = 4'hF;
    power_up();

    // a term write with no gather running sets nothing
    spi.write(SPACE_TERMS1, 20, 64, 64'h2000_0000_0000_0000);
    spi.read(SPACE_TERMS1, 20, 64, word);
    if (word !== 64'h2000_0000_0000_0000)
      fail($sformatf("error term reads back %h", word));

    // starts with 127 and 129 kept positions are refused
    load_map({TOP_CASES, "map_127.hex"});
    configure(8, 3, 72, CONTROL_RAW, all);
    start_lanes(2.0, 7.5, 4.4, 0.6);
    #5us;
    clear_status();
    start_acquisition();
    expect_register(REG_STATE, {7'd0, 9'd127, 16'd0}, 32'h01FF_0001, "start with 127 kept");
    expect_status(32'd1 << STATUS_START_REFUSED, 32'h007F_FFFF, "start with 127 kept");
    change_map({TOP_CASES, "map_129.hex"});
    start_acquisition();
    expect_register(REG_STATE, {7'd0, 9'd129, 16'd0}, 32'h01FF_0001, "start with 129 kept");
    expect_status(32'd1 << STATUS_START_REFUSED, 32'h007F_FFFF, "start with 129 kept");
    expect_no_record(40, "after a refused start");

    // the map as written reads back
    change_map({TOP_CASES, "map.hex"});
    spi.read_items(SPACE_MAP, 64, 16, 32, items);
    foreach (items[i])
      if (items[i][15:0] !== map_entries[64 + i])
        fail($sformatf("map entry %0d reads %h, written %h", 64 + i, items[i][15:0], map_entries[64 + i]));
    start_acquisition();
    next_record(80);
    check_record(FIND, all, 8'd0, 8'd0, 1'b0);
    check_spread("tables");

    // a map write while running is refused and changes nothing
    dropped = 0;
    while (map_entries[dropped][15])
      dropped = dropped + 1;
    spi.write(SPACE_MAP, dropped, 16, 64'h8000 | 64'(dropped));
    spi.read(SPACE_MAP, dropped, 16, word);
    if (word[15:0] !== map_entries[dropped])
      fail($sformatf("map entry %0d changed to %h while running", dropped, word[15:0]));
    expect_status(32'd1 << STATUS_MAP_REFUSED, 32'h007F_FFFF, "map write while running");
    next_record(40);
    check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);

    // an error-term write late in a gather is flagged in that record only
    while (receiver.count != 0)
      @(posedge out_clk);
    wait_record_word(150);
    spi.write(SPACE_TERMS2, 200, 64, 64'h0000_0000_2000_0000);
    next_record(40);
    check_record(KNOWN, all, 8'd0, 8'd0, 1'b1);
    expect_status(32'd1 << STATUS_TERM_WRITE, 32'h007F_FFFF, "term write during a gather");
    next_record(40);
    check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
    stop_acquisition();
    drain(KNOWN, all);

    // two runs of 12 with one dropped position between them overflow the queues, which is flagged
    change_map({BENCH_CASES, "map_break.hex"});
    clear_status();
    start_acquisition();
    for (int r = 0; r < 2; r++) begin
      next_record(80);
      check_flags_only(all, 8'd1 << REC_QUEUE_OVERFLOW, 8'd0);
    end
    stop_acquisition();
    wait_quiet(40);
    while (receiver.word_queue.size() >= RECORD_WORDS) begin
      next_record(1);
      check_flags_only(all, 8'd1 << REC_QUEUE_OVERFLOW, 8'd0);
    end
    expect_status(32'd1 << STATUS_QUEUE_OVERFLOW, 32'h007F_FFFF, "map against the rule");

    // With only the second half of the arrival order kept, every walk reads 128 dropped positions
    // first, in the one cycle of four that the lookups leave. An SPI read that has waited four
    // cycles goes ahead of the walk, so a burst read across two walks has no late item. The kept
    // half also keeps the banks busy for half of every frame, which slows the gather, so records may
    // run short of words and intervals may be skipped.
    load_map({BENCH_CASES, "map_late.hex"});
    clear_status();
    start_acquisition();
    spi.read_items(SPACE_MAP, 0, 16, 40, items);
    foreach (items[i])
      if (items[i][15:0] !== map_entries[i])
        fail($sformatf("map entry %0d reads %h during the walks, written %h", i, items[i][15:0], map_entries[i]));
    if (receiver.word_queue.size() + receiver.count < RECORD_WORDS + 1)
      fail($sformatf("%0d record words received during the map read, so two walks did not overlap it",
                     receiver.word_queue.size() + receiver.count));
    stop_acquisition();
    wait_quiet(40);
    while (receiver.word_queue.size() >= RECORD_WORDS) begin
      next_record(1);
      check_flags_only(all, 8'd1 << REC_QUEUE_OVERFLOW, 8'd1 << REC_SKIPPED);
    end
    reg_read(REG_STATUS, value);
    if ((value & 32'h007F_FFFF & ~((32'd1 << STATUS_SKIPPED) | (32'd1 << STATUS_RESULT_UNDERFLOW)))
        !== (32'd1 << STATUS_QUEUE_OVERFLOW))
      fail($sformatf("STATUS reads %h after the map read during the walks", value));
    clear_status();

    // and the map at the rule's limit is exact again
    load_map({TOP_CASES, "map.hex"});
    start_acquisition();
    next_record(80);
    check_record(FIND, all, 8'd0, 8'd0, 1'b0);
    next_record(40);
    check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
    stop_acquisition();
    drain(KNOWN, all);
    expect_status(32'd0, 32'h007F_FFFF, "tables run end");
  endtask

  task automatic run_spi();
    logic [63:0] items [$];
    logic [31:0] value;
    logic [63:0] word;
    power_up();

    // reset values in one burst read
    spi.read_items(SPACE_REGISTERS, 0, 32, 8, items);
    if (items[0][31:0] !== CHIP_ID || items[1][31:0] !== CONTROL_RESET_VALUE || items[2][31:0] !== LANES_RESET_VALUE
        || items[3][31:0] !== INTERVAL_RESET_VALUE || items[4][31:0] !== 0 || items[5][31:0] !== 0 || items[6][31:0] !== 0)
      fail($sformatf("reset values %h %h %h %h %h %h %h", items[0][31:0], items[1][31:0], items[2][31:0],
                     items[3][31:0], items[4][31:0], items[5][31:0], items[6][31:0]));

    // burst write and read back, unused bits read 0
    items.delete();
    items.push_back(64'hFFFF_FFFF);
    items.push_back(64'hFFFF_FFFF);
    items.push_back(64'hFFFF_FFFF);
    spi.write_items(SPACE_REGISTERS, REG_INTERVAL, 32, items);
    spi.read_items(SPACE_REGISTERS, REG_INTERVAL, 32, 3, items);
    if (items[0][31:0] !== 32'h0000_FFFF || items[1][31:0] !== 32'h0000_001F || items[2][31:0] !== 32'h0000_007F)
      fail($sformatf("INTERVAL, SCALE, REFERENCE read %h %h %h after writing ones", items[0][31:0], items[1][31:0],
                     items[2][31:0]));

    // undefined address
    reg_write(40, 32'h1234_5678);
    expect_register(40, 32'd0, 32'hFFFF_FFFF, "undefined address");

    // a frame cut inside its item does nothing, bits after the last item are ignored
    reg_write(REG_REFERENCE, 32'h0000_0011);
    spi.write_cut(SPACE_REGISTERS, REG_REFERENCE, 32, 64'h0000_0022, 8 + 16 + 31);
    expect_register(REG_REFERENCE, 32'h11, 32'hFFFF_FFFF, "frame cut short");
    spi.head(1'b0, SPACE_REGISTERS, REG_REFERENCE);
    spi.push_bits(64'h0000_0033, 32);
    spi.push_bits(64'h5, 5);
    spi.run_frame();
    expect_register(REG_REFERENCE, 32'h33, 32'hFFFF_FFFF, "extra bits after the item");

    // a command with reserved bits set is ignored and flagged
    spi.tx_bits.delete();
    spi.push_bits(64'h41, 8);
    spi.push_bits(64'(REG_REFERENCE), 16);
    spi.push_bits(64'h44, 32);
    spi.run_frame();
    expect_register(REG_REFERENCE, 32'h33, 32'hFFFF_FFFF, "reserved command bits");
    expect_status(32'd1 << STATUS_SPI_COMMAND, 32'h007F_FFFF, "reserved command bits");

    // map and error terms: burst write, burst read, cleared entries read 0
    #2us;
    items.delete();
    for (int i = 0; i < 6; i++)
      items.push_back(64'(16'h8000 | 16'(i * 1111)));
    spi.write_items(SPACE_MAP, 100, 16, items);
    spi.read_items(SPACE_MAP, 98, 16, 10, items);
    for (int i = 0; i < 10; i++) begin
      logic [15:0] written;
      written = (i >= 2 && i < 8) ? 16'h8000 | 16'((i - 2) * 1111) : 16'd0;
      if (items[i][15:0] !== written)
        fail($sformatf("map entry %0d reads %h, expected %h", 98 + i, items[i][15:0], written));
    end
    expect_register(REG_STATE, {7'd0, 9'd6, 16'd0}, 32'h01FF_0000, "kept count after six kept writes");
    items.delete();
    items.push_back(64'h0123_4567_89AB_CDEF);
    items.push_back(64'hFEDC_BA98_7654_3210);
    spi.write_items(SPACE_TERMS2, 254, 64, items);
    spi.read_items(SPACE_TERMS2, 254, 64, 2, items);
    if (items[0] !== 64'h0123_4567_89AB_CDEF || items[1] !== 64'hFEDC_BA98_7654_3210)
      fail($sformatf("error terms read %h %h", items[0], items[1]));

    // 10 MHz raises no ratio flag, and the shortest half-period seen is above six cycles
    reg_read(REG_STATE, value);
    if (value[31:25] < 6)
      fail($sformatf("STATE reports a shortest half-period of %0d cycles at 10 MHz", value[31:25]));
    expect_status(32'd0, 32'h007F_FFFF, "SPI at 10 MHz");

    // just above the limit is still fine
    spi.half_ns = 47.0;
    reg_write(REG_SCALE, 32'd5);
    spi.half_ns = 50.0;
    expect_status(32'd0, 32'd1 << STATUS_SPI_RATIO, "SPI at 10.6 MHz");

    // a faster master is flagged, and the clear resets the measurement
    spi.half_ns = 25.0;
    reg_write(REG_SCALE, 32'd6);
    spi.half_ns = 50.0;
    reg_read(REG_STATE, value);
    if (value[31:25] > 4)
      fail($sformatf("STATE reports a shortest half-period of %0d cycles after a 20 MHz frame", value[31:25]));
    expect_status(32'd1 << STATUS_SPI_RATIO, 32'd1 << STATUS_SPI_RATIO, "SPI at 20 MHz");
    expect_status(32'd0, 32'h007F_FFFF, "after clearing the ratio flag");
    reg_read(REG_STATE, value);
    if (value[31:25] < 6)
      fail($sformatf("STATE still reports %0d cycles after the clear", value[31:25]));

    // At 20 MHz a map read right after a chip reset is due before the map clear ends, so it goes
    // out as zeros and is flagged late
    chip_reset(RESET_CYCLES, 0.3);
    start_spi_after_reset();
    spi.half_ns = 25.0;
    spi.read(SPACE_MAP, 3, 16, word);
    spi.half_ns = 50.0;
    expect_status((32'd1 << STATUS_SPI_LATE) | (32'd1 << STATUS_SPI_RATIO), 32'h007F_FFFF,
                  "map read during the clear");
  endtask

  // chip reset at the minimum length, then an SPI access as early as the interface allows
  task automatic reset_and_probe(input real phase, input string what);
    chip_reset(RESET_CYCLES, phase);
    start_spi_after_reset();
    expect_register(REG_ID, CHIP_ID, 32'hFFFF_FFFF, what);
    expect_register(REG_CONTROL, CONTROL_RESET_VALUE, 32'hFFFF_FFFF, what);
    expect_register(REG_LANES, LANES_RESET_VALUE, 32'hFFFF_FFFF, what);
    expect_register(REG_STATE, 32'd0, 32'h01FF_FF0F, what);
    expect_status(32'd0, 32'h007F_FFFF, what);
  endtask

  task automatic restart_after_reset();
    #2us;
    load_map({TOP_CASES, "map.hex"});
    configure(8, 3, 72, CONTROL_RAW, 4'hF);
    #3us;
    clear_status();
    start_acquisition();
    next_record(80);
    check_record(FIND, 4'hF, 8'd0, 8'd0, 1'b0);
  endtask

  task automatic run_resets();
    logic [3:0]  all;
    logic [63:0] items [$];
    all = 4'hF;
    power_up();
    start_lanes(0.0, 2.9, 5.3, 8.6);
    restart_after_reset();

    // alone in mid-traffic, in the middle of a record
    wait_record_word(200);
    reset_and_probe(0.37, "chip reset during a record");
    if (res_valid !== 1'b0)
      fail("res_valid high after a chip reset");
    spi.read_items(SPACE_MAP, 0, 16, 16, items);
    #2us;
    spi.read_items(SPACE_MAP, 0, 16, 16, items);
    foreach (items[i])
      if (items[i][15:0] !== 16'd0)
        fail($sformatf("map entry %0d is %h after the chip reset", i, items[i][15:0]));
    restart_after_reset();

    // minimum length from running states, stepped across a lane clock period; every other one
    // lands while all lane resets are held as well
    for (int step = 0; step < 8; step++) begin
      #($urandom_range(3000, 15000) * 1ns);
      if (step % 2 == 1)
        set_lanes(all, all);
      @(posedge adc_clk[0]);
      #(step * 1.25ns);
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge core_clk);
      #(period_ns * 0.5);
      rst_n = 1'b1;
      receiver.flush();
      expected_count = 0;
      expected_buffer = 1'b0;
      deltas_known = 1'b0;
      control = CONTROL_RESET_VALUE;
      control_before = CONTROL_RESET_VALUE;
      start_spi_after_reset();
      expect_register(REG_ID, CHIP_ID, 32'hFFFF_FFFF, $sformatf("reset step %0d", step));
      expect_register(REG_LANES, LANES_RESET_VALUE, 32'hFFFF_FFFF, $sformatf("reset step %0d", step));
      if (step == 3 || step == 7)
        restart_after_reset();
      else
        set_lanes(all, 4'd0);
    end

    // a reset inside an SPI frame cuts it, and the next frame works
    fork
      reg_write(REG_REFERENCE, 32'h55);
      begin
        #3us;
        chip_reset(RESET_CYCLES, 0.6);
      end
    join
    #1us;
    expect_register(REG_REFERENCE, 32'd0, 32'hFFFF_FFFF, "reset inside an SPI frame");
    reg_write(REG_REFERENCE, 32'h56);
    expect_register(REG_REFERENCE, 32'h56, 32'hFFFF_FFFF, "frame after the cut one");
    expect_no_record(30, "after the last reset");
  endtask

  // Edges of the cycle rule for starts, stops and map writes. Edge 1 is the first core edge that sees
  // the pin high, and the event takes effect in the cycle that begins at edge n.
  localparam int TRIGGER_START_EDGE = 3;
  localparam int CONTROL_EDGE = 4;
  localparam int MAP_STEP_EDGE = 7;

  localparam int MAP_WRITE_BITS = 40;
  localparam int CONTROL_WRITE_BITS = 56;

  // A stop unlocks the map within this many cycles when one finished record is left to gather
  localparam int STOP_RELEASE_CYCLES = 2300;

  // The write starts so that its last rising SCLK edge falls midway between two core edges, and the
  // trigger rises midway through the core cycle that begins delay_cycles core edges after that SCLK
  // edge. The trigger's edge 1 is then the write's edge delay_cycles + 1, so both take effect in the
  // same cycle at the delay below.
  localparam int MEETING_DELAY = MAP_STEP_EDGE - TRIGGER_START_EDGE;

  task automatic trigger_against_write(input int position, input logic [15:0] value, input int delay_cycles);
    @(posedge core_clk);
    #(period_ns * 0.83);
    fork
      spi.write(SPACE_MAP, position, 16, {48'd0, value});
      begin
        repeat (MAP_WRITE_BITS) @(posedge spi_sclk);
        repeat (delay_cycles) @(posedge core_clk);
        #(period_ns * 0.5);
        pulse_trigger();
      end
    join
  endtask

  // map write with no start near it, which must be taken
  task automatic write_entry(input int position, input logic [15:0] value, input string what);
    spi.write(SPACE_MAP, position, 16, {48'd0, value});
    map_entries[position] = value;
    rank_slots();
    expect_register(REG_STATE, {7'd0, 9'(kept_total), 16'd0}, 32'h01FF_0001, what);
    expect_status(32'd0, 32'h007F_FFFF, what);
  endtask

  // One start against one map write, stopped long before its first interval could end. STATE,
  // STATUS and the entry read back must agree on what happened.
  task automatic start_against_write(input int position, input logic [15:0] value, input int delay,
                                     output bit started, output bit written);
    logic [31:0] state;
    logic [31:0] status;
    logic [63:0] word;
    logic [15:0] previous;
    previous = map_entries[position];
    trigger_against_write(position, value, delay);
    reg_read(REG_STATE, state);
    stop_acquisition();
    reg_read(REG_STATUS, status);
    spi.read(SPACE_MAP, position, 16, word);
    started = state[0];
    written = word[15:0] === value;
    if (!written && word[15:0] !== previous)
      fail($sformatf("trigger %0d cycles after the map write: entry %0d reads %h, neither %h nor %h", delay,
                     position, word[15:0], previous, value));
    map_entries[position] = word[15:0];
    rank_slots();
    if (state[24:16] !== 9'(kept_total) || status[STATUS_START_REFUSED] === started
        || status[STATUS_MAP_REFUSED] === written
        || (status & 32'h007F_FFFF & ~((32'd1 << STATUS_START_REFUSED) | (32'd1 << STATUS_MAP_REFUSED))) !== 32'd0)
      fail($sformatf("trigger %0d cycles after the map write: STATE %h, STATUS %h, entry %h", delay, state,
                     status, word[15:0]));
    $display("trigger %0d cycles after the map write: start %0s, write %0s, %0d kept", delay,
             started ? "accepted" : "refused", written ? "taken" : "refused", kept_total);
    clear_status();
  endtask

  task automatic run_start_write();
    logic [3:0]  all;
    logic [63:0] word;
    logic [15:0] kept_value;
    logic [15:0] dropped_value;
    int          position;
    int          second;
    int          words_at_stop;
    int          records_at_stop;
    int          words_at_write;
    bit          started;
    bit          written;
    real         stop_sclk_ns;
    real         release_sclk_ns;
    all = 4'hF;
    power_up();
    load_map({TOP_CASES, "map.hex"});
    configure(8, 3, 72, CONTROL_RAW | CONTROL_TRIGGER_ENABLE, all);
    start_lanes(1.9, 5.2, 0.7, 7.4);
    #5us;
    clear_status();

    position = 0;
    while (!map_entries[position][15])
      position = position + 1;
    second = position + 1;
    while (!map_entries[second][15])
      second = second + 1;
    kept_value = map_entries[position];
    dropped_value = kept_value & 16'h7FFF;

    // A write that drops a kept entry. Up to the meeting cycle the start locks the map first and runs
    // with 128 kept, one cycle later the write is seen and the start is refused with 127.
    for (int delay = MEETING_DELAY - 2; delay <= MEETING_DELAY + 2; delay++) begin
      start_against_write(position, dropped_value, delay, started, written);
      if (started == (delay > MEETING_DELAY) || written != (delay > MEETING_DELAY))
        fail($sformatf("dropping entry %0d against a trigger %0d cycles later: start %0d, write %0d", position,
                       delay, started, written));
      if (written)
        write_entry(position, kept_value, "entry put back after a stop");
    end

    // A write that completes the map. A refused start does not lock it, so the write in the meeting
    // cycle is taken and only a later start sees 128.
    write_entry(position, dropped_value, "entry dropped before the start");
    for (int delay = MEETING_DELAY - 1; delay <= MEETING_DELAY + 1; delay++) begin
      start_against_write(position, kept_value, delay, started, written);
      if (started != (delay > MEETING_DELAY) || !written)
        fail($sformatf("completing the map at entry %0d against a trigger %0d cycles later: start %0d, write %0d",
                       position, delay, started, written));
      if (delay < MEETING_DELAY + 1)
        write_entry(position, dropped_value, "entry dropped again after a stop");
    end

    // the meeting cycle again, left running on the full map, so records must be exact
    trigger_against_write(position, dropped_value, MEETING_DELAY);
    acquisition_start();
    expect_register(REG_STATE, {7'd0, 9'd128, 16'd1}, 32'h01FF_0001, "start that met the map write");
    expect_status(32'd1 << STATUS_MAP_REFUSED, 32'h007F_FFFF, "start that met the map write");
    spi.read(SPACE_MAP, position, 16, word);
    if (word[15:0] !== kept_value)
      fail($sformatf("entry %0d reads %h after its write met a start, written before as %h", position, word[15:0],
                     kept_value));
    next_record(80);
    check_record(FIND, all, 8'd0, 8'd0, 1'b0);
    next_record(40);
    check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);

    // Stop 150 ns after the expected first word of the record two intervals on, so that its interval
    // has finished and most of its gather is still to come. The record before it is queued by then.
    #(record_start_ns + 2 * frames * FRAME_NS + 150.0 - (CONTROL_WRITE_BITS * 2 - 1) * spi.half_ns - $realtime);
    @(posedge core_clk);
    #(period_ns * 0.5);
    fork
      stop_acquisition();
      begin
        repeat (CONTROL_WRITE_BITS) @(posedge spi_sclk);
        stop_sclk_ns = $realtime;
        words_at_stop = receiver.count;
        records_at_stop = receiver.word_queue.size() / RECORD_WORDS;
      end
    join
    if (words_at_stop == 0 || records_at_stop != 1)
      fail($sformatf("stop: %0d words of the next record and %0d queued records at its last SCLK edge",
                     words_at_stop, records_at_stop));
    $display("stop with %0d words of a finished record sent", words_at_stop);

    // A write while the record is still coming out, so before the gather has read its last slot, is
    // refused. One whose step comes at the bound is taken. It has the stop's SCLK phase, so its edge 1
    // is the stop's edge 1 plus a whole number of cycles.
    fork
      spi.write(SPACE_MAP, position, 16, {48'd0, dropped_value});
      begin
        repeat (MAP_WRITE_BITS) @(posedge spi_sclk);
        words_at_write = receiver.count;
      end
    join
    if (words_at_write > RECORD_WORDS / 2)
      fail($sformatf("the write during the gather came with %0d words of the record sent", words_at_write));
    spi.read(SPACE_MAP, position, 16, word);
    if (word[15:0] !== kept_value)
      fail($sformatf("entry %0d reads %h after a write while the stopped record is gathered", position, word[15:0]));
    #(stop_sclk_ns + (STOP_RELEASE_CYCLES + CONTROL_EDGE - MAP_STEP_EDGE) * period_ns
      - (MAP_WRITE_BITS * 2 - 1) * spi.half_ns - $realtime);
    fork
      spi.write(SPACE_MAP, second, 16, {48'd0, map_entries[second] & 16'h7FFF});
      begin
        repeat (MAP_WRITE_BITS) @(posedge spi_sclk);
        release_sclk_ns = $realtime;
      end
    join
    if (release_sclk_ns - stop_sclk_ns - (STOP_RELEASE_CYCLES + CONTROL_EDGE - MAP_STEP_EDGE) * period_ns > 0.1
        || release_sclk_ns - stop_sclk_ns - (STOP_RELEASE_CYCLES + CONTROL_EDGE - MAP_STEP_EDGE) * period_ns < -0.1)
      fail($sformatf("the write at the release bound came %0.1f ns after the stop", release_sclk_ns - stop_sclk_ns));
    spi.read(SPACE_MAP, second, 16, word);
    if (word[15:0] !== (map_entries[second] & 16'h7FFF))
      fail($sformatf("entry %0d reads %h after a write %0d cycles after the stop", second, word[15:0],
                     STOP_RELEASE_CYCLES));
    expect_register(REG_STATE, {7'd0, 9'd127, 16'd0}, 32'h01FF_0001, "write at the release bound");
    expect_status(32'd1 << STATUS_MAP_REFUSED, 32'h007F_FFFF, "writes after the stop");

    // The queued record and the stopped one, exact, and nothing after them. Both were gathered with
    // the full map, which the bench still holds.
    for (int r = 0; r < 2; r++) begin
      next_record(1);
      check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
    end
    expect_no_record(10, "after the stop");

    // back to 128 kept, and a start runs as after reset
    write_entry(second, map_entries[second], "entry kept again after the stop");
    start_acquisition();
    next_record(80);
    check_record(FIND, all, 8'd0, 8'd0, 1'b0);
    next_record(40);
    check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
    stop_acquisition();
    drain(KNOWN, all);
    expect_status(32'd0, 32'h007F_FFFF, "start_write run end");
  endtask

  task automatic run_long();
    logic [3:0] all;
    all = 4'hF;
    power_up();
    load_map({TOP_CASES, "map.hex"});
    configure(64, 6, 72, CONTROL_RAW, all);
    start_lanes(5.5, 0.4, 9.9, 3.3);
    #5us;
    clear_status();
    start_acquisition();
    next_record(250);
    check_record(FIND, all, 8'd0, 8'd0, 1'b0);
    check_spread("long");
    check_deltas(all, 0, "long interval");
    set_control(CONTROL_BYPASS_CORRECTION);
    next_record(200);
    check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
    next_record(200);
    check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
    stop_acquisition();
    drain(KNOWN, all);
    expect_status(32'd0, 32'h007F_FFFF, "long run end");
  endtask

  // Each lane's offset against the others, in samples from where the last common release put it. A
  // rejoined lane's FIFO starts empty and the catch-up pops bring it back to the lanes that kept
  // running, so whatever it did before, it comes back within one sample of that place. Judged only by
  // its move at each rejoin, a lane left a sample behind could slip a second one at its next rejoin.
  int drift [0:3];

  // A catch-up pop needs a lead over the latest settled lane in four cycles running. When the rejoined
  // lane's clock leads that lane's by less than a core cycle, it announces each sample at most one cycle
  // earlier, and the lead never lasts four cycles because a lane announces in three cycles of four. One
  // sample further ahead it would lead in every cycle. So the backlog is taken down to exactly one place,
  // where the lane's sample was captured that lead before the latest lane's, and the bench expects
  // that place and not just the interface's one sample.
  task automatic check_catch_up(input int lane, input logic [3:0] present, input string what);
    real sample_ns;
    real lead;
    real phase_lead;
    sample_ns = FRAME_NS / 256.0;
    lead = -FRAME_NS;
    for (int c = 0; c < 4; c++) begin
      real lag;
      if (c == lane || !present[c])
        continue;
      lag = capture_ns[c][offsets[c]] - capture_ns[lane][offsets[lane]];
      lag = lag - FRAME_NS * $floor(lag / FRAME_NS + 0.5);
      if (lag > lead)
        lead = lag;
    end
    phase_lead = lead - sample_ns * $floor(lead / sample_ns + 0.01);
    $display("%s: lane %0d captured its sample %0.1f ns before the latest lane's", what, lane, lead);
    if (phase_lead < period_ns - 0.05 && (lead - phase_lead > 0.05 || lead - phase_lead < -0.05))
      fail($sformatf("%s: lane %0d rejoined with its sample captured %0.1f ns before the latest lane's, not %0.1f ns",
                     what, lane, lead, phase_lead));
  endtask

  // offset moves after lane resets, against the first present lane of steady (lanes not reset)
  task automatic check_offset_moves(input logic [3:0] present, input logic [3:0] rejoined, input logic [3:0] steady,
                                    input string what);
    int reference;
    reference = -1;
    for (int c = 3; c >= 0; c--)
      if (present[c] && steady[c])
        reference = c;
    if (reference < 0 || !deltas_known)
      fail($sformatf("%s: no offsets to compare with", what));
    for (int c = 0; c < 4; c++) begin
      int moved;
      if (!present[c])
        continue;
      moved = (offsets[c] - offsets[reference] - deltas[c] + deltas[reference] + 512 + 128) % 256 - 128;
      if (!rejoined[c] && moved != 0)
        fail($sformatf("%s: lane %0d moved by %0d samples against lane %0d", what, c, moved, reference));
      if (!rejoined[c])
        continue;
      drift[c] = drift[c] + moved;
      $display("%s: lane %0d rejoined %0d samples from its offset to lane %0d, %0d from its place", what, c, moved,
               reference, drift[c]);
      check_catch_up(c, present & steady, what);
      if (moved > 1 || moved < -1)
        fail($sformatf("%s: lane %0d rejoined %0d samples from its offset to lane %0d", what, c, moved,
                       reference));
      if (drift[c] > 1 || drift[c] < -1)
        fail($sformatf("%s: lane %0d rejoined %0d samples from where the common release put it", what, c,
                       drift[c]));
    end
    for (int c = 0; c < 4; c++)
      if (present[c])
        deltas[c] = (offsets[c] - offsets[reference] + deltas[reference] + 256) % 256;
  endtask

  // core_clk at 7.5 ns and the lane clocks at 10 ns line up again every 30 ns
  localparam real BEAT_NS = 30.0;

  // Lanes reset one after another while running, each alone, in mid-interval or right after a start.
  // The frame that sets a lane's reset bit starts in the given core cycle of the beat, and the frame
  // that clears it follows at once, so the cycle fixes the lane clock edge that the release meets and
  // with it the backlog that the lane brings. Raw records are searched anew until every lane is back.
  task automatic reset_in_turn(input int lanes [$], input int cycles [$], input bit after_start, input string what);
    logic [3:0]  all;
    logic [3:0]  leaving;
    logic [3:0]  gone;
    logic [3:0]  previous;
    logic [3:0]  channels;
    logic [31:0] flags;
    bit          back;
    all = 4'hF;
    leaving = 4'd0;
    foreach (lanes[i])
      leaving[lanes[i]] = 1'b1;
    if (after_start)
      start_acquisition();
    foreach (lanes[i]) begin
      // Start on the falling core_clk edge that opens the core cycle. Both frames last 760 core cycles,
      // so the last rising SCLK edge of each falls halfway between two rising core_clk edges.
      #(BEAT_NS - ($realtime - BEAT_NS * $floor($realtime / BEAT_NS)) + cycles[i] * BEAT_NS / 4.0);
      set_lanes(all, 4'd1 << lanes[i]);
      set_lanes(all, 4'd0);
    end

    // A record must lose only reset lanes, and it carries channel_lost when it lost one that the record
    // before it had.
    previous = all;
    gone = 4'd0;
    back = 1'b0;
    for (int r = 0; r < 8 && !back; r++) begin
      next_record(40);
      channels = record[0][23:20];
      if ((channels | leaving) !== all)
        fail($sformatf("%s: record with channels %b", what, channels));
      check_record(FIND, channels, (previous & ~channels) != 4'd0 ? 8'd1 << REC_CHANNEL_LOST : 8'd0, 8'd0, 1'b0);
      check_offset_moves(channels, channels & ~previous, ~leaving, what);
      gone = gone | ~channels;
      previous = channels;
      back = gone === leaving && channels === all;
    end
    if (!back)
      fail($sformatf("%s: the lanes did not rejoin within eight records", what));

    flags = 32'd1 << STATUS_CHANNEL_LOST;
    if (leaving[0])
      flags = flags | (32'd1 << STATUS_ROTATION_SKIPPED);
    expect_status(flags, 32'h007F_FFFF, what);
  endtask

  // new lane clock phases (in rising order) with every lane held in reset, then a common release
  task automatic move_lanes(input real phase0, input real phase1, input real phase2, input real phase3);
    real phases [4];
    real base;
    phases = '{phase0, phase1, phase2, phase3};
    set_lanes(4'hF, 4'hF);
    for (int c = 0; c < 4; c++)
      lane_stop(c);
    #1us;
    // a stopped lane's next rising edge comes 5 ns after its start
    base = 10.0 * $ceil($realtime / 10.0) + 5.0;
    for (int c = 0; c < 4; c++) begin
      #(base + phases[c] - $realtime);
      lane_start(c, phases[c]);
    end
    #1us;
    set_lanes(4'hF, 4'd0);
    deltas_known = 1'b0;
  endtask

  task automatic run_rejoin();
    logic [3:0] all;
    real        phases [3][4];
    int         pairs [8][2];
    int         singles [2][2];
    int         resets [4];
    int         lanes [$];
    int         cycles [$];
    bit         after_start;
    string      what;
    all = 4'hF;
    phases = '{'{0.0, 0.0, 0.0, 0.0}, '{5.0, 5.0, 5.0, 5.0}, '{0.0, 2.6, 5.1, 7.7}};
    pairs = '{'{1, 0}, '{3, 2}, '{2, 0}, '{1, 3}, '{0, 1}, '{2, 3}, '{3, 1}, '{0, 2}};
    singles = '{'{0, 2}, '{3, 1}};
    resets = '{0, 0, 0, 0};
    power_up();
    load_map({TOP_CASES, "map.hex"});
    configure(8, 3, 72, CONTROL_RAW, all);
    start_lanes(phases[0][0], phases[0][1], phases[0][2], phases[0][3]);

    // Lanes at 0 ns, at 5 ns and spread. A start is a new acquisition, so only the offsets between the
    // lanes carry over to the resets right after one.
    for (int setting = 0; setting < 3; setting++) begin
      if (setting > 0) begin
        stop_acquisition();
        drain(KNOWN, all);
        move_lanes(phases[setting][0], phases[setting][1], phases[setting][2], phases[setting][3]);
      end
      #5us;
      clear_status();
      start_acquisition();
      next_record(80);
      check_record(FIND, all, 8'd0, 8'd0, 1'b0);
      check_spread("rejoin");
      check_deltas(all, 0, "rejoin");
      drift = '{0, 0, 0, 0};

      // With the lanes at 0 ns every lane is reset in each core cycle of the beat once, two lanes a round.
      // Only one of the four cycles brings a lane back two samples ahead, so that its offset shows
      // whether the catch-up pops took the backlog, and which cycle that is depends on the phases.
      for (int round = 0; round < (setting == 0 ? 8 : 2); round++) begin
        lanes.delete();
        if (setting == 0) begin
          lanes.push_back(pairs[round][0]);
          lanes.push_back(pairs[round][1]);
        end else begin
          lanes.push_back(singles[setting - 1][round]);
        end
        cycles.delete();
        foreach (lanes[i]) begin
          cycles.push_back((lanes[i] + resets[lanes[i]]) % 4);
          resets[lanes[i]] = resets[lanes[i]] + 1;
        end
        after_start = setting > 0 && round == 1;
        what = $sformatf("lane %0d (core cycle %0d)", lanes[0], cycles[0]);
        if (lanes.size() > 1)
          what = $sformatf("%s and lane %0d (core cycle %0d)", what, lanes[1], cycles[1]);
        what = $sformatf("%s reset %0s, lanes at %0.1f %0.1f %0.1f %0.1f ns", what,
                         after_start ? "right after a start" : "in mid-interval", phases[setting][0],
                         phases[setting][1], phases[setting][2], phases[setting][3]);
        reset_in_turn(lanes, cycles, after_start, what);
      end
    end
    stop_acquisition();
    drain(KNOWN, all);
    expect_status(32'd0, 32'h007F_FFFF, "rejoin run end");
  endtask

  // A LANES write that starts on a rising core_clk edge sets its bits at the core edge 743 cycles later
  localparam real LANES_WRITE_NS = 5572.5;

  // Two lanes catch up at once while the only settled lane still holds its bring-up backlog. Every lane
  // is released with its clock stopped. The backlog lane starts while the first lane alone is joined, so
  // it joins unsettled and keeps its backlog. The late and the leading lane start once both have settled,
  // and a LANES write resets the first lane between their joins, before either has led it for four
  // cycles. The backlog lane is then the only settled member and the late lane, which sits behind it, holds
  // back the group pops. The leading lane leads the backlog lane in the two cycles before each free cycle
  // and never in four, so the catch-up rule takes no sample from it and it stays 4.7 ns ahead. The late
  // lane settles too late in the leading lane's window to be led for four cycles. A catch-up pop after a
  // lead of one cycle would put the leading lane behind the backlog lane.
  // The roles move round the four lanes, since a fault may sit in one lane's logic only.
  task automatic run_catch_up();
    logic [3:0]  all;
    logic [3:0]  present;
    logic [31:0] mask;
    int          first_lane;
    int          backlog_lane;
    int          late_lane;
    int          leading_lane;
    int          start_order [4];
    real         first_edge [4];
    int          reset_cycles;
    real         write_ns;
    real         reset_ns;
    real         start_ns;
    string       what;
    all = 4'hF;
    reset_cycles = 118;
    for (int turn = 0; turn < 4; turn++) begin
      first_lane = (3 + turn) % 4;
      backlog_lane = (2 + turn) % 4;
      late_lane = turn;
      leading_lane = (1 + turn) % 4;
      start_order = '{first_lane, backlog_lane, late_lane, leading_lane};
      first_edge = '{0.1, 115.9, 751.2, 791.2};
      present = all & ~(4'd1 << first_lane);
      what = $sformatf("lane %0d caught up against lane %0d alone", leading_lane, backlog_lane);

      // Every turn starts from a chip reset taken while all lanes run. A lane's reset inside the partition
      // stays low from time 0 until the first LANES write releases it, so a simulator, which clears an
      // asynchronous flop only on a falling reset, leaves that lane's clock toggle and capture reset in
      // their random start state, and from such a start the lanes come up one or two core cycles sooner.
      if (turn == 0) begin
        power_up();
        configure(8, 3, 72, CONTROL_RAW, all);
        start_lanes(0.0, 0.0, 0.0, 0.0);
        #2us;
      end
      for (int c = 0; c < 4; c++)
        lane_stop(c);
      #1us;
      chip_reset(RESET_CYCLES, 0.5);
      // the map is cleared after reset before SPI reaches it
      #(300 * period_ns);
      load_map({TOP_CASES, "map.hex"});
      configure(8, 3, 72, CONTROL_RAW, all);
      #1us;

      // first edges in ns from the core edge reset_cycles before the one that resets the first lane
      @(posedge core_clk);
      write_ns = $realtime;
      reset_ns = write_ns + LANES_WRITE_NS;
      start_ns = reset_ns - reset_cycles * period_ns;
      fork
        set_lanes(all, 4'd1 << first_lane);
        for (int i = 0; i < 4; i++) begin
          #(start_ns + first_edge[i] - 5.0 - $realtime);
          lane_start(start_order[i], 0.0);
        end
      join
      #5us;

      clear_status();
      start_acquisition();
      next_record(80);
      check_record(FIND, present, 8'd0, 8'd0, 1'b0);
      check_catch_up(leading_lane, 4'd1 << backlog_lane, what);
      next_record(40);
      check_record(KNOWN, present, 8'd0, 8'd0, 1'b0);
      stop_acquisition();
      drain(KNOWN, present);
      mask = 32'h007F_FFFF & ~(32'(first_lane == 0) << STATUS_ROTATION_SKIPPED);
      expect_status(32'd0, mask, {what, ", at the end"});
    end
  endtask

  // a lane clock stops in mid-interval, and the host resets that lane 3 us later
  task automatic stall_lane(input int lane, input string what);
    logic [3:0]  all;
    logic [3:0]  others;
    logic [31:0] value;
    logic [31:0] must;
    logic [7:0]  stall_may;
    int          stage;
    int          later;
    all = 4'hF;
    others = all & ~(4'd1 << lane);
    clear_status();
    #($urandom_range(2000, 14000) * 1ns);
    lane_stop(lane);
    #3us;
    set_lanes(all, 4'd1 << lane);

    // the stopped lane stalled and left, every other lane overflowed
    must = (32'd1 << (STATUS_STALL + lane)) | (32'd1 << STATUS_CHANNEL_LOST);
    for (int c = 0; c < 4; c++)
      if (c != lane)
        must = must | (32'd1 << (STATUS_FIFO_OVF + c));
    reg_read(REG_STATUS, value);
    if ((value & must) !== must || (value & 32'h007F_FFFF & ~must & ~(32'd1 << STATUS_QUEUE_OVERFLOW)) !== 32'd0)
      fail($sformatf("%s: STATUS reads %h, expected %h and at most queue_overflow besides", what, value, must));

    // Records finished before the stall, the one whose interval held it, then one without the lane. The
    // interval of the stall holds frames across the dropped samples and its backlog drains at a pop per
    // cycle, so it is checked for its flags only. Only that record may carry fifo_ovf.
    stall_may = (8'd1 << REC_QUEUE_OVERFLOW) | (8'd1 << REC_STALL) | (8'd1 << REC_SKIPPED);
    stage = 0;
    later = 0;
    for (int r = 0; r < 6 && later == 0; r++) begin
      next_record(60);
      if (stage == 0 && record[0][23:20] === all) begin
        check_record(KNOWN, all, 8'd0, 8'd0, 1'b0);
      end else if (stage == 0 && record[0][23:20] === others) begin
        check_flags_only(others, (8'd1 << REC_FIFO_OVF) | (8'd1 << REC_CHANNEL_LOST), stall_may);
        stage = 1;
      end else if (stage == 1 && record[0][23:20] === others) begin
        check_record(FIND, others, 8'd0, 8'd0, 1'b0);
        later = later + 1;
      end else begin
        fail($sformatf("%s: record with channels %b", what, record[0][23:20]));
      end
    end
    if (later == 0)
      fail($sformatf("%s: no record after the stall within six", what));

    // the lane back
    lane_start(lane, 0.0);
    #1us;
    clear_status();
    set_lanes(all, 4'd0);
    stage = 2;
    for (int r = 0; r < 4 && stage == 2; r++) begin
      next_record(40);
      if (record[0][23:20] === all || record[0][23:20] === others) begin
        check_record(FIND, record[0][23:20], 8'd0, 8'd0, 1'b0);
        if (record[0][23:20] === all)
          stage = 3;
      end else begin
        fail($sformatf("%s: record with channels %b after the lane's release", what, record[0][23:20]));
      end
    end
    if (stage != 3)
      fail($sformatf("%s: the lane did not rejoin within four records", what));
  endtask

  task automatic run_overflow();
    logic [3:0] all;
    int         stopped [3];
    all = 4'hF;
    stopped = '{0, 0, 2};
    power_up();
    load_map({TOP_CASES, "map.hex"});
    configure(8, 3, 72, CONTROL_RAW, all);
    start_lanes(0.8, 3.6, 6.2, 9.1);
    #5us;
    clear_status();
    start_acquisition();
    next_record(80);
    check_record(FIND, all, 8'd0, 8'd0, 1'b0);
    check_spread("overflow");

    // lane 0 stops twice, so lanes 1 to 3 overflow twice, and then lane 2 stops
    for (int stall = 0; stall < 3; stall++)
      stall_lane(stopped[stall], $sformatf("stall %0d, lane %0d stopped", stall + 1, stopped[stall]));
    stop_acquisition();
    drain(KNOWN, all);
    expect_status(32'd0, 32'h007F_FFFF, "overflow run end");
  endtask

  // Records up to the first one of a start at start_ns. A record that began to come out within 10 us of
  // the start had finished before it and keeps the old offsets, with every lane or with those in reduced.
  task automatic record_after_start(input real start_ns, input logic [3:0] reduced, input string what);
    bit found;
    found = 1'b0;
    for (int r = 0; r < 4 && !found; r++) begin
      next_record(80);
      found = record_start_ns >= start_ns + 10000.0;
      if (!found && record[0][23:20] !== 4'hF && record[0][23:20] !== reduced)
        fail($sformatf("%s: record with channels %b before the start", what, record[0][23:20]));
      check_record(found ? FIND : KNOWN, found ? 4'hF : record[0][23:20], 8'd0,
                   found ? 8'd0 : 8'd1 << REC_CHANNEL_LOST, 1'b0);
    end
    if (!found)
      fail($sformatf("%s: no record of the new start", what));
  endtask

  // Lane 0 edge count at which the first sample of an interval enters its FIFO, for the first interval that
  // begins lead_ns or more from now. The last record read fixes the interval ends, as in stop_at_interval_end.
  function automatic longint interval_start_edge(input real lead_ns);
    longint now_edges;
    longint start_edges;
    longint last_bin;
    longint first;
    now_edges = lane_edges(0);
    start_edges = now_edges - longint'(($realtime - record_start_ns) / 10.0);
    last_bin = start_edges - 20;
    last_bin = last_bin - (((last_bin - offsets[0] - 527) % 256) + 256) % 256;
    first = last_bin - 271 + 2;
    while (first < now_edges + longint'(lead_ns / 10.0))
      first = first + 256 * frames;
    return first;
  endfunction

  // STATUS must read 0 and is not cleared
  task automatic expect_no_status(input string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if ((value & 32'h007F_FFFF) !== 32'd0)
      fail($sformatf("%s: STATUS reads %h, expected 0", what, value));
  endtask

  localparam int PAIRS = 8;
  localparam int PAIRS_AROUND_STOP = 3;
  localparam int OWN_RESTARTS = 3;

  // Two restart pops close to 272 pops apart, so that the frame tagged by the first leaves the FFT around
  // the second. The first comes from a trigger, from a trigger followed by a stop, or from a lane's own
  // rejoin, and the second always from a trigger. The new start must give exact records and no STATUS bit.
  task automatic run_restart_tags();
    logic [3:0] all;
    logic [3:0] reduced;
    real        first_ns;
    real        spacing_ns;
    real        lead_ns;
    longint     rejoin_edge;
    int         mode;
    int         lane;
    string      what;
    all = 4'hF;
    power_up();
    load_map({TOP_CASES, "map.hex"});
    configure(8, 3, 72, CONTROL_RAW | CONTROL_TRIGGER_ENABLE, all);
    start_lanes(1.1, 4.7, 7.9, 3.3);
    #5us;
    clear_status();
    start_acquisition();
    next_record(80);
    check_record(FIND, all, 8'd0, 8'd0, 1'b0);
    check_spread("restart_tags");
    check_deltas(all, 0, "restart_tags");

    for (int step = 0; step < PAIRS + PAIRS_AROUND_STOP + OWN_RESTARTS; step++) begin
      mode = step < PAIRS ? 0 : step < PAIRS + PAIRS_AROUND_STOP ? 1 : 2;
      reduced = all;
      if (mode == 0) begin
        spacing_ns = 2580.0 + 180.0 * step / (PAIRS - 1);
        what = $sformatf("triggers %0.0f ns apart", spacing_ns);
      end else if (mode == 1) begin
        spacing_ns = 2620.0 + 60.0 * (step - PAIRS);
        what = $sformatf("triggers %0.0f ns apart around a stop", spacing_ns);
      end else begin
        lane = step - PAIRS - PAIRS_AROUND_STOP + 1;
        reduced = all & ~(4'd1 << lane);
        spacing_ns = 2620.0 + 60.0 * (lane - 1);
        what = $sformatf("trigger %0.0f ns after lane %0d's own restart", spacing_ns, lane);
      end

      // the status clear must end before the lane's own restart pop
      if (mode == 2) begin
        rejoin_edge = interval_start_edge(20000.0);
        set_lanes(all, 4'd1 << lane);
        set_lanes(all, 4'd0);
        clear_status();
        if (lane0.edges > rejoin_edge - 200)
          fail($sformatf("%s: the status clear ended too late", what));
        wait (lane0.edges == rejoin_edge);
        lead_ns = 0.0;
      end else begin
        lead_ns = mode == 1 ? (CONTROL_WRITE_BITS * 2 - 1) * spi.half_ns + CONTROL_EDGE * period_ns - 1300.0 : 0.0;
      end

      // the stop takes effect 1.3 us after the first pulse
      fork
        if (mode == 1)
          stop_acquisition();
        begin
          #(lead_ns);
          if (mode != 2) begin
            @(posedge core_clk);
            #(period_ns * 0.4);
          end
          first_ns = $realtime;
          for (int pulse = mode == 2 ? 1 : 0; pulse < 2; pulse++) begin
            #(first_ns + pulse * spacing_ns - $realtime);
            trigger = 1'b1;
            #(3 * period_ns);
            trigger = 1'b0;
          end
        end
      join
      acquisition_start();
      record_after_start(first_ns, reduced, what);
      if (mode == 2)
        deltas_known = 1'b0;
      check_deltas(all, 0, what);
      expect_no_status(what);
    end
    stop_acquisition();
    drain(KNOWN, all);
    expect_no_status("restart_tags run end");
  endtask

  // Queue depth of the build, which sets the map rule. The bench cannot read the parameter, so
  // the build that changes it passes it here.
  function automatic int build_depth();
    int depth;
    if (!$value$plusargs("queue_depth=%d", depth))
      depth = 2;
    return depth;
  endfunction

  // empty word slots inside records, from the first record of the run on
  int    gap_slots = 0;
  int    gap_records = 0;
  int    records_watched = 0;
  string gap_words = "";
  int    gap_words_listed = 0;
  int    gap_word_last = -1;

  task automatic watch_gaps();
    bit in_record;
    bit gapped;
    in_record = 1'b0;
    gapped = 1'b0;
    forever begin
      @(posedge out_clk);
      if (receiver.count != 0) begin
        in_record = 1'b1;
        if (res_valid !== 1'b1) begin
          if (!gapped)
            gap_records = gap_records + 1;
          gapped = 1'b1;
          gap_slots = gap_slots + 1;
          if (gap_words_listed < 8 && receiver.count != gap_word_last) begin
            gap_words = {gap_words, $sformatf(" %0d", receiver.count)};
            gap_words_listed = gap_words_listed + 1;
          end
          gap_word_last = receiver.count;
        end
      end else if (in_record) begin
        in_record = 1'b0;
        gapped = 1'b0;
        records_watched = records_watched + 1;
      end
    end
  endtask

  // runs in arrival order, counted from a run's first position so that none is cut at the frame boundary
  function automatic bit map_obeys_rule(input int depth);
    int first;
    int index;
    first = -1;
    for (int j = 0; j < 256 && first < 0; j++)
      if (map_entries[reverse8(j)][15] && !map_entries[reverse8((j + 255) % 256)][15])
        first = j;
    if (kept_total != 128 || first < 0)
      return 1'b0;
    index = 0;
    while (index < 256) begin
      int run;
      int gap;
      run = 0;
      gap = 0;
      while (index < 256 && map_entries[reverse8((first + index) % 256)][15]) begin
        run = run + 1;
        index = index + 1;
      end
      while (index < 256 && !map_entries[reverse8((first + index) % 256)][15]) begin
        gap = gap + 1;
        index = index + 1;
      end
      if (run > 3 * depth || gap < run)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The lanes are held in reset while their clocks stop and start again at the new phases
  // against core_clk, so no FIFO overflows and no stall is flagged.
  task automatic rephase_lanes(input real phases [4]);
    int  order [4];
    real elapsed;
    set_lanes(4'hF, 4'hF);
    for (int c = 0; c < 4; c++)
      lane_stop(c);
    #200ns;

    // lanes in the order of their phases
    for (int c = 0; c < 4; c++)
      order[c] = c;
    for (int i = 0; i < 3; i++)
      for (int j = i + 1; j < 4; j++)
        if (phases[order[j]] < phases[order[i]]) begin
          int swap;
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
    @(posedge core_clk);
    elapsed = 0.0;
    for (int i = 0; i < 4; i++) begin
      #((phases[order[i]] - elapsed) * 1ns);
      elapsed = phases[order[i]];
      lane_start(order[i], 0.0);
    end

    #20ns;
    set_lanes(4'hF, 4'h0);
    #5us;
  endtask

  function automatic void random_phases(output real phases [4]);
    for (int c = 0; c < 4; c++)
      phases[c] = $urandom_range(0, 9999) / 1000.0;
  endfunction

  // One limit map at one set of lane phases: a raw record, two rotated ones and those still on their
  // way after the stop, all exact. Returns whether every record came in 2,056 cycles without an
  // empty slot and STATUS bit 22 stayed clear.
  task automatic limit_case(input string name, input real phases [4], input int depth, output bit back_to_back);
    logic [31:0] value;
    int          slots_before;
    int          records_before;
    int          first_record;
    int          records;
    bit          stopped;
    string       detail;
    rephase_lanes(phases);
    load_map({BENCH_CASES, name});
    if (!map_obeys_rule(depth))
      fail($sformatf("%s breaks the map rule at queue depth %0d", name, depth));
    slots_before = gap_slots;
    records_before = gap_records;
    first_record = records_watched;
    gap_words = "";
    gap_words_listed = 0;
    gap_word_last = -1;
    record_cycles_worst = 0;
    set_control(CONTROL_RAW);
    clear_status();
    start_acquisition();

    records = 0;
    stopped = 1'b0;
    while (!stopped || receiver.word_queue.size() >= RECORD_WORDS) begin
      if (records == 3 && !stopped) begin
        stop_acquisition();
        wait_quiet(40);
        stopped = 1'b1;
        continue;
      end
      next_record(records == 0 ? 80 : 40);
      check_record(records == 0 ? FIND : KNOWN, 4'hF, 8'd0, 8'd0, 1'b0);
      if (records == 0)
        set_control(CONTROL_BYPASS_CORRECTION);
      records = records + 1;
    end

    reg_read(REG_STATUS, value);
    if ((value & 32'h007F_FFFF & ~(32'd1 << STATUS_RESULT_UNDERFLOW)) !== 32'd0)
      fail($sformatf("%s: STATUS reads %h", name, value));
    clear_status();
    back_to_back = gap_slots == slots_before && !value[STATUS_RESULT_UNDERFLOW] && record_cycles_worst == 2056;
    detail = $sformatf("%0d records exact, worst %0d cycles, %0d empty word slots in %0d records",
                       records_watched - first_record, record_cycles_worst, gap_slots - slots_before,
                       gap_records - records_before);
    if (gap_slots != slots_before)
      detail = {detail, " before words", gap_words};
    if (value[STATUS_RESULT_UNDERFLOW])
      detail = {detail, ", STATUS bit 22 set"};
    $display("%s, lane phases %0.3f %0.3f %0.3f %0.3f ns: %s", name, phases[0], phases[1], phases[2], phases[3], detail);
  endtask

  // Maps at the limit of the map rule for the build's queue depth. Every map runs at its own
  // lane phases, the first one also at two more.
  task automatic run_map_limit();
    string names [$];
    real   phases [4];
    int    depth;
    int    run;
    int    failed;
    bit    back_to_back;
    depth = build_depth();
    if (depth != 2 && depth != 4 && depth != 8)
      fail($sformatf("no limit maps for queue depth %0d", depth));
    run = 3 * depth;
    names.push_back($sformatf("limit%0d_start.hex", depth));
    names.push_back($sformatf("limit%0d_start.hex", depth));
    names.push_back($sformatf("limit%0d_start.hex", depth));
    names.push_back($sformatf("limit%0d_end.hex", depth));
    names.push_back($sformatf("limit%0d_across1.hex", depth));
    names.push_back($sformatf("limit%0d_across%0d.hex", depth, run / 2));
    if (run - 3 != run / 2)
      names.push_back($sformatf("limit%0d_across%0d.hex", depth, run - 3));
    names.push_back($sformatf("limit%0d_across%0d.hex", depth, run - 1));
    for (int n = 1; n <= 4; n++)
      names.push_back($sformatf("limit%0d_random%0d.hex", depth, n));

    power_up();
    configure(8, 3, 72, CONTROL_RAW, 4'hF);
    fork
      watch_gaps();
    join_none
    failed = 0;
    foreach (names[i]) begin
      if (i == 0)
        phases = '{0.0, 0.0, 0.0, 0.0};
      else
        random_phases(phases);
      limit_case(names[i], phases, depth, back_to_back);
      if (!back_to_back)
        failed = failed + 1;
    end
    if (failed != 0)
      fail($sformatf("%0d of %0d limit map cases at queue depth %0d sent records with empty word slots", failed,
                     names.size(), depth));
  endtask

  // Lane resets right after starts
  localparam int LANES_WRITE_BITS = 56;

  int reference_offsets [0:3];
  int moved_worst;

  function automatic void keep_reference();
    for (int c = 0; c < 4; c++)
      reference_offsets[c] = offsets[c];
  endfunction

  // A trigger start lands lead SCLK periods before the last SCLK edge of the LANES write that
  // resets the lane, so the reset follows the start by lead x 100 ns and a few cycles. The lane
  // rejoins, and its offset to the others may move by one sample, theirs not at all. Lane -1
  // starts without a reset and only takes the reference offsets.
  task automatic reset_after_start(input int lane, input int lead);
    logic [3:0]  others;
    logic [3:0]  channels;
    logic [31:0] value;
    int          healthy;
    int          moved;
    int          records;
    bit          rejoined;
    bit          stopped;
    others = lane < 0 ? 4'hF : 4'hF & ~(4'd1 << lane);
    healthy = lane == 0 ? 1 : 0;
    clear_status();
    if (lane < 0) begin
      pulse_trigger();
    end else begin
      fork
        set_lanes(4'hF, others ^ 4'hF);
        begin
          repeat (LANES_WRITE_BITS - lead) @(posedge spi_sclk);
          pulse_trigger();
        end
      join
    end
    acquisition_start();
    if (lane >= 0)
      set_lanes(4'hF, 4'd0);

    records = 0;
    rejoined = 1'b0;
    stopped = 1'b0;
    while (!stopped || receiver.word_queue.size() >= RECORD_WORDS) begin
      if (rejoined && !stopped) begin
        stop_acquisition();
        wait_quiet(40);
        stopped = 1'b1;
        continue;
      end
      if (records == 6)
        fail($sformatf("lane %0d reset after a start: no record with it within six", lane));
      next_record(80);
      channels = record[0][23:20];
      if (channels !== 4'hF && (rejoined || channels !== others))
        fail($sformatf("lane %0d reset after a start: record with channels %b", lane, channels));
      check_record(rejoined ? KNOWN : FIND, channels, 8'd0, channels === 4'hF ? 8'd0 : 8'd1 << REC_CHANNEL_LOST,
                   1'b0);
      if (channels === 4'hF && !rejoined && lane >= 0) begin
        for (int c = 0; c < 4; c++) begin
          moved = (offsets[c] - offsets[healthy] - reference_offsets[c] + reference_offsets[healthy] + 512 + 128) % 256
                  - 128;
          if (c != lane && moved != 0)
            fail($sformatf("lane %0d reset after a start: healthy lane %0d moved by %0d samples against lane %0d", lane,
                           c, moved, healthy));
          if (c == lane) begin
            $display("lane %0d reset %0d SCLK periods after a trigger start: its offset to lane %0d moved by %0d samples",
                     lane, lead, healthy, moved);
            if (moved > moved_worst || -moved > moved_worst)
              moved_worst = moved < 0 ? -moved : moved;
          end
        end
      end
      if (channels === 4'hF && !rejoined) begin
        keep_reference();
        rejoined = 1'b1;
      end
      records = records + 1;
    end

    // records without a1 also set rotation_skipped
    reg_read(REG_STATUS, value);
    if ((value & 32'h007F_FFFF & ~(32'd1 << STATUS_CHANNEL_LOST) & ~(32'(lane == 0) << STATUS_ROTATION_SKIPPED))
        !== 32'd0)
      fail($sformatf("lane %0d reset after a start: STATUS reads %h", lane, value));
    clear_status();
  endtask

  // Two sets of lane phases, each with a reference start and then every lane reset after starts
  // at two leads
  task automatic run_start_reset();
    real phases [4];
    int  leads [4];
    leads = '{0, 3, 20, 40};
    moved_worst = 0;
    power_up();
    load_map({TOP_CASES, "map.hex"});
    configure(8, 3, 72, CONTROL_RAW | CONTROL_TRIGGER_ENABLE, 4'hF);
    for (int set = 0; set < 2; set++) begin
      if (set == 0)
        phases = '{0.0, 0.0, 0.0, 0.0};
      else
        phases = '{1.7, 8.2, 4.6, 6.9};
      rephase_lanes(phases);
      reset_after_start(-1, 0);
      for (int c = 0; c < 4; c++)
        for (int l = set; l < 4; l += 2)
          reset_after_start(c, leads[l]);
    end
    if (moved_worst > 1)
      fail($sformatf("a lane reset right after a start moved the lane by up to %0d samples", moved_worst));
  endtask

  initial begin
    rst_n = 1'b1;
    trigger = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    void'($urandom(seed));

    $readmemh({BENCH_CASES, "top0.bins.hex"}, bins0);
    $readmemh({BENCH_CASES, "top1.bins.hex"}, bins1);
    $readmemh({BENCH_CASES, "top2.bins.hex"}, bins2);
    $readmemh({BENCH_CASES, "top3.bins.hex"}, bins3);
    for (int c = 0; c < 4; c++)
      lane_load(c);
    $readmemh({TOP_CASES, "map.hex"}, map_entries);
    rank_slots();
    self_check("workload");
    self_check("identity");
    self_check("long");

    case (test)
      "workload": run_workload();
      "phases":   run_phases();
      "lanes":    run_lanes();
      "tables":   run_tables();
      "spi":      run_spi();
      "resets":   run_resets();
      "long":     run_long();
      "start_write": run_start_write();
      "rejoin":   run_rejoin();
      "catch_up": run_catch_up();
      "overflow": run_overflow();
      "restart_tags": run_restart_tags();
      "map_limit": run_map_limit();
      "start_reset": run_start_reset();
      default:    fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
