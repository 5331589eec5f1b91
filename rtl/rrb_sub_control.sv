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
  // answers to queued retries reach their heads first.
  assign sweep = (state == DRAIN);

  // readies
  logic running;
  logic queue_fits;
  logic slot_fits;
  logic tracker_fits;
  logic rd_ready_next;
  logic rt_ready_next;

  // A framing error drops the readies a cycle after the abort has begun,
  // which keeps the compare out of them; a push in that cycle is flushed.
  assign running = (state == RUN) && !front_rst;

  // The readies use no scheduler input of this cycle, because those arrive
  // late and their paths also carry the shift-mode hold delay. Each high
  // ready is taken as a push of the kind that needs the most room at this
  // edge: a demand read on rd_ready and a retry on rt_ready alone. The
  // readies can therefore fall one entry early. rt_ready is high whenever
  // rd_ready is, so it alone selects the queue's room.
  assign queue_fits = rt_ready ? queue_room[1] : queue_room[0];
  assign slot_fits = rd_ready ? slot_room[1] : slot_room[0];

  always_comb begin
    case ({rd_ready, other_rd_ready})
      2'b11: tracker_fits = tracker_room[2];
      2'b00: tracker_fits = tracker_room[0];
      default: tracker_fits = tracker_room[1];
    endcase
  end

  assign rd_ready_next = running && queue_fits && slot_fits && tracker_fits;
  assign rt_ready_next = running && queue_fits;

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
