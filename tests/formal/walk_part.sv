// Interval control, map table and map walk, wired as in accumulator
module walk_part (
  input  logic        clk,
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
  input  logic        walk_pop,
  output logic        running,
  output logic [15:0] frames_m1,
  output logic        restart_request,
  output logic [3:0]  tuple_mask,
  output logic        entry_write,
  output logic        entry_buffer,
  output logic        entry_first,
  output logic [3:0]  entry_channels,
  output logic        rec_ready,
  output logic        rec_buffer,
  output logic [3:0]  rec_channels,
  output logic [7:0]  rec_status,
  output logic [15:0] status,
  output logic        map_ack,
  output logic [15:0] map_rdata,
  output logic [15:0] map_entry,
  output logic [8:0]  kept_count,
  output logic        walk_valid,
  output logic [6:0]  walk_slot,
  output logic [14:0] walk_tone
);

  logic        walk_request;
  logic [7:0]  walk_position;
  logic        walk_grant;
  logic        walk_data_valid;
  logic        walk_start;
  logic        map_ready;
  logic        map_locked;
  logic        start_accepted;
  logic        kept_full;
  logic        map_write_refused;

  interval_control u_interval (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_enable        (lane_enable),
    .lane_reset         (lane_reset),
    .acq_start          (acq_start),
    .acq_stop           (acq_stop),
    .interval_frames_m1 (interval_frames_m1),
    .kept_full          (kept_full),
    .map_ready          (map_ready),
    .head_valid         (head_valid),
    .head_first         (head_first),
    .head_restart       (head_restart),
    .tuple_seen         (tuple_seen),
    .tuple_first        (tuple_first),
    .tuple_last         (tuple_last),
    .align_error        (align_error),
    .push_accepted      (push_accepted),
    .queue_overflow     (queue_overflow),
    .slot_overflow      (slot_overflow),
    .write_done         (write_done),
    .write_buffer       (write_buffer),
    .stall_event        (stall_event),
    .fifo_ovf           (fifo_ovf),
    .map_write_refused  (map_write_refused),
    .rec_done           (rec_done),
    .running            (running),
    .frames_m1          (frames_m1),
    .restart_request    (restart_request),
    .tuple_mask         (tuple_mask),
    .entry_write        (entry_write),
    .entry_buffer       (entry_buffer),
    .entry_first        (entry_first),
    .entry_channels     (entry_channels),
    .rec_ready          (rec_ready),
    .rec_buffer         (rec_buffer),
    .rec_channels       (rec_channels),
    .rec_status         (rec_status),
    .walk_start         (walk_start),
    .map_locked         (map_locked),
    .start_accepted     (start_accepted),
    .status             (status)
  );

  map_table u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .lookup_valid      (lookup_valid),
    .lookup_position   (lookup_position),
    .walk_request      (walk_request),
    .walk_position     (walk_position),
    .walk_grant        (walk_grant),
    .walk_data_valid   (walk_data_valid),
    .map_req           (map_req),
    .map_write         (map_write),
    .map_addr          (map_addr),
    .map_wdata         (map_wdata),
    .map_ack           (map_ack),
    .map_rdata         (map_rdata),
    .map_locked        (map_locked),
    .start_accepted    (start_accepted),
    .map_entry         (map_entry),
    .kept_count        (kept_count),
    .kept_full         (kept_full),
    .map_ready         (map_ready),
    .map_write_refused (map_write_refused)
  );

  map_walk u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .walk_start      (walk_start),
    .walk_grant      (walk_grant),
    .walk_data_valid (walk_data_valid),
    .map_entry       (map_entry),
    .walk_request    (walk_request),
    .walk_position   (walk_position),
    .walk_pop        (walk_pop),
    .walk_valid      (walk_valid),
    .walk_slot       (walk_slot),
    .walk_tone       (walk_tone)
  );

endmodule
