// Staging buffer of one subchannel: two banks of 128 lines, slot bit 0
// selecting the bank, with free demand slots (0 to 251) in a bitmap and two
// of them always taken out ahead. Final demand slots enter a ready queue in
// order, while the scrub slots (252 to 255) have a ready mask of their own, so
// a scrub line never stands in front of a demand line. A line read while the
// write registers still hold it is forwarded from them, a cycle sooner than
// the macro could give it.
module rrb_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // reservation
  input  logic         push_pending,
  output logic [1:0]   slot_room,
  output logic [7:0]   free_slot,
  input  logic         slot_take,

  // writes
  input  logic         line_valid,
  input  logic [511:0] line_data,
  input  logic         write_valid,
  input  logic [7:0]   write_slot,
  input  logic [11:0]  write_tag,
  input  logic [7:0]   write_status,
  input  logic         push_early,
  input  logic         push_valid,
  input  logic [7:0]   push_slot,

  // reads
  output logic         ready_valid,
  output logic         ready_fresh,
  output logic         scrub_valid,
  input  logic         read_issue,
  input  logic         read_forward,
  input  logic         scrub_issue,
  output logic         read_valid,
  output logic [511:0] read_data,
  output logic [11:0]  read_tag,
  output logic [7:0]   read_status,
  output logic         read_scrub,
  output logic [1:0]   read_id
);

  localparam int DEMAND_SLOTS = 252;
  localparam int SLOTS = 256;

  logic [7:0] ready_slot;
  logic [1:0] scrub_id;

  // Reservation: available counts free slots less the demand reads that
  // hold one. A read frees a slot in its own cycle, and a push is counted a
  // cycle late, through push_pending, because it comes from the port. Room is
  // whether one slot is left after this edge, without (bit 0) and with
  // (bit 1) a push at it; the compares come from registers.
  logic [8:0] available;
  logic [1:0] step;
  logic [2:0] available_above;
  logic       room_without_push;
  logic       room_with_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      available <= 9'(DEMAND_SLOTS);
    end else begin
      available <= available + 9'(read_issue) - 9'(push_pending);
    end
  end

  // available_above[k] is available > k
  for (genvar k = 0; k < 3; k++) begin : g_above
    assign available_above[k] = (available > 9'(k));
  end

  // step is 1 plus the change of available at this edge
  assign step = 2'd1 + 2'(read_issue) - 2'(push_pending);

  always_comb begin
    case (step)
      2'd0: begin
        room_without_push = available_above[1];
        room_with_push = available_above[2];
      end
      2'd1: begin
        room_without_push = available_above[0];
        room_with_push = available_above[1];
      end
      default: begin
        room_without_push = 1'b1;
        room_with_push = available_above[0];
      end
    endcase
  end

  assign slot_room = {room_with_push, room_without_push};

  // Free bitmap and its search, in groups of 16, kept one-hot so that the
  // bit to clear needs no decode; the lowest set bit is x & -x. The slot found
  // is registered first and cleared from the map in the next cycle, which
  // keeps the search out of the map's own inputs, so the search skips the
  // slot held in that register.
  logic [SLOTS-1:0] free_map;
  logic [SLOTS-1:0] search_map;
  logic [SLOTS-1:0] pick_map;
  logic             pick_valid;
  logic             pick_load;
  logic [15:0]      pick_group;
  logic [15:0]      pick_bit;
  logic [7:0]       pick_slot;
  logic [15:0]      group_any;
  logic [15:0]      group_first;
  logic [15:0]      group_bits;
  logic [15:0]      bit_first;
  logic [3:0]       group_index;
  logic [3:0]       bit_index;
  logic             search_found;
  logic [7:0]       search_slot;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pick_map
    assign pick_map[slot] = pick_valid && pick_group[slot / 16] && pick_bit[slot % 16];
  end

  assign search_map = free_map & ~pick_map;

  for (genvar group = 0; group < 16; group++) begin : g_group
    assign group_any[group] = |search_map[16*group +: 16];
  end

  assign group_first = group_any & (~group_any + 1'b1);

  always_comb begin
    group_index = '0;
    for (int group = 0; group < 16; group++) begin
      group_index = group_index | (group_first[group] ? 4'(group) : 4'd0);
    end
  end

  always_comb begin
    group_bits = '0;
    for (int group = 0; group < 16; group++) begin
      group_bits = group_bits | (group_first[group] ? search_map[16*group +: 16] : 16'd0);
    end
  end

  assign bit_first = group_bits & (~group_bits + 1'b1);

  always_comb begin
    bit_index = '0;
    for (int position = 0; position < 16; position++) begin
      bit_index = bit_index | (bit_first[position] ? 4'(position) : 4'd0);
    end
  end

  assign search_found = |group_any;
  assign search_slot = {group_index, bit_index};

  // slots taken out ahead
  logic [1:0][7:0] ahead_slot;
  logic            ahead_write;
  logic            ahead_read;
  logic [1:0]      ahead_count;
  logic            ahead_fill;

  assign ahead_fill = pick_valid && (ahead_count != 2'd2);
  assign pick_load = !pick_valid || ahead_fill;
  assign free_slot = ahead_slot[ahead_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else if (pick_load) begin
      pick_valid <= search_found;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_group <= group_first;
      pick_bit <= bit_first;
      pick_slot <= search_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_write <= 1'b0;
      ahead_read <= 1'b0;
      ahead_count <= '0;
    end else begin
      if (ahead_fill) begin
        ahead_write <= !ahead_write;
      end
      if (slot_take) begin
        ahead_read <= !ahead_read;
      end
      ahead_count <= ahead_count + 2'(ahead_fill) - 2'(slot_take);
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_fill) begin
      ahead_slot[ahead_write] <= pick_slot;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_free
    if (slot < DEMAND_SLOTS) begin : g_demand
      always_ff @(posedge clk) begin
        if (rst) begin
          free_map[slot] <= 1'b1;
        end else if (read_issue && (ready_slot == 8'(slot))) begin
          free_map[slot] <= 1'b1;
        end else if (pick_map[slot]) begin
          free_map[slot] <= 1'b0;
        end
      end
    end else begin : g_scrub
      assign free_map[slot] = 1'b0;
    end
  end

  // scrub lines ready, one bit per scrub id
  logic       push_scrub;
  logic       push_demand;
  logic [3:0] scrub_ready;
  logic [3:0] scrub_first;

  assign push_scrub = push_valid && (push_slot[7:2] == 6'b111111);
  assign push_demand = push_valid && (push_slot[7:2] != 6'b111111);

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_ready <= '0;
    end else begin
      for (int id = 0; id < 4; id++) begin
        if (push_scrub && (push_slot[1:0] == 2'(id))) begin
          scrub_ready[id] <= 1'b1;
        end else if (scrub_issue && (scrub_id == 2'(id))) begin
          scrub_ready[id] <= 1'b0;
        end
      end
    end
  end

  assign scrub_first = scrub_ready & (~scrub_ready + 1'b1);
  assign scrub_valid = |scrub_ready;
  assign scrub_id = {scrub_first[3] || scrub_first[2], scrub_first[3] || scrub_first[1]};

  // ready queue of demand slots
  logic [7:0] queue_write;
  logic [7:0] queue_read;
  logic [7:0] queue_entry [SLOTS];
  logic       queue_stored;
  logic       head_take;
  logic       bypass;

  for (genvar index = 0; index < SLOTS; index++) begin : g_queue
    logic entry_clk;
    logic [7:0] stored;

    rrb_clock_gate u_gate (
      .clk        (clk),
      .enable     (push_early && (queue_write == 8'(index))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_slot;
    end

    assign queue_entry[index] = stored;
  end

  // The tail entry is written on every possible push, and the pointer moves
  // only on a real one that did not go straight to the head.
  assign queue_stored = (queue_write != queue_read);
  assign head_take = !ready_valid || read_issue;
  assign bypass = head_take && !queue_stored && push_demand;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      ready_valid <= 1'b0;
    end else begin
      if (push_demand && !bypass) begin
        queue_write <= queue_write + 8'd1;
      end
      if (head_take && queue_stored) begin
        queue_read <= queue_read + 8'd1;
      end
      if (head_take) begin
        ready_valid <= queue_stored || push_demand;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      ready_slot <= queue_stored ? queue_entry[queue_read] : push_slot;
    end
  end

  // The head is fresh while the write registers still hold its line: it was
  // written to its slot in the cycle of its push, and nothing has loaded them
  // since. A release that rewrites nothing leaves them with another line.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_fresh <= 1'b0;
    end else if (head_take) begin
      ready_fresh <= bypass && write_valid;
    end else if (push_early) begin
      ready_fresh <= 1'b0;
    end
  end

  // bank input registers, which drive the macro pins; a write and a read of
  // one subchannel never share a cycle, so the write-first choice is spare
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [1:0][6:0]  bank_addr;
  logic [1:0]       bank_read;
  logic [7:0]       issue_slot;
  logic             issue_any;
  logic [7:0]       read_slot_q;
  logic [511:0]     write_data;
  logic [11:0]      write_tag_q;
  logic [7:0]       write_status_q;

  assign issue_slot = read_issue ? ready_slot : {6'b111111, scrub_id};
  assign issue_any = (read_issue && !read_forward) || scrub_issue;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_write;
    logic bank_issue;

    assign bank_write = write_valid && (write_slot[0] == 1'(bank));
    assign bank_issue = issue_any && (issue_slot[0] == 1'(bank)) && !bank_write;

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
        bank_read[bank] <= 1'b0;
      end else begin
        bank_ce[bank] <= bank_write || bank_issue;
        bank_we[bank] <= bank_write;
        bank_read[bank] <= bank_issue;
      end
    end

    always_ff @(posedge clk) begin
      bank_addr[bank] <= bank_write ? write_slot[7:1] : issue_slot[7:1];
    end
  end

  always_ff @(posedge clk) begin
    read_slot_q <= issue_slot;
  end

  // line data, one gate per lane
  for (genvar lane = 0; lane < 8; lane++) begin : g_write_lane
    logic lane_clk;
    logic [63:0] stored;

    rrb_clock_gate u_gate (
      .clk        (clk),
      .enable     (line_valid),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      stored <= line_data[64*lane +: 64];
    end

    assign write_data[64*lane +: 64] = stored;
  end

  logic meta_clk;

  rrb_clock_gate u_meta_gate (
    .clk        (clk),
    .enable     (push_early),
    .test_enable(scan_en),
    .gated_clk  (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    write_tag_q <= write_tag;
    write_status_q <= write_status;
  end

  // macros
  logic [1:0][575:0] bank_rdata;

  rrb_sram_128x64 u_bank0_data0 (
    .clk  (clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(write_data[63:0]),
    .rdata(bank_rdata[0][63:0])
  );

  rrb_sram_128x64 u_bank0_data1 (
    .clk  (clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(write_data[127:64]),
    .rdata(bank_rdata[0][127:64])
  );

  rrb_sram_128x64 u_bank0_data2 (
    .clk  (clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(write_data[191:128]),
    .rdata(bank_rdata[0][191:128])
  );

  rrb_sram_128x64 u_bank0_data3 (
    .clk  (clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(write_data[255:192]),
    .rdata(bank_rdata[0][255:192])
  );

  rrb_sram_128x64 u_bank0_data4 (
    .clk  (clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(write_data[319:256]),
    .rdata(bank_rdata[0][319:256])
  );

  rrb_sram_128x64 u_bank0_data5 (
    .clk  (clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(write_data[383:320]),
    .rdata(bank_rdata[0][383:320])
  );

  rrb_sram_128x64 u_bank0_data6 (
    .clk  (clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(write_data[447:384]),
    .rdata(bank_rdata[0][447:384])
  );

  rrb_sram_128x64 u_bank0_data7 (
    .clk  (clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(write_data[511:448]),
    .rdata(bank_rdata[0][511:448])
  );

  rrb_sram_128x64 u_bank0_meta (
    .clk  (clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata({44'd0, write_tag_q, write_status_q}),
    .rdata(bank_rdata[0][575:512])
  );

  rrb_sram_128x64 u_bank1_data0 (
    .clk  (clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(write_data[63:0]),
    .rdata(bank_rdata[1][63:0])
  );

  rrb_sram_128x64 u_bank1_data1 (
    .clk  (clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(write_data[127:64]),
    .rdata(bank_rdata[1][127:64])
  );

  rrb_sram_128x64 u_bank1_data2 (
    .clk  (clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(write_data[191:128]),
    .rdata(bank_rdata[1][191:128])
  );

  rrb_sram_128x64 u_bank1_data3 (
    .clk  (clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(write_data[255:192]),
    .rdata(bank_rdata[1][255:192])
  );

  rrb_sram_128x64 u_bank1_data4 (
    .clk  (clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(write_data[319:256]),
    .rdata(bank_rdata[1][319:256])
  );

  rrb_sram_128x64 u_bank1_data5 (
    .clk  (clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(write_data[383:320]),
    .rdata(bank_rdata[1][383:320])
  );

  rrb_sram_128x64 u_bank1_data6 (
    .clk  (clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(write_data[447:384]),
    .rdata(bank_rdata[1][447:384])
  );

  rrb_sram_128x64 u_bank1_data7 (
    .clk  (clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(write_data[511:448]),
    .rdata(bank_rdata[1][511:448])
  );

  rrb_sram_128x64 u_bank1_meta (
    .clk  (clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata({44'd0, write_tag_q, write_status_q}),
    .rdata(bank_rdata[1][575:512])
  );
  // read pipeline: macro output, then the read register
  logic [1:0] output_valid;
  logic [1:0] output_scrub;
  logic [1:0][1:0] output_id;
  logic [1:0] held_valid;
  logic [1:0] held_scrub;
  logic [1:0][1:0] held_id;
  logic [1:0][531:0] held;
  logic forward_q;
  logic forward_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= read_issue && read_forward;
    end
  end

  always_ff @(posedge clk) begin
    forward_bank <= ready_slot[0];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    logic read_clk;
    logic forward_here;
    logic [531:0] stored;

    assign forward_here = forward_q && (forward_bank == 1'(bank));

    always_ff @(posedge clk) begin
      if (rst) begin
        output_valid[bank] <= 1'b0;
        held_valid[bank] <= 1'b0;
      end else begin
        output_valid[bank] <= bank_read[bank];
        held_valid[bank] <= output_valid[bank] || forward_here;
      end
    end

    always_ff @(posedge clk) begin
      output_scrub[bank] <= (read_slot_q[7:2] == 6'b111111);
      output_id[bank] <= read_slot_q[1:0];
      held_scrub[bank] <= output_scrub[bank] && !forward_here;
      held_id[bank] <= output_id[bank];
    end

    // read register beside the bank
    rrb_clock_gate u_gate (
      .clk        (clk),
      .enable     (output_valid[bank] || forward_here),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (forward_here) begin
        stored <= {write_tag_q, write_status_q, write_data};
      end else begin
        stored <= bank_rdata[bank][531:0];
      end
    end

    assign held[bank] = stored;
  end

  logic select;

  assign select = held_valid[1];
  assign read_valid = held_valid[0] || held_valid[1];
  assign {read_tag, read_status, read_data} = held[select];
  assign read_scrub = held_scrub[select];
  assign read_id = held_id[select];

endmodule
