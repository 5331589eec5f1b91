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

  input  logic       rd_valid,
  input  logic [1:0] rd_kind,
  input  logic       other_valid,
  input  logic [1:0] other_kind,
  input  logic       other_rd_ready,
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

  // Whether the next state leaves RUN, written without the queue and
  // tracker conditions that only move between the abort states.
  logic leave_run;

  always_comb begin
    case (state)
      RUN: leave_run = front_rst || framing_event;
      GUARD: leave_run = front_rst || (guard_count != 9'd511);
      default: leave_run = 1'b1;
    endcase
  end

  // Kept as its own register, because it fans out across the tracker.
  always_ff @(posedge clk) begin
    if (rst) begin
      aborting <= 1'b1;
    end else begin
      aborting <= leave_run;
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
      flush_enable <= (state != RUN) && leave_run && (settle >= 3'd5);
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
  // subchannel's demand push.
  for (genvar other = 0; other < 2; other++) begin : g_room
    assign room_demand[other] = running && queue_room[1] && slot_room[1] && tracker_room[1 + other];
    assign room_other[other] = running && queue_room[1] && slot_room[0] && tracker_room[other];
    assign room_none[other] = running && queue_room[0] && slot_room[0] && tracker_room[other];
  end

  // The scheduler's valids and kinds arrive late in the cycle. The readies
  // that decide the pushes are registers, so they are folded into the rooms
  // first, and the port bits only select among the results. The kept nets
  // hold that form in synthesis, which would otherwise share the port
  // decode with the command queue's.
  (* keep *) logic       own_demand;
  (* keep *) logic       own_retry;
  (* keep *) logic       own_scrub;
  (* keep *) logic       own_idle;
  (* keep *) logic       other_demand;
  (* keep *) logic [1:0] pick_demand;
  (* keep *) logic [1:0] pick_retry;
  (* keep *) logic [1:0] pick_scrub;
  (* keep *) logic [1:0] pick_idle;
  logic [1:0] pick_own;

  assign own_demand = rd_valid && (rd_kind[0] == rd_kind[1]);
  assign own_retry = rd_valid && (rd_kind == 2'd1);
  assign own_scrub = rd_valid && (rd_kind == 2'd2);
  assign own_idle = !rd_valid;
  assign other_demand = other_valid && (other_kind[0] == other_kind[1]);

  assign pick_demand[0] = rd_ready ? room_demand[0] : room_none[0];
  assign pick_retry[0] = rt_ready ? room_other[0] : room_none[0];
  assign pick_scrub[0] = rd_ready ? room_other[0] : room_none[0];
  assign pick_idle[0] = room_none[0];
  assign pick_demand[1] = other_rd_ready ? (rd_ready ? room_demand[1] : room_none[1]) : pick_demand[0];
  assign pick_retry[1] = other_rd_ready ? (rt_ready ? room_other[1] : room_none[1]) : pick_retry[0];
  assign pick_scrub[1] = other_rd_ready ? (rd_ready ? room_other[1] : room_none[1]) : pick_scrub[0];
  assign pick_idle[1] = other_rd_ready ? room_none[1] : room_none[0];

  for (genvar other = 0; other < 2; other++) begin : g_pick
    assign pick_own[other] = (own_demand && pick_demand[other])
                          || (own_retry && pick_retry[other])
                          || (own_scrub && pick_scrub[other])
                          || (own_idle && pick_idle[other]);
  end

  assign rd_ready_next = other_demand ? pick_own[1] : pick_own[0];

  // retry ready
  (* keep *) logic retry_push_room;
  (* keep *) logic read_push_room;
  (* keep *) logic idle_room;

  assign retry_push_room = running && (rt_ready ? queue_room[1] : queue_room[0]);
  assign read_push_room = running && (rd_ready ? queue_room[1] : queue_room[0]);
  assign idle_room = running && queue_room[0];
  assign rt_ready_next = (own_retry && retry_push_room)
                      || ((own_demand || own_scrub) && read_push_room)
                      || (own_idle && idle_room);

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
