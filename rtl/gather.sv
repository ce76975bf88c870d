// Gather sequencer: turns a finished accumulation buffer into one record.
// It first reads the reference slot, scales its a1 sum and finds its phase with a CORDIC. Slot sums
// are then fetched in walk order into raw entries, in cycles the banks leave free, and two CORDIC
// units take turns to compute each entry's rotation phasor from its tone index. A slot starts every
// twelve cycles at most: its four waves are scaled three cycles apart and passed to the rotation and
// correction units, and a slot only starts when the result FIFO has room for all four of its waves.
module gather #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   scale_shift,
  input  logic [6:0]   reference_slot,
  input  logic         bypass_rotation,
  input  logic         bypass_correction,
  input  logic         rec_ready,
  input  logic         rec_buffer,
  input  logic [3:0]   rec_channels,
  input  logic [7:0]   rec_status,
  output logic         rec_done,
  input  logic         walk_valid,
  input  logic [6:0]   walk_slot,
  input  logic [14:0]  walk_tone,
  output logic         walk_pop,
  output logic         gather_req,
  output logic [6:0]   gather_slot,
  input  logic         gather_ack,
  input  logic         gather_valid,
  input  logic [255:0] gather_data,
  output logic         rotated_valid,
  output logic [1:0]   rotated_wave,
  output logic [6:0]   rotated_slot,
  output logic [31:0]  rotated_data,
  output logic         record_bypass_correction,
  output logic [3:0]   record_channels,
  input  logic         corrected_valid,
  input  logic         correction_saturated,
  input  logic         term_written,
  output logic         mark_valid,
  output logic [31:0]  mark_data,
  output logic         mark_first,
  output logic         mark_last,
  input  logic [4:0]   fifo_free,
  output logic [7:0]   record_count,
  output logic         gather_busy,
  output logic         saturated,
  output logic         rotation_skipped,
  output logic         term_write_overlap
);

  // Longer bank-busy runs at deeper scatter queues need one more raw entry to bridge.
  localparam int RAW_SLOTS = QUEUE_DEPTH > 4 ? 4 : 3;
  localparam int SLOTS = 128;
  localparam logic signed [15:0] UNIT_PHASOR = 16'sd16384;

  typedef enum logic [2:0] {
    IDLE,
    REFERENCE,
    REFERENCE_SCALE,
    VECTOR,
    HEADER,
    SLOTS_RUN,
    STATUS
  } state_t;

  state_t state;

  // Record settings, sampled at the start of a gather
  logic [4:0]  shift_q;
  logic        bypass_rotation_q;
  logic        buffer_q;
  logic [7:0]  rec_status_q;
  logic        skipped_q;
  logic        overlap_q;
  logic        saturated_q;
  logic [15:0] phase_q;
  logic        phase_valid;
  logic        rotating;

  assign rotating = !bypass_rotation_q && record_channels[0];
  assign gather_busy = state != IDLE;

  // Raw entries
  logic [255:0] raw_data [RAW_SLOTS];
  logic [6:0]   raw_slot [RAW_SLOTS];
  logic [14:0]  raw_tone [RAW_SLOTS];
  logic [15:0]  raw_cosine [RAW_SLOTS];
  logic [15:0]  raw_sine [RAW_SLOTS];
  logic [1:0]   alloc_ptr;
  logic [1:0]   data_ptr;
  logic [1:0]   dispatch_ptr;
  logic [1:0]   head_ptr;
  logic [2:0]   allocated;
  logic [2:0]   with_data;
  logic [2:0]   undispatched;
  logic [RAW_SLOTS-1:0] phasor_done;
  logic         head_ready;
  logic         head_pop;
  logic         data_write;
  logic [1:0]   phasor_write;
  logic [1:0]   unit_entry [2];
  logic signed [15:0] unit_cosine [2];
  logic signed [15:0] unit_sine [2];

  function automatic logic [1:0] next_ptr(input logic [1:0] ptr);
    next_ptr = ptr == 2'(RAW_SLOTS - 1) ? 2'd0 : ptr + 2'd1;
  endfunction

  assign head_ready = with_data != 3'd0 && phasor_done[head_ptr];

  // Fetch: one request at a time, the reference slot first
  logic        fetching;
  logic        allocate;
  logic        pair_valid;
  logic [6:0]  pair_slot;
  logic [14:0] pair_tone;
  logic        lead_ready;
  logic [7:0]  slots_requested;
  logic [7:0]  slots_received;
  logic [1:0]  reference_tag_q;
  logic        reference_arrives;

  assign fetching = state != IDLE && state != REFERENCE && state != STATUS;
  assign allocate = fetching && pair_valid && !gather_req && slots_requested != 8'(SLOTS)
                    && allocated != 3'(RAW_SLOTS);
  assign reference_arrives = gather_valid && reference_tag_q[1];
  assign data_write = gather_valid && !reference_tag_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_req <= 1'b0;
      gather_slot <= '0;
      reference_tag_q <= '0;
      slots_requested <= '0;
      slots_received <= '0;
      rec_done <= 1'b0;
    end else begin
      rec_done <= data_write && slots_received == 8'(SLOTS - 1);
      reference_tag_q <= {reference_tag_q[0], gather_ack && state == REFERENCE};
      if (gather_ack)
        gather_req <= 1'b0;
      if (state == IDLE && rec_ready) begin
        slots_requested <= '0;
        slots_received <= '0;
        if (rec_channels[0]) begin
          gather_req <= 1'b1;
          gather_slot <= reference_slot;
        end
      end
      if (allocate) begin
        gather_req <= 1'b1;
        gather_slot <= pair_slot;
        slots_requested <= slots_requested + 8'd1;
      end
      if (data_write)
        slots_received <= slots_received + 8'd1;
    end
  end

  // Walk pairs
  // Above depth 4 the gather queues pairs of its own and holds the header until the queue and the raw
  // entries are full, because a long dropped run in the walk followed by a busy stretch of the banks
  // outlasts the raw entries and the result FIFO, at the start of a record as well.
  localparam int PAIR_SLOTS = QUEUE_DEPTH > 4 ? QUEUE_DEPTH - 4 : 0;

  generate
    if (PAIR_SLOTS == 0) begin : g_walk_pairs
      assign walk_pop = allocate;
      assign pair_valid = walk_valid;
      assign pair_slot = walk_slot;
      assign pair_tone = walk_tone;
      assign lead_ready = 1'b1;
    end else begin : g_pair_queue
      localparam int POINTER_WIDTH = PAIR_SLOTS > 2 ? $clog2(PAIR_SLOTS) : 1;
      localparam int COUNT_WIDTH = $clog2(PAIR_SLOTS + 1);

      logic [6:0]               slot_store [PAIR_SLOTS];
      logic [14:0]              tone_store [PAIR_SLOTS];
      logic [POINTER_WIDTH-1:0] head;
      logic [POINTER_WIDTH-1:0] tail;
      logic [COUNT_WIDTH-1:0]   count;
      logic [7:0]               pairs_taken;

      assign walk_pop = fetching && walk_valid && count != COUNT_WIDTH'(PAIR_SLOTS)
                        && pairs_taken != 8'(SLOTS);
      assign pair_valid = count != '0;
      assign pair_slot = slot_store[head];
      assign pair_tone = tone_store[head];
      assign lead_ready = allocated == 3'(RAW_SLOTS) && count == COUNT_WIDTH'(PAIR_SLOTS);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          head <= '0;
          tail <= '0;
          count <= '0;
          pairs_taken <= '0;
        end else begin
          if (walk_pop)
            tail <= tail == POINTER_WIDTH'(PAIR_SLOTS - 1) ? '0 : tail + 1'b1;
          if (allocate)
            head <= head == POINTER_WIDTH'(PAIR_SLOTS - 1) ? '0 : head + 1'b1;
          count <= count + COUNT_WIDTH'(walk_pop) - COUNT_WIDTH'(allocate);
          if (state == IDLE && rec_ready)
            pairs_taken <= '0;
          else if (walk_pop)
            pairs_taken <= pairs_taken + 8'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (walk_pop) begin
          slot_store[tail] <= walk_slot;
          tone_store[tail] <= walk_tone;
        end
      end
    end
  endgenerate

  // Raw entry storage, sums on gated clocks
  genvar entry;
  generate
    for (entry = 0; entry < RAW_SLOTS; entry++) begin : g_raw
      logic         data_clk;
      logic [255:0] data_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (data_write && data_ptr == entry),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data_q <= gather_data;
      end

      assign raw_data[entry] = data_q;

      always_ff @(posedge clk) begin
        if (allocate && alloc_ptr == entry) begin
          raw_slot[entry] <= pair_slot;
          raw_tone[entry] <= pair_tone;
        end
        for (int u = 0; u < 2; u++) begin
          if (phasor_write[u] && unit_entry[u] == entry) begin
            raw_cosine[entry] <= unit_cosine[u];
            raw_sine[entry] <= unit_sine[u];
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          phasor_done[entry] <= 1'b0;
        else if ((phasor_write[0] && unit_entry[0] == entry) || (phasor_write[1] && unit_entry[1] == entry))
          phasor_done[entry] <= 1'b1;
        else if (head_pop && head_ptr == entry)
          phasor_done[entry] <= 1'b0;
      end
    end
  endgenerate

  // Scalers: the reference a1 sum, or the head entry's waves
  logic               engine_active;
  logic [3:0]         engine_step;
  logic               slot_start;
  logic               scale_issue;
  logic [1:0]         scale_wave;
  logic [63:0]        scale_source;
  logic [63:0]        source_q;
  logic signed [31:0] scale_real;
  logic signed [31:0] scale_imag;
  logic signed [15:0] scaled_real;
  logic signed [15:0] scaled_imag;
  logic               scaled_real_saturated;
  logic               scaled_imag_saturated;
  logic [2:0]         scale_valid_q;
  logic [2:0]         reference_scale_q;
  logic [5:0]         scale_wave_q;

  assign scale_issue = slot_start || (engine_active && (engine_step == 4'd3 || engine_step == 4'd6
                                                        || engine_step == 4'd9));
  always_comb begin
    case (engine_step)
      4'd3: scale_wave = 2'd1;
      4'd6: scale_wave = 2'd2;
      4'd9: scale_wave = 2'd3;
      default: scale_wave = 2'd0;
    endcase
  end

  // Decode the entry and wave a cycle ahead, so the wide select runs from one-hot flops.
  logic [4*RAW_SLOTS-1:0] select_q;
  logic                   issue_q;
  logic [1:0]             wave_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
      issue_q <= 1'b0;
      wave_q <= '0;
    end else begin
      select_q <= '0;
      if (scale_issue && record_channels[scale_wave])
        select_q[4 * head_ptr + scale_wave] <= 1'b1;
      issue_q <= scale_issue;
      wave_q <= scale_wave;
    end
  end

  always_comb begin
    scale_source = '0;
    if (reference_arrives)
      scale_source = gather_data[63:0];
    for (int i = 0; i < RAW_SLOTS; i++) begin
      for (int w = 0; w < 4; w++) begin
        if (select_q[4 * i + w])
          scale_source = scale_source | raw_data[i][64 * w +: 64];
      end
    end
  end

  // The selected sum is registered first, which keeps the 12-way select out of the shifter path.
  always_ff @(posedge clk) begin
    source_q <= scale_source;
  end

  assign scale_real = source_q[63:32];
  assign scale_imag = source_q[31:0];

  scaler u_scaler_real (
    .clk       (clk),
    .value     (scale_real),
    .shift     (shift_q),
    .scaled    (scaled_real),
    .saturated (scaled_real_saturated)
  );

  scaler u_scaler_imag (
    .clk       (clk),
    .value     (scale_imag),
    .shift     (shift_q),
    .scaled    (scaled_imag),
    .saturated (scaled_imag_saturated)
  );

  // CORDIC units: unit 0 also finds the reference phase, then both take raw entries in turn.
  // An entry's angle is the low 16 bits of -(tone x phase), formed over two cycles: the two
  // partial products first (tone bits 7:0 by the whole phase, and tone bits 14:8 by phase bits
  // 7:0, which is all that reaches the low 16 bits), then their sum. In one cycle the product was
  // the top's worst setup path at slow (about 6.5 ns of logic, release run rel-5).
  typedef enum logic [1:0] {
    DISPATCH_IDLE,
    DISPATCH_PRODUCT,
    DISPATCH_ANGLE,
    DISPATCH_START
  } dispatch_state_t;

  dispatch_state_t dispatch_state;
  logic [14:0] tone_q;
  logic [15:0] product_low_q;
  logic [7:0]  product_high_q;
  logic [15:0] angle_q;
  logic [1:0]  unit_busy;
  logic [1:0]  unit_done;
  logic [1:0]  unit_start;
  logic [15:0] unit_phase [2];
  logic        vector_start;
  logic        second_unit;

  assign second_unit = unit_busy[0];
  assign unit_start[0] = vector_start || (dispatch_state == DISPATCH_START && !second_unit);
  assign unit_start[1] = dispatch_state == DISPATCH_START && second_unit;
  assign phasor_write = unit_done & {2{phase_valid}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_state <= DISPATCH_IDLE;
      dispatch_ptr <= '0;
      tone_q <= '0;
      product_low_q <= '0;
      product_high_q <= '0;
      angle_q <= '0;
      unit_entry[0] <= '0;
      unit_entry[1] <= '0;
    end else begin
      case (dispatch_state)
        DISPATCH_IDLE: begin
          if (phase_valid && undispatched != 3'd0 && unit_busy != 2'b11) begin
            tone_q <= raw_tone[dispatch_ptr];
            dispatch_state <= DISPATCH_PRODUCT;
          end
        end
        DISPATCH_PRODUCT: begin
          product_low_q <= 16'(tone_q[7:0] * phase_q);
          product_high_q <= 8'(tone_q[14:8] * phase_q[7:0]);
          dispatch_state <= DISPATCH_ANGLE;
        end
        DISPATCH_ANGLE: begin
          angle_q <= -(product_low_q + {product_high_q, 8'd0});
          dispatch_state <= DISPATCH_START;
        end
        default: begin
          unit_entry[second_unit] <= dispatch_ptr;
          dispatch_ptr <= next_ptr(dispatch_ptr);
          dispatch_state <= DISPATCH_IDLE;
        end
      endcase
    end
  end

  genvar unit;
  generate
    for (unit = 0; unit < 2; unit++) begin : g_cordic
      cordic u_cordic (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (unit_start[unit]),
        .vector_mode (unit == 0 && vector_start),
        .x_in        (scaled_real),
        .y_in        (scaled_imag),
        .angle_in    (angle_q),
        .busy        (unit_busy[unit]),
        .done        (unit_done[unit]),
        .phase       (unit_phase[unit]),
        .cosine      (unit_cosine[unit]),
        .sine        (unit_sine[unit])
      );
    end
  endgenerate

  // Slot engine
  logic [7:0]         slots_started;
  logic [4:0]         pending_waves;
  logic signed [15:0] cosine_q;
  logic signed [15:0] sine_q;
  logic [6:0]         slot_q;
  logic               rotation_saturated;

  assign slot_start = state == SLOTS_RUN && head_ready && slots_started != 8'(SLOTS)
                      && !engine_active
                      && fifo_free >= pending_waves + 5'd4;
  assign head_pop = engine_active && engine_step == 4'd9;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_step <= '0;
      slots_started <= '0;
      pending_waves <= '0;
      scale_valid_q <= '0;
      reference_scale_q <= '0;
      scale_wave_q <= '0;
    end else begin
      if (slot_start) begin
        engine_active <= 1'b1;
        engine_step <= 4'd1;
      end else if (engine_active) begin
        engine_step <= engine_step + 4'd1;
        if (engine_step == 4'd11)
          engine_active <= 1'b0;
      end

      if (state == IDLE)
        slots_started <= '0;
      else if (slot_start)
        slots_started <= slots_started + 8'd1;

      pending_waves <= pending_waves + (slot_start ? 5'd4 : 5'd0) - 5'(corrected_valid);
      scale_valid_q <= {scale_valid_q[1:0], issue_q};
      reference_scale_q <= {reference_scale_q[1:0], reference_arrives};
      scale_wave_q <= {scale_wave_q[3:0], wave_q};
    end
  end

  // Taken one cycle after the start, so the last wave of the previous slot still sees its own values.
  logic start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_q <= 1'b0;
    else
      start_q <= slot_start;
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      slot_q <= raw_slot[head_ptr];
      if (rotating) begin
        cosine_q <= raw_cosine[head_ptr];
        sine_q <= raw_sine[head_ptr];
      end else begin
        cosine_q <= UNIT_PHASOR;
        sine_q <= 16'sd0;
      end
    end
  end

  logic [8:0] rotated_tag;

  rotation u_rotation (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (scale_valid_q[2]),
    .in_real   (scaled_real),
    .in_imag   (scaled_imag),
    .cosine    (cosine_q),
    .sine      (sine_q),
    .in_tag    ({slot_q, scale_wave_q[5:4]}),
    .out_valid (rotated_valid),
    .out_data  (rotated_data),
    .out_tag   (rotated_tag),
    .saturated (rotation_saturated)
  );

  assign rotated_slot = rotated_tag[8:2];
  assign rotated_wave = rotated_tag[1:0];

  // Raw entry pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      data_ptr <= '0;
      head_ptr <= '0;
      allocated <= '0;
      with_data <= '0;
      undispatched <= '0;
    end else begin
      if (allocate)
        alloc_ptr <= next_ptr(alloc_ptr);
      if (data_write)
        data_ptr <= next_ptr(data_ptr);
      if (head_pop)
        head_ptr <= next_ptr(head_ptr);
      allocated <= allocated + 3'(allocate) - 3'(head_pop);
      with_data <= with_data + 3'(data_write) - 3'(head_pop);
      undispatched <= undispatched + 3'(allocate) - 3'(dispatch_state == DISPATCH_START);
    end
  end

  // Record sequence
  logic scale_saturated;

  assign scale_saturated = (scale_valid_q[2] || reference_scale_q[2])
                           && (scaled_real_saturated || scaled_imag_saturated);
  assign vector_start = reference_scale_q[2];
  assign saturated = scale_saturated || rotation_saturated || correction_saturated;
  assign term_write_overlap = term_written && state != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      shift_q <= '0;
      bypass_rotation_q <= 1'b0;
      record_bypass_correction <= 1'b1;
      record_channels <= '0;
      buffer_q <= 1'b0;
      rec_status_q <= '0;
      skipped_q <= 1'b0;
      overlap_q <= 1'b0;
      saturated_q <= 1'b0;
      phase_q <= '0;
      phase_valid <= 1'b0;
      record_count <= '0;
      rotation_skipped <= 1'b0;
    end else begin
      rotation_skipped <= 1'b0;
      if (saturated)
        saturated_q <= 1'b1;
      if (term_write_overlap)
        overlap_q <= 1'b1;

      case (state)
        IDLE: begin
          if (rec_ready) begin
            shift_q <= scale_shift;
            bypass_rotation_q <= bypass_rotation;
            record_bypass_correction <= bypass_correction;
            record_channels <= rec_channels;
            buffer_q <= rec_buffer;
            rec_status_q <= rec_status;
            saturated_q <= 1'b0;
            overlap_q <= 1'b0;
            phase_q <= '0;
            if (rec_channels[0]) begin
              skipped_q <= 1'b0;
              state <= REFERENCE;
            end else begin
              skipped_q <= 1'b1;
              rotation_skipped <= 1'b1;
              phase_valid <= 1'b1;
              state <= HEADER;
            end
          end
        end
        REFERENCE: begin
          if (gather_ack)
            state <= REFERENCE_SCALE;
        end
        REFERENCE_SCALE: begin
          if (vector_start)
            state <= VECTOR;
        end
        VECTOR: begin
          if (unit_done[0]) begin
            phase_q <= unit_phase[0];
            phase_valid <= 1'b1;
            state <= HEADER;
          end
        end
        HEADER: begin
          if (fifo_free != 5'd0 && lead_ready)
            state <= SLOTS_RUN;
        end
        SLOTS_RUN: begin
          if (slots_started == 8'(SLOTS) && !engine_active && pending_waves == 5'd0)
            state <= STATUS;
        end
        default: begin
          if (fifo_free != 5'd0) begin
            record_count <= record_count + 8'd1;
            phase_valid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Header and status words
  always_comb begin
    mark_valid = 1'b0;
    mark_first = 1'b0;
    mark_last = 1'b0;
    mark_data = {record_count, record_channels, bypass_rotation_q, record_bypass_correction, skipped_q,
                 buffer_q, phase_q};
    if (state == HEADER && fifo_free != 5'd0 && lead_ready) begin
      mark_valid = 1'b1;
      mark_first = 1'b1;
    end
    if (state == STATUS) begin
      mark_data = {rec_status_q, record_count, 13'd0, saturated_q, overlap_q, skipped_q};
      if (fifo_free != 5'd0) begin
        mark_valid = 1'b1;
        mark_last = 1'b1;
      end
    end
  end

endmodule
