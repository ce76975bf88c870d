// Pops the lane FIFOs in lockstep from per-lane credits and sends frame_restart.
// A lane joins the pop group at its first lane_ready after reset. A pop goes to every
// joined, enabled lane in the same cycle, and only when each of them holds a credit, so
// no FIFO is ever popped empty. A lane that joins while another member has settled (been in
// the group for 64 cycles) brings a backlog, so while it settles we also pop it alone whenever
// it has led the settled ones in each of the four cycles before. The lead is compared in one
// cycle and registered, so the comparison and the credit update are in different cycles. We count the pops from the restart pop to know
// where each interval starts, which is where a rejoining lane gets its own frame_restart.
module lane_pop_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  lane_enable,
  input  logic [3:0]  lane_reset,
  input  logic [3:0]  lane_ready,
  input  logic        running,
  input  logic        restart_request,
  input  logic [15:0] frames_m1,
  input  logic [3:0]  fifo_ovf,
  output logic [3:0]  lane_pop,
  output logic [3:0]  frame_restart,
  output logic [3:0]  stall_event,
  output logic [3:0]  interval_ovf,
  output logic        tag_open
);

  logic [3:0]  ready_q;
  logic [4:0]  credit [4];
  logic [3:0]  joined;
  logic [3:0]  restarted;
  logic        restart_pending;
  logic [7:0]  pop_position;
  logic [15:0] frame_position;
  logic [5:0]  idle_count [4];
  logic [3:0]  stalled;
  logic [5:0]  settle_count [4];
  logic [3:0]  catching;
  logic [1:0]  ahead_count [4];
  logic [3:0]  ahead_q;
  logic [3:0]  catch_pop_q;
  logic        first_pop;
  logic [3:0]  overflow_seen;
  logic [7:0]  restart_age;

  logic [3:0]  lane_active;
  logic [3:0]  member;
  logic [3:0]  has_credit;
  logic        pop;
  logic        interval_start;
  logic [3:0]  restart_mask;
  logic [3:0]  idle;
  logic [3:0]  settling;
  logic [3:0]  settled;
  logic [3:0]  catch_up;
  logic [4:0]  settled_credit [4];
  logic [4:0]  fewest_low;
  logic [4:0]  fewest_high;
  logic [4:0]  fewest;
  logic [3:0]  ahead;
  logic [3:0]  catch_pop;
  logic [3:0]  taken;

  // lane state
  assign lane_active = lane_enable & ~lane_reset;
  assign member = joined & lane_active;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      has_credit[lane] = credit[lane] != 5'd0;
      idle[lane] = lane_active[lane] & ~has_credit[lane] & ~ready_q[lane];
      settling[lane] = settle_count[lane] != 6'd0;
    end
  end

  assign settled = member & ~settling;
  assign catch_up = catching & settling;

  // pop decision
  assign pop = (member != 4'd0) & ((~member | has_credit) == 4'hF);
  assign interval_start = (pop_position == 8'd0) & (frame_position == 16'd0);

  // A lane gets no restart while it catches up, so no catch-up pop can follow its frame_restart.
  // It takes its own at the first interval start after that.
  always_comb begin
    if (restart_pending)
      restart_mask = member & ~catch_up;
    else if (running & interval_start)
      restart_mask = member & ~restarted & ~catch_up;
    else
      restart_mask = 4'd0;
  end

  // catch-up pops
  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      settled_credit[lane] = settled[lane] ? credit[lane] : 5'd31;
    fewest_low = (settled_credit[1] < settled_credit[0]) ? settled_credit[1] : settled_credit[0];
    fewest_high = (settled_credit[3] < settled_credit[2]) ? settled_credit[3] : settled_credit[2];
    fewest = (fewest_high < fewest_low) ? fewest_high : fewest_low;
  end

  // A lane that arrives a little before the others leads the fewest by one credit for up to three
  // cycles, so only a lead that has lasted four cycles is a backlog. ahead_q holds the previous
  // cycle's lead, so a catch-up pop needs a lead in each of the four cycles before it. A pop takes
  // effect on the credit one cycle later, so the lead of the cycle of a catch-up pop and of the one
  // after it are not counted.
  // A catch-up pop never finds the FIFO empty: the lead in the cycle before means the lane then
  // held at least one credit more than a settled member. A catch-up pop in that cycle restarts the
  // count, and a group pop in it needed a credit at every settled member, so the lane held two.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ahead[lane] = credit[lane] > fewest;
      catch_pop[lane] = ~pop & catch_up[lane] & member[lane] & ahead_q[lane] & (ahead_count[lane] == 2'd3);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++)
        ahead_count[lane] <= 2'd0;
      ahead_q <= 4'd0;
      catch_pop_q <= 4'd0;
    end else begin
      ahead_q <= ahead;
      catch_pop_q <= catch_pop;
      for (int lane = 0; lane < 4; lane++) begin
        if (~catch_up[lane] | ~ahead_q[lane] | catch_pop[lane] | catch_pop_q[lane])
          ahead_count[lane] <= 2'd0;
        else if (ahead_count[lane] != 2'd3)
          ahead_count[lane] <= ahead_count[lane] + 2'd1;
      end
    end
  end

  assign taken = (pop ? member : 4'd0) | catch_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pop <= 4'd0;
      frame_restart <= 4'd0;
    end else begin
      lane_pop <= taken;
      frame_restart <= pop ? restart_mask : 4'd0;
    end
  end

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_q <= 4'd0;
    else
      ready_q <= lane_ready & ~lane_reset;
  end

  // credits, joining and settling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        credit[lane] <= 5'd0;
        settle_count[lane] <= 6'd0;
      end
      joined <= 4'd0;
      catching <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_reset[lane]) begin
          credit[lane] <= 5'd0;
          joined[lane] <= 1'b0;
          settle_count[lane] <= 6'd0;
          catching[lane] <= 1'b0;
        end else begin
          credit[lane] <= credit[lane] + {4'd0, ready_q[lane]} - {4'd0, taken[lane]};
          if (ready_q[lane])
            joined[lane] <= 1'b1;
          if (ready_q[lane] & ~joined[lane]) begin
            settle_count[lane] <= 6'd63;
            catching[lane] <= settled != 4'd0;
          end else if (settling[lane]) begin
            settle_count[lane] <= settle_count[lane] - 6'd1;
          end
        end
      end
    end
  end

  // restart tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
      restarted <= 4'd0;
    end else begin
      if (restart_request)
        restart_pending <= 1'b1;
      else if (pop | ~running)
        restart_pending <= 1'b0;

      if (restart_request | ~running)
        restarted <= 4'd0;
      else if (pop)
        restarted <= (restarted | restart_mask) & member;
      else
        restarted <= restarted & member;
    end
  end

  // pop position within frame and interval
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_position <= 8'd0;
      frame_position <= 16'd0;
    end else if (pop) begin
      if (restart_pending) begin
        pop_position <= 8'd1;
        frame_position <= 16'd0;
      end else begin
        pop_position <= pop_position + 8'd1;
        if (pop_position == 8'd255) begin
          if (frame_position == frames_m1)
            frame_position <= 16'd0;
          else
            frame_position <= frame_position + 16'd1;
        end
      end
    end
  end

  // stall detection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++)
        idle_count[lane] <= 6'd0;
      stalled <= 4'd0;
      stall_event <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        stall_event[lane] <= idle[lane] & ~stalled[lane] & (idle_count[lane] == 6'd63);
        if (!idle[lane]) begin
          idle_count[lane] <= 6'd0;
          stalled[lane] <= 1'b0;
        end else if (!stalled[lane]) begin
          if (idle_count[lane] == 6'd63)
            stalled[lane] <= 1'b1;
          else
            idle_count[lane] <= idle_count[lane] + 6'd1;
        end
      end
    end
  end

  // FIFO overflow by interval
  // An interval's cycles run from the one in which lane_pop carries its first pop to the one
  // before the next interval's first pop. Its lanes are handed on at that pop and held for a
  // whole interval, which covers the last frame of its bins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pop <= 1'b0;
      overflow_seen <= 4'd0;
      interval_ovf <= 4'd0;
    end else begin
      first_pop <= pop & (restart_pending | interval_start);
      if (first_pop) begin
        interval_ovf <= overflow_seen;
        overflow_seen <= fifo_ovf;
      end else begin
        overflow_seen <= overflow_seen | fifo_ovf;
      end
    end
  end

  // restart tag window
  // A restart pop's own tag leaves the FFT with its 272nd pop. A tag that comes within 200 pops
  // of the latest restart pop, or while a start waits for its restart pop, belongs to a frame
  // that an earlier restart began, so it is held back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      restart_age <= 8'd0;
    else if (pop & (restart_mask != 4'd0))
      restart_age <= 8'd0;
    else if (pop & (restart_age != 8'd200))
      restart_age <= restart_age + 8'd1;
  end

  assign tag_open = (restart_age == 8'd200) & ~restart_request & ~restart_pending;

endmodule
