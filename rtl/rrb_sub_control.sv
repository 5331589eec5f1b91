// Abort and guard control of one subchannel. A reset of the subchannel's
// crossing or a delivered framing error starts an abort. The queue is then
// answered by the tracker, and once the reset has ended and the queue is empty
// a 512-cycle guard runs, during which the subchannel's heads are swept. The
// readies stay low until the guard has run out.
module rrb_sub_control (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic front_rst,
  input  logic framing_event,
  input  logic queue_idle,

  input  logic queue_room,
  input  logic slot_room,
  input  logic tracker_room,

  output logic aborting,
  output logic flush_enable,
  output logic sweep,
  output logic rd_ready,
  output logic rt_ready
);

  typedef enum logic [1:0] {
    RUN,
    ABORT,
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
        if (!front_rst && queue_idle) begin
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

  assign flush_enable = (state != RUN) && (settle == 3'd6);

  // Sweep only once the last flush answer has passed, so that answers to
  // queued retries reach their heads first.
  assign sweep = (state == GUARD) && (guard_count >= 9'd8);

  // readies
  logic running;

  // A framing error drops the readies a cycle after the abort has begun,
  // which keeps the compare out of them; a push in that cycle is flushed.
  assign running = (state == RUN) && !front_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ready <= 1'b0;
      rt_ready <= 1'b0;
    end else begin
      rd_ready <= running && queue_room && slot_room && tracker_room;
      rt_ready <= running && queue_room;
    end
  end

endmodule
