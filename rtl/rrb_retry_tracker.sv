// Retry tracker shared by both subchannels. Each return is keyed by its
// subchannel and address, compared with all 32 entries in its own cycle 3 and
// acted on in that cycle, so the next return sees the updated entries. The
// address compare itself is done a cycle ahead, on the key and entry fields
// as they will be, and registered, so in cycle 3 a match is the registered
// equality and the entry's valid bit. An entry is a head waiting for a
// reissue or a line held behind the earlier entries of its key. Each held
// entry points back at its predecessor and is marked for release when that
// one is picked to leave, or in the cycle after it is freed. Each subchannel
// picks one marked entry a cycle. An uncorrectable one becomes a head. Any
// other is registered, loaded into its subchannel's action register, and
// pushed to the ready queue and freed in the first cycle without a return on
// that subchannel.
module rrb_retry_tracker (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // returns, index 0 is subchannel A
  input  logic [1:0]       line_valid,
  input  logic [1:0]       line_corrected,
  input  logic [1:0]       line_uncorr,
  input  logic [1:0]       line_framing,
  input  logic [1:0]       line_overflow,
  input  logic [1:0][3:0]  line_lane,

  input  logic [1:0]       key_flush,
  input  logic [1:0]       key_has_cmd,
  input  logic [1:0][1:0]  key_kind,
  input  logic [1:0][11:0] key_tag,
  input  logic [1:0][33:0] key_addr,
  input  logic [1:0][33:0] key_addr_next,
  input  logic [1:0][11:0] key_tag_next,

  input  logic [1:0]       aborting,
  input  logic [1:0]       flush_enable,
  input  logic [1:0]       sweep,
  input  logic [1:0]       reissue_held,
  output logic [1:0]       framing_event,
  output logic [1:0]       sub_empty,

  // staging
  input  logic [1:0][7:0]  free_slot,
  output logic [1:0]       slot_take,
  output logic [1:0]       write_valid,
  output logic [1:0][7:0]  write_slot,
  output logic [1:0][11:0] write_tag,
  output logic [1:0][7:0]  write_status,
  output logic [1:0]       push_early,
  output logic [1:0]       push_valid,
  output logic [1:0][7:0]  push_slot,
  output logic [1:0]       busy,

  // budget
  input  logic [1:0]       push_pending,
  output logic [2:0]       tracker_room,

  // reissues
  output logic             reissue_valid,
  output logic             reissue_sub,
  output logic [11:0]      reissue_tag,
  output logic [33:0]      reissue_addr,
  input  logic             reissue_take,
  output logic             reissue_waiting,

  // error counting and events
  output logic [1:0]       corr_valid,
  output logic [1:0][3:0]  corr_lane,
  output logic [1:0][33:0] corr_addr,
  output logic [1:0]       corr_scrub,
  output logic [1:0]       ev_drop,
  output logic [1:0]       ev_overflow,
  output logic [1:0]       ev_framing,
  output logic [1:0]       ev_corrected
);

  localparam int ENTRIES = 32;

  // entries
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_sub;
  logic [ENTRIES-1:0][33:0] entry_addr;
  logic [ENTRIES-1:0][11:0] entry_tag;
  logic [ENTRIES-1:0][7:0]  entry_slot;
  logic [ENTRIES-1:0][1:0]  entry_count;
  logic [ENTRIES-1:0]       entry_head;
  logic [ENTRIES-1:0]       entry_uncorr;
  logic [ENTRIES-1:0]       entry_release;
  logic [ENTRIES-1:0]       entry_pending;
  logic [ENTRIES-1:0]       entry_has_next;
  logic [ENTRIES-1:0]       entry_has_prev;
  logic [ENTRIES-1:0][4:0]  entry_prev;

  logic [1:0][ENTRIES-1:0]  entry_load;

  // Free entries: A takes the lowest, B the highest. Picks take the lowest
  // set bit as x & -x, which synthesis builds as a prefix tree, then encode
  // the one-hot bit with an OR tree. B reverses the free bits.
  logic [1:0][4:0] free_index;
  logic [1:0]      free_found;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_free_reversed;
  logic [1:0][ENTRIES-1:0] free_first;

  assign entry_free = ~entry_valid;
  assign entry_free_reversed = {<<{entry_free}};
  assign free_first[0] = entry_free & (~entry_free + 1'b1);
  assign free_first[1] = entry_free_reversed & (~entry_free_reversed + 1'b1);

  always_comb begin
    free_index = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      free_index[0] = free_index[0] | (free_first[0][index] ? 5'(index) : 5'd0);
      free_index[1] = free_index[1] | (free_first[1][index] ? 5'(ENTRIES - 1 - index) : 5'd0);
    end
    free_found[0] = |entry_free;
    free_found[1] = |entry_free;
  end

  // release engine, one pick a subchannel each cycle
  logic [1:0]              action_valid;
  logic [1:0][4:0]         action_index;
  logic [1:0]              action_rewrite;
  logic [1:0][7:0]         action_slot;
  logic [1:0][11:0]        action_tag;
  logic [1:0][7:0]         action_status;
  logic [1:0]              return_valid;
  logic [1:0]              action_go;
  logic [1:0][ENTRIES-1:0] action_freed;
  logic [1:0][ENTRIES-1:0] release_pick_sub;
  logic [ENTRIES-1:0]      release_pick;
  logic [ENTRIES-1:0]      release_leave;

  // A pick is registered, then loaded into the action register; both move
  // on together, so a subchannel can push one released entry every cycle.
  logic [1:0]              pick_valid_q;
  logic [1:0][4:0]         pick_index_q;
  logic [1:0]              pick_move;
  logic [1:0]              pick_open;

  for (genvar sub = 0; sub < 2; sub++) begin : g_pick
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] first;
    logic               found;
    logic [4:0]         index_found;
    logic               to_head;

    assign pick_move[sub] = pick_valid_q[sub] && (!action_valid[sub] || action_go[sub]);
    assign pick_open[sub] = !pick_valid_q[sub] || pick_move[sub];

    always_comb begin
      for (int index = 0; index < ENTRIES; index++) begin
        candidate[index] = entry_valid[index] && entry_release[index] && (entry_sub[index] == 1'(sub));
      end
    end

    assign first = candidate & (~candidate + 1'b1);
    assign found = |candidate;
    assign release_pick_sub[sub] = pick_open[sub] ? first : '0;

    always_comb begin
      index_found = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        index_found = index_found | (first[index] ? 5'(index) : 5'd0);
      end
    end

    assign to_head = entry_uncorr[index_found] && !aborting[sub];

    always_ff @(posedge clk) begin
      if (rst) begin
        pick_valid_q[sub] <= 1'b0;
      end else if (pick_open[sub]) begin
        pick_valid_q[sub] <= found && !to_head;
      end
    end

    always_ff @(posedge clk) begin
      if (pick_open[sub]) begin
        pick_index_q[sub] <= index_found;
      end
    end
  end

  assign release_pick = release_pick_sub[0] | release_pick_sub[1];

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      release_leave[index] = release_pick[index] && !(entry_uncorr[index] && !aborting[entry_sub[index]]);
    end
  end

  // returns at cycle 3
  logic [1:0]               use_line;
  logic [1:0]               has_cmd;
  logic [1:0][1:0]          kind;
  logic [1:0][11:0]         tag;
  logic [1:0][33:0]         addr;
  logic [1:0]               answered_abort;
  logic [1:0]               framing;
  logic [1:0]               good;
  logic [1:0]               uncorr;
  logic [1:0]               corrected;
  logic [1:0]               is_retry;
  logic [1:0]               is_scrub;
  logic [1:0]               is_demand;
  logic [1:0]               demand;
  logic [1:0]               retry;
  logic [1:0]               scrub;
  logic [1:0][ENTRIES-1:0]  match;
  logic [1:0][ENTRIES-1:0]  match_head;
  logic [1:0][ENTRIES-1:0]  match_key_head;
  logic [1:0][ENTRIES-1:0]  match_tail;
  logic [1:0]               hit;
  logic [1:0]               head_hit;
  logic [1:0][7:0]          head_slot;
  logic [1:0][1:0]          head_count;
  logic [1:0][4:0]          tail_index;
  logic [1:0]               hold;
  logic [1:0]               new_head;
  logic [1:0]               deliver;
  logic [1:0]               retry_again;
  logic [1:0]               exhausted;
  logic [1:0]               complete;
  logic [1:0]               retry_drop;
  logic [1:0]               allocate;
  logic [1:0][ENTRIES-1:0]  complete_freed;
  logic [1:0][7:0]          status;
  logic [1:0]               return_write;
  logic [1:0][7:0]          return_slot;
  logic [1:0]               return_push;

  for (genvar sub = 0; sub < 2; sub++) begin : g_return
    // Once flushing is enabled, every burst is one that paired with no
    // command, so it is only counted.
    assign use_line[sub] = line_valid[sub] && !key_flush[sub] && !flush_enable[sub];
    assign return_valid[sub] = use_line[sub] || key_flush[sub];
    assign has_cmd[sub] = key_flush[sub] || (use_line[sub] && key_has_cmd[sub]);
    assign kind[sub] = key_kind[sub];
    assign tag[sub] = key_tag[sub];
    assign addr[sub] = key_addr[sub];

    // A burst that pairs with a command during an abort gets the abort answer.
    assign answered_abort[sub] = aborting[sub] || !use_line[sub];
    assign framing[sub] = use_line[sub] && line_framing[sub];
    assign good[sub] = !answered_abort[sub] && !line_framing[sub] && !line_uncorr[sub];
    assign uncorr[sub] = !answered_abort[sub] && !line_framing[sub] && line_uncorr[sub];
    assign corrected[sub] = good[sub] && line_corrected[sub];

    assign is_retry[sub] = (kind[sub] == 2'd1);
    assign is_scrub[sub] = (kind[sub] == 2'd2);
    assign is_demand[sub] = (kind[sub][0] == kind[sub][1]);
    assign demand[sub] = return_valid[sub] && has_cmd[sub] && is_demand[sub];
    assign retry[sub] = return_valid[sub] && has_cmd[sub] && is_retry[sub];
    assign scrub[sub] = return_valid[sub] && has_cmd[sub] && is_scrub[sub];

    // key compare, one cycle ahead: an entry written in this cycle takes
    // this subchannel's key or the other's, else it keeps its own
    logic                next_equal_new;
    logic                next_tag_new;
    logic [ENTRIES-1:0]  equal_q;
    logic [ENTRIES-1:0]  tag_equal_q;

    assign next_equal_new = (addr[sub] == key_addr_next[sub]);
    assign next_tag_new = (tag[sub] == key_tag_next[sub]);

    for (genvar index = 0; index < ENTRIES; index++) begin : g_match
      always_ff @(posedge clk) begin
        if (entry_load[0][index]) begin
          equal_q[index] <= (sub == 0) && next_equal_new;
          tag_equal_q[index] <= next_tag_new;
        end else if (entry_load[1][index]) begin
          equal_q[index] <= (sub == 1) && next_equal_new;
          tag_equal_q[index] <= next_tag_new;
        end else begin
          equal_q[index] <= (entry_sub[index] == 1'(sub)) && (entry_addr[index] == key_addr_next[sub]);
          tag_equal_q[index] <= (entry_tag[index] == key_tag_next[sub]);
        end
      end

      assign match[sub][index] = entry_valid[index] && equal_q[index];
    end

    // a retry answers only the head of its key that also has its tag
    assign match_key_head[sub] = match[sub] & entry_head;
    assign match_head[sub] = match_key_head[sub] & tag_equal_q;
    assign match_tail[sub] = match[sub] & ~entry_has_next;
    assign hit[sub] = |match[sub];
    assign head_hit[sub] = |match_head[sub];

    always_comb begin
      head_slot[sub] = '0;
      head_count[sub] = '0;
      tail_index[sub] = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        head_slot[sub] = head_slot[sub] | (match_head[sub][index] ? entry_slot[index] : 8'd0);
        head_count[sub] = head_count[sub] | (match_head[sub][index] ? entry_count[index] : 2'd0);
        tail_index[sub] = tail_index[sub] | (match_tail[sub][index] ? 5'(index) : 5'd0);
      end
    end

    // actions
    assign hold[sub] = demand[sub] && hit[sub];
    assign new_head[sub] = demand[sub] && !hit[sub] && uncorr[sub];
    assign deliver[sub] = demand[sub] && !hit[sub] && !uncorr[sub];
    assign retry_again[sub] = retry[sub] && head_hit[sub] && uncorr[sub] && (head_count[sub] != 2'd2);
    assign exhausted[sub] = retry[sub] && head_hit[sub] && uncorr[sub] && (head_count[sub] == 2'd2);
    assign complete[sub] = retry[sub] && head_hit[sub] && !retry_again[sub];
    assign retry_drop[sub] = retry[sub] && !head_hit[sub];
    assign allocate[sub] = hold[sub] || new_head[sub];
    assign complete_freed[sub] = complete[sub] ? match_head[sub] : '0;

    // status byte: poison, corrected, exhausted, framing, abort, sub, count
    assign status[sub][0] = !good[sub];
    assign status[sub][1] = corrected[sub];
    assign status[sub][2] = exhausted[sub];
    assign status[sub][3] = framing[sub];
    assign status[sub][4] = answered_abort[sub];
    assign status[sub][5] = 1'(sub);
    assign status[sub][7:6] = is_retry[sub] ? head_count[sub] : 2'd0;

    assign slot_take[sub] = demand[sub];
    assign return_write[sub] = demand[sub] || scrub[sub] || (retry[sub] && head_hit[sub]);
    assign return_push[sub] = deliver[sub] || complete[sub] || scrub[sub];

    always_comb begin
      if (is_retry[sub]) begin
        return_slot[sub] = head_slot[sub];
      end else if (is_scrub[sub]) begin
        return_slot[sub] = {6'b111111, tag[sub][1:0]};
      end else begin
        return_slot[sub] = free_slot[sub];
      end
    end

    // staging requests, a return before a pending release action
    assign action_go[sub] = action_valid[sub] && !return_valid[sub];

    always_comb begin
      action_freed[sub] = '0;
      action_freed[sub][action_index[sub]] = action_go[sub];
    end

    assign write_valid[sub] = return_valid[sub] ? return_write[sub] : (action_go[sub] && action_rewrite[sub]);
    assign write_slot[sub] = return_valid[sub] ? return_slot[sub] : action_slot[sub];
    assign write_tag[sub] = return_valid[sub] ? tag[sub] : action_tag[sub];
    assign write_status[sub] = return_valid[sub] ? status[sub] : action_status[sub];
    assign push_valid[sub] = return_valid[sub] ? return_push[sub] : action_go[sub];
    assign push_slot[sub] = write_slot[sub];
    // Straight from registers: these reach the gate enables of the ready
    // queue and the host read issue.
    assign push_early[sub] = line_valid[sub] || key_flush[sub] || action_valid[sub];
    assign busy[sub] = push_early[sub];

    assign framing_event[sub] = use_line[sub] && has_cmd[sub] && line_framing[sub] && !aborting[sub];

    // release actions
    always_ff @(posedge clk) begin
      if (rst) begin
        action_valid[sub] <= 1'b0;
      end else if (pick_move[sub]) begin
        action_valid[sub] <= 1'b1;
      end else if (action_go[sub]) begin
        action_valid[sub] <= 1'b0;
      end
    end

    // A held line released during an abort has its status rewritten.
    logic action_clk;

    rrb_clock_gate u_action_gate (
      .clk        (clk),
      .enable     (pick_move[sub]),
      .test_enable(scan_en),
      .gated_clk  (action_clk)
    );

    logic [4:0]  stored_index;
    logic        stored_rewrite;
    logic [7:0]  stored_slot;
    logic [11:0] stored_tag;
    logic [1:0]  stored_count;

    always_ff @(posedge action_clk) begin
      stored_index <= pick_index_q[sub];
      stored_rewrite <= entry_uncorr[pick_index_q[sub]];
      stored_slot <= entry_slot[pick_index_q[sub]];
      stored_tag <= entry_tag[pick_index_q[sub]];
      stored_count <= entry_count[pick_index_q[sub]];
    end

    assign action_index[sub] = stored_index;
    assign action_rewrite[sub] = stored_rewrite;
    assign action_slot[sub] = stored_slot;
    assign action_tag[sub] = stored_tag;
    assign action_status[sub] = {stored_count, 1'(sub), 5'b10001};

    // error counts and events
    always_ff @(posedge clk) begin
      if (rst) begin
        corr_valid[sub] <= 1'b0;
        ev_drop[sub] <= 1'b0;
        ev_overflow[sub] <= 1'b0;
        ev_framing[sub] <= 1'b0;
        ev_corrected[sub] <= 1'b0;
      end else begin
        corr_valid[sub] <= use_line[sub] && corrected[sub] && (demand[sub] || (retry[sub] && head_hit[sub]));
        ev_drop[sub] <= line_valid[sub] && (!use_line[sub] || !key_has_cmd[sub] || retry_drop[sub]);
        ev_overflow[sub] <= line_valid[sub] && line_overflow[sub];
        ev_framing[sub] <= line_valid[sub] && line_framing[sub];
        ev_corrected[sub] <= use_line[sub] && corrected[sub] && (demand[sub] || (retry[sub] && head_hit[sub]));
      end
    end

    logic corr_clk;

    rrb_clock_gate u_corr_gate (
      .clk        (clk),
      .enable     (use_line[sub]),
      .test_enable(scan_en),
      .gated_clk  (corr_clk)
    );

    logic [3:0]  stored_lane;
    logic [33:0] stored_addr;
    logic        stored_scrub;

    always_ff @(posedge corr_clk) begin
      stored_lane <= line_lane[sub];
      stored_addr <= addr[sub];
      stored_scrub <= is_demand[sub];
    end

    assign corr_lane[sub] = stored_lane;
    assign corr_addr[sub] = stored_addr;
    assign corr_scrub[sub] = stored_scrub;
  end

  // Reissue register: a pending head's index is moved into it, and its
  // pending bit cleared, while it is empty. Its fields are copied in the next
  // cycle, which keeps the 32-way select out of the scheduler port, and only
  // then is it offered. The scheduler port reports a take a cycle after it
  // has loaded the reissue into the sch_cmd register, and the count goes up
  // then. An abort of its subchannel drops a reissue not yet taken, since the
  // sweep then ends the head.
  logic [ENTRIES-1:0] reissue_ready;
  logic               reissue_found;
  logic [4:0]         reissue_index;
  logic               reissue_load;
  logic [ENTRIES-1:0] reissue_loaded;
  logic [ENTRIES-1:0] reissue_taken;
  logic               held_valid;
  logic               held_ready;
  logic [4:0]         held_index;
  logic               held_sub;
  logic               held_drop;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      reissue_ready[index] = entry_valid[index] && entry_pending[index] && !aborting[entry_sub[index]];
    end
  end

  logic [ENTRIES-1:0] reissue_first;

  assign reissue_first = reissue_ready & (~reissue_ready + 1'b1);
  assign reissue_found = |reissue_ready;

  always_comb begin
    reissue_index = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      reissue_index = reissue_index | (reissue_first[index] ? 5'(index) : 5'd0);
    end
  end

  assign reissue_load = reissue_found && !held_valid;
  assign reissue_valid = held_valid && held_ready && !aborting[reissue_sub];
  assign reissue_waiting = held_valid || reissue_found;
  assign reissue_loaded = reissue_load ? reissue_first : '0;

  always_comb begin
    reissue_taken = '0;
    reissue_taken[held_index] = reissue_take;
  end

  // the entry's fields stay fixed while it is valid
  assign held_sub = entry_sub[held_index];
  assign held_drop = reissue_take || aborting[held_sub];

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (reissue_load) begin
      held_valid <= 1'b1;
    end else if (held_drop) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || reissue_load || held_drop) begin
      held_ready <= 1'b0;
    end else if (held_valid) begin
      held_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reissue_load) begin
      held_index <= reissue_index;
    end
  end

  // the head whose reissue is in the sch_cmd register, which the sweep skips
  logic [4:0] sent_index;

  always_ff @(posedge clk) begin
    if (reissue_take) begin
      sent_index <= held_index;
    end
  end

  logic held_clk;

  rrb_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (held_valid && !held_ready),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    reissue_sub <= held_sub;
    reissue_tag <= entry_tag[held_index];
    reissue_addr <= entry_addr[held_index];
  end

  // entry updates
  logic [ENTRIES-1:0] freed;
  logic [ENTRIES-1:0] freed_q;

  assign freed = action_freed[0] | action_freed[1] | complete_freed[0] | complete_freed[1];

  // A successor is marked when its predecessor is picked to leave, or else
  // in the cycle after the predecessor is freed, which keeps the compare out
  // of the chain logic. The second covers a completed head and a line linked
  // behind a tail that had already been picked.
  always_ff @(posedge clk) begin
    if (rst) begin
      freed_q <= '0;
    end else begin
      freed_q <= freed;
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [1:0] load;
    logic [1:0] take;
    logic       load_any;
    logic       take_any;
    logic       taker;
    logic       prev_freed;
    logic       prev_leaving;
    logic       swept;
    logic       picked;
    logic       to_head;
    logic       entry_clk;

    // The fields are written whenever a demand return could take this entry,
    // because only the valid bit depends on the compare.
    for (genvar sub = 0; sub < 2; sub++) begin : g_load
      assign load[sub] = demand[sub] && free_found[sub] && (free_index[sub] == 5'(index));
      assign entry_load[sub][index] = load[sub];
      assign take[sub] = load[sub] && allocate[sub];
    end

    assign load_any = |load;
    assign take_any = |take;
    assign taker = take[1];
    assign prev_freed = entry_has_prev[index] && freed_q[entry_prev[index]];
    assign prev_leaving = entry_has_prev[index] && release_leave[entry_prev[index]];
    assign swept = entry_head[index] && sweep[entry_sub[index]]
                && !(reissue_held[entry_sub[index]] && (sent_index == 5'(index)));
    assign picked = release_pick[index];
    assign to_head = picked && !release_leave[index];

    rrb_clock_gate u_gate (
      .clk        (clk),
      .enable     (load_any),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic        stored_sub;
    logic [33:0] stored_addr;
    logic [11:0] stored_tag;
    logic [7:0]  stored_slot;

    always_ff @(posedge entry_clk) begin
      stored_sub <= !load[0];
      stored_addr <= load[0] ? addr[0] : addr[1];
      stored_tag <= load[0] ? tag[0] : tag[1];
      stored_slot <= load[0] ? free_slot[0] : free_slot[1];
    end

    assign entry_sub[index] = stored_sub;
    assign entry_addr[index] = stored_addr;
    assign entry_tag[index] = stored_tag;
    assign entry_slot[index] = stored_slot;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[index] <= 1'b0;
        entry_head[index] <= 1'b0;
        entry_uncorr[index] <= 1'b0;
        entry_release[index] <= 1'b0;
        entry_pending[index] <= 1'b0;
        entry_has_next[index] <= 1'b0;
        entry_has_prev[index] <= 1'b0;
        entry_prev[index] <= '0;
        entry_count[index] <= '0;
      end else if (take_any) begin
        entry_valid[index] <= 1'b1;
        entry_head[index] <= new_head[taker];
        entry_uncorr[index] <= uncorr[taker];
        entry_release[index] <= 1'b0;
        entry_pending[index] <= new_head[taker];
        entry_has_next[index] <= 1'b0;
        entry_has_prev[index] <= hold[taker];
        entry_prev[index] <= tail_index[taker];
        entry_count[index] <= '0;
      end else begin
        if (freed[index]) begin
          entry_valid[index] <= 1'b0;
        end

        // chain
        if (hold[0] && match_tail[0][index] || hold[1] && match_tail[1][index]) begin
          entry_has_next[index] <= 1'b1;
        end
        if (prev_freed || prev_leaving) begin
          entry_has_prev[index] <= 1'b0;
        end

        // release marks and new heads; a picked entry that is not a head
        // stays valid, and keeps its key, until its action is done
        if (picked) begin
          entry_release[index] <= 1'b0;
          entry_head[index] <= to_head;
        end else if (prev_freed || prev_leaving || swept) begin
          entry_release[index] <= 1'b1;
        end

        // reissues
        if (to_head || retry_again[0] && match_head[0][index] || retry_again[1] && match_head[1][index]) begin
          entry_pending[index] <= 1'b1;
        end else if (reissue_loaded[index] || swept) begin
          entry_pending[index] <= 1'b0;
        end
        if (reissue_taken[index]) begin
          entry_count[index] <= entry_count[index] + 2'd1;
        end
      end
    end
  end

  // Budget: every accepted demand read holds one unit from its push until it
  // is delivered without an entry or its entry is freed. Pushes come from the
  // ports, so they enter the count a cycle late, through push_pending, and
  // units freed are counted in their own cycle. Room is whether the count
  // after this edge is at most 30, given for zero, one and two pushes at it.
  // At most one unit a subchannel is freed a cycle, so the compares are taken
  // from the register and the frees only pick among them.
  logic [5:0] used;
  logic [1:0] unit_free;
  logic [2:0] room_index;
  logic [6:0] used_below;

  for (genvar sub = 0; sub < 2; sub++) begin : g_unit
    assign unit_free[sub] = deliver[sub] || complete[sub] || action_go[sub];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
    end else begin
      used <= used + 6'(push_pending[0]) + 6'(push_pending[1]) - 6'(unit_free[0]) - 6'(unit_free[1]);
    end
  end

  // used_below[k] is used <= 26 + k
  for (genvar k = 0; k < 7; k++) begin : g_below
    assign used_below[k] = (used <= 6'(26 + k));
  end

  // With p pushes at this edge the count is at most 30 when used <= 26 + k,
  // k = 4 - p - pending pushes + units freed. The frees come late from the
  // tracker's action, so the three candidates are taken from registers and
  // the number freed only picks among them.
  assign room_index = 3'd4 - 3'(push_pending[0]) - 3'(push_pending[1]);

  for (genvar p = 0; p < 3; p++) begin : g_room
    logic [2:0] base;
    logic [2:0] below;

    assign base = room_index - 3'(p);
    assign below[0] = used_below[base];
    assign below[1] = used_below[base + 3'd1];
    assign below[2] = used_below[base + 3'd2];
    assign tracker_room[p] = (unit_free[0] && unit_free[1]) ? below[2] : ((unit_free[0] || unit_free[1]) ? below[1] : below[0]);
  end

  // subchannels with no entry, for the end of an abort
  always_ff @(posedge clk) begin
    if (rst) begin
      sub_empty <= 2'b11;
    end else begin
      sub_empty[0] <= !(|(entry_valid & ~entry_sub));
      sub_empty[1] <= !(|(entry_valid & entry_sub));
    end
  end

endmodule
