// Abort and guard control of one subchannel. A reset of the subchannel's
// crossing or a delivered framing error starts an abort. The queue is first
// answered by the tracker, then the subchannel's heads are swept, and once
// the reset has ended, the queue is empty and the tracker holds no entry of
// the subchannel, a 512-cycle guard runs. The readies stay low until the
// guard has run out.
module rrb_sub_control (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic front_rst,
  input  logic framing_event,
  input  logic queue_idle,
  input  logic tracker_empty,
  input  logic reissue_held,

  input  logic       push,
  input  logic       demand_push,
  input  logic       other_demand_push,
  input  logic [1:0] queue_room,
  input  logic [1:0] slot_room,
  input  logic [2:0] tracker_room,

  output logic aborting,
  output logic flush_enable,
  output logic sweep,
  output logic rd_ready,
  output logic rt_ready
);

  typedef enum logic [1:0] {
    RUN,
    ABORT,
    DRAIN,
    GUARD
  } state_t;

  state_t state;
  state_t state_next;
  logic [8:0] guard_count;
  logic guard_clk;

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (front_rst || framing_event) begin
          state_next = ABORT;
        end
      end
      ABORT: begin
        if (flush_enable && queue_idle) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!front_rst && tracker_empty) begin
          state_next = GUARD;
        end
      end
      default: begin
        if (front_rst) begin
          state_next = ABORT;
        end else if (guard_count == 9'd511) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ABORT;
    end else begin
      state <= state_next;
    end
  end

  // guard counter
  rrb_clock_gate u_guard_gate (
    .clk        (clk),
    .enable     (rst || (state != RUN)),
    .test_enable(scan_en),
    .gated_clk  (guard_clk)
  );

  always_ff @(posedge guard_clk) begin
    if (rst || (state != GUARD)) begin
      guard_count <= '0;
    end else begin
      guard_count <= guard_count + 9'd1;
    end
  end

  // Kept as its own register, because it fans out across the tracker.
  always_ff @(posedge clk) begin
    if (rst) begin
      aborting <= 1'b1;
    end else begin
      aborting <= (state_next != RUN);
    end
  end

  // Flushing waits until every burst paired before the abort has passed
  // cycle 3 (four cycles at four slices), so that a flush never meets one.
  logic [2:0] settle;

  always_ff @(posedge clk) begin
    if (rst || (state == RUN)) begin
      settle <= '0;
    end else if (settle != 3'd6) begin
      settle <= settle + 3'd1;
    end
  end

  // registered, because it reaches every return's action in the tracker
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_enable <= 1'b0;
    end else begin
      flush_enable <= (state != RUN) && (state_next != RUN) && (settle >= 3'd5);
    end
  end

  // Heads are swept once every queued command has been answered, so that
  // answers to queued retries reach their heads first. A reissue still
  // waiting in the command port holds the sweep until the scheduler takes
  // it, because its head must not end before that.
  assign sweep = (state == DRAIN) && !reissue_held;

  // readies
  logic       running;
  logic [1:0] room_demand;
  logic [1:0] room_other;
  logic [1:0] room_none;
  logic       rd_ready_next;
  logic       rt_ready_next;

  // A framing error drops the readies a cycle after the abort has begun,
  // which keeps the compare out of them; a push in that cycle is flushed.
  assign running = (state == RUN) && !front_rst;

  // Rooms for each kind of push at this edge, indexed by the other
  // subchannel's demand push. The pushes come from the ports late in the
  // cycle, so they only pick among these.
  for (genvar other = 0; other < 2; other++) begin : g_room
    assign room_demand[other] = running && queue_room[1] && slot_room[1] && tracker_room[1 + other];
    assign room_other[other] = running && queue_room[1] && slot_room[0] && tracker_room[other];
    assign room_none[other] = running && queue_room[0] && slot_room[0] && tracker_room[other];
  end

  always_comb begin
    if (demand_push) begin
      rd_ready_next = room_demand[other_demand_push];
    end else if (push) begin
      rd_ready_next = room_other[other_demand_push];
    end else begin
      rd_ready_next = room_none[other_demand_push];
    end
  end

  assign rt_ready_next = running && (push ? queue_room[1] : queue_room[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ready <= 1'b0;
      rt_ready <= 1'b0;
    end else begin
      rd_ready <= rd_ready_next;
      rt_ready <= rt_ready_next;
    end
  end

endmodule
