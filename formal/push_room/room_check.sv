// Scheduler read ports of both subchannels: no push is accepted without room
module room_check (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic [1:0]      rd_valid,
  input  logic [1:0][1:0] rd_kind,
  input  logic [1:0][11:0] rd_tag,
  input  logic [1:0][33:0] rd_addr,

  input  logic [1:0]      line_pop,
  input  logic [1:0]      line_framing,
  input  logic [1:0]      front_rst,
  input  logic [1:0]      framing_event,
  input  logic [1:0]      tracker_empty,
  input  logic [1:0]      reissue_held,
  input  logic [1:0]      read_issue
);

  logic [1:0]       rd_ready;
  logic [1:0]       rt_ready;
  logic [1:0]       aborting;
  logic [1:0]       flush_enable;
  logic [1:0]       sweep;
  logic [1:0]       queue_idle;
  logic [1:0]       demand_pushed;
  logic [1:0][1:0]  queue_room;
  logic [1:0][1:0]  slot_room;
  logic [2:0]       tracker_room;
  logic [1:0]       key_flush;
  logic [1:0]       key_has_cmd;
  logic [1:0][1:0]  key_kind;
  logic [1:0][11:0] key_tag;
  logic [1:0][33:0] key_addr;
  logic [1:0][33:0] key_addr_next;
  logic [1:0][11:0] key_tag_next;

  // planted faults: a room taken one entry late
  logic [2:0] tracker_fed;

`ifdef LATE_TRACKER
  assign tracker_fed = {tracker_room[1], tracker_room[0], tracker_room[0]};
`else
  assign tracker_fed = tracker_room;
`endif

  for (genvar sub = 0; sub < 2; sub++) begin : g_sub
    logic [1:0] queue_fed;

`ifdef LATE_QUEUE
    assign queue_fed = {queue_room[sub][0], queue_room[sub][0]};
`elsif EARLY_QUEUE
    // the queue's room always taken as after a push: mutant 8 of sign-off's mutants run
    assign queue_fed = {queue_room[sub][1], queue_room[sub][1]};
`else
    assign queue_fed = queue_room[sub];
`endif

    rrb_cmd_queue u_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .rd_valid     (rd_valid[sub]),
      .rd_tag       (rd_tag[sub]),
      .rd_addr      (rd_addr[sub]),
      .rd_kind      (rd_kind[sub]),
      .rd_ready     (rd_ready[sub]),
      .rt_ready     (rt_ready[sub]),
      .aborting     (aborting[sub]),
      .flush_enable (flush_enable[sub]),
      .line_pop     (line_pop[sub]),
      .line_framing (line_framing[sub]),
      .key_flush    (key_flush[sub]),
      .key_has_cmd  (key_has_cmd[sub]),
      .key_kind     (key_kind[sub]),
      .key_tag      (key_tag[sub]),
      .key_addr     (key_addr[sub]),
      .key_addr_next(key_addr_next[sub]),
      .key_tag_next (key_tag_next[sub]),
      .demand_pushed(demand_pushed[sub]),
      .queue_room   (queue_room[sub]),
      .queue_idle   (queue_idle[sub])
    );

    rrb_sub_control u_control (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .front_rst     (front_rst[sub]),
      .framing_event (framing_event[sub]),
      .queue_idle    (queue_idle[sub]),
      .tracker_empty (tracker_empty[sub]),
      .other_rd_ready(rd_ready[1 - sub]),
      .queue_room    (queue_fed),
      .slot_room     (slot_room[sub]),
      .tracker_room  (tracker_fed),
      .aborting      (aborting[sub]),
      .flush_enable  (flush_enable[sub]),
      .sweep         (sweep[sub]),
      .rd_ready      (rd_ready[sub]),
      .rt_ready      (rt_ready[sub])
    );

    // Only the reservation port and read_issue reach the room; the
    // other inputs are left open, so they are free.
    rrb_staging u_staging (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .push_pending(demand_pushed[sub]),
      .slot_room   (slot_room[sub]),
      .free_slot   (),
      .slot_take   (),
      .line_valid  (),
      .line_data   (),
      .write_valid (),
      .write_slot  (),
      .write_tag   (),
      .write_status(),
      .push_early  (),
      .push_valid  (),
      .push_slot   (),
      .ready_valid (),
      .ready_fresh (),
      .scrub_valid (),
      .read_issue  (read_issue[sub]),
      .read_forward(),
      .scrub_issue (),
      .read_valid  (),
      .read_data   (),
      .read_tag    (),
      .read_status (),
      .read_scrub  (),
      .read_id     ()
    );
  end

  rrb_retry_tracker u_tracker (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .line_valid    (),
    .line_corrected(),
    .line_uncorr   (),
    .line_framing  (),
    .line_overflow (),
    .line_lane     (),
    .key_flush     (key_flush),
    .key_has_cmd   (key_has_cmd),
    .key_kind      (key_kind),
    .key_tag       (key_tag),
    .key_addr      (key_addr),
    .key_addr_next (key_addr_next),
    .key_tag_next  (key_tag_next),
    .aborting      (aborting),
    .flush_enable  (flush_enable),
    .sweep         (sweep),
    .reissue_held  (reissue_held),
    .framing_event (),
    .sub_empty     (),
    .free_slot     (),
    .slot_take     (),
    .write_valid   (),
    .write_slot    (),
    .write_tag     (),
    .write_status  (),
    .push_early    (),
    .push_valid    (),
    .push_slot     (),
    .busy          (),
    .push_pending  (demand_pushed),
    .tracker_room  (tracker_room),
    .reissue_valid (),
    .reissue_sub   (),
    .reissue_tag   (),
    .reissue_addr  (),
    .reissue_take  (),
    .reissue_waiting(),
    .corr_valid    (),
    .corr_lane     (),
    .corr_addr     (),
    .corr_scrub    (),
    .ev_drop       (),
    .ev_overflow   (),
    .ev_framing    (),
    .ev_corrected  ()
  );

  // reset first
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
  end

  // pushes accepted at the port
  logic [1:0] accept;
  logic [1:0] demand_accept;
  logic [1:0] accept_q;
  logic [1:0] demand_accept_q;

  for (genvar sub = 0; sub < 2; sub++) begin : g_accept
    assign accept[sub] = rd_valid[sub] && ((rd_kind[sub] == 2'd1) ? rt_ready[sub] : rd_ready[sub]);
    assign demand_accept[sub] = accept[sub] && (rd_kind[sub][0] == rd_kind[sub][1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q <= '0;
      demand_accept_q <= '0;
    end else begin
      accept_q <= accept;
      demand_accept_q <= demand_accept;
    end
  end

  // demand slots held, counted at the port
  logic [1:0][8:0] reserved;

  for (genvar sub = 0; sub < 2; sub++) begin : g_reserved
    always_ff @(posedge clk) begin
      if (rst) begin
        reserved[sub] <= '0;
      end else begin
        reserved[sub] <= reserved[sub] + 9'(demand_accept[sub]) - 9'(read_issue[sub]);
      end
    end

    // The host reads only a slot that a demand push holds.
    always_comb assume (!read_issue[sub] || (reserved[sub] != 9'd0));
  end

  // Frees are cut from the tracker: it frees only units already counted.
  logic [1:0] unit_free;
  logic [5:0] used;
  logic [6:0] budget;

  assign unit_free = u_tracker.unit_free;
  assign used = u_tracker.used;
  assign budget = 7'(used) + 7'(demand_pushed[0]) + 7'(demand_pushed[1]);

  always_comb assume (6'(unit_free[0]) + 6'(unit_free[1]) <= used);

  // command queues
  logic [1:0][5:0] count;
  logic [1:0][4:0] write_pointer;
  logic [1:0][4:0] read_pointer;
  logic [1:0]      in_valid;
  logic [1:0][8:0] available;

  assign count[0] = g_sub[0].u_queue.count;
  assign count[1] = g_sub[1].u_queue.count;
  assign write_pointer[0] = g_sub[0].u_queue.write_pointer;
  assign write_pointer[1] = g_sub[1].u_queue.write_pointer;
  assign read_pointer[0] = g_sub[0].u_queue.read_pointer;
  assign read_pointer[1] = g_sub[1].u_queue.read_pointer;
  assign in_valid[0] = g_sub[0].u_queue.in_valid;
  assign in_valid[1] = g_sub[1].u_queue.in_valid;
  assign available[0] = g_sub[0].u_staging.available;
  assign available[1] = g_sub[1].u_staging.available;

  // The retry ready follows the rule of the interface: high after an edge while the queue has room,
  // with a push counted for the ready that was high before the edge.
  logic [1:0] running;
  logic [1:0] ready_before;
  logic [1:0] running_before;
  logic       reset_before;

  assign running[0] = g_sub[0].u_control.running;
  assign running[1] = g_sub[1].u_control.running;

  always_ff @(posedge clk) begin
    ready_before <= rt_ready;
    running_before <= running;
    reset_before <= rst || !started;
  end

  for (genvar sub = 0; sub < 2; sub++) begin : g_check
    always_comb begin
`ifdef READY_RULE
      if (started && !reset_before) begin
        queue_ready: assert (rt_ready[sub] == (running_before[sub] && (7'(count[sub]) + 7'(ready_before[sub]) < 7'd32)));
      end
`endif
      if (started) begin
        // push as accepted
        push_taken: assert (in_valid[sub] == accept_q[sub]);
        demand_taken: assert (demand_pushed[sub] == demand_accept_q[sub]);

        // queue
        queue_count: assert (count[sub] <= 6'd32);
        queue_full: assert (!in_valid[sub] || (count[sub] < 6'd32));
        queue_pointers: assert (write_pointer[sub] == read_pointer[sub] + count[sub][4:0]);

        // staging slots
        slot_counter: assert (available[sub] <= 9'd252);
        slot_exact: assert (10'(available[sub]) + 10'(reserved[sub]) == 10'd252 + 10'(demand_pushed[sub]));
        slot_held: assert (reserved[sub] <= 9'd252);
`ifdef INVARIANTS
        queue_ahead: assert (7'(count[sub]) + 7'(in_valid[sub]) + 7'(rt_ready[sub]) <= 7'd32);
        ready_order: assert (!rd_ready[sub] || rt_ready[sub]);
        slot_ahead: assert (10'(reserved[sub]) + 10'(rd_ready[sub]) <= 10'd252);
`endif
      end
    end
  end

  // tracker budget
  always_comb begin
    if (started) begin
      budget_held: assert (budget <= 7'd32);
`ifdef INVARIANTS
      budget_ready: assert (!(rd_ready[0] || rd_ready[1]) || (budget <= 7'd30));
`endif
    end
  end

  // reach the limits
  always_comb begin
    cover (started && in_valid[0] && (count[0] == 6'd31));
    cover (started && (budget == 7'd32));
    cover (started && rd_ready[0] && rd_ready[1] && (budget == 7'd30));
  end

endmodule
