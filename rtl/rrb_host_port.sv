// Host port. Each cycle it reads at most one ready slot, demand lines first
// and the subchannels in turn, and the line returns from the read registers
// three cycles later, or two when its staging forwards it. Demand lines go
// into a five-line output queue whose head is the host output register, and
// scrub lines go to the error tracker. Credits are counted from a registered
// copy of the handshake, so host_ready reaches only the head's enables. A
// place can be issued again five cycles after its read, so five places keep
// one line leaving every cycle.
module rrb_host_port (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // staging, index 0 is subchannel A
  input  logic [1:0]        ready_valid,
  input  logic [1:0]        ready_fresh,
  input  logic [1:0]        scrub_valid,
  input  logic [1:0]        busy,
  output logic [1:0]        read_issue,
  output logic [1:0]        read_forward,
  output logic [1:0]        scrub_issue,
  input  logic [1:0]        read_valid,
  input  logic [1:0][511:0] read_data,
  input  logic [1:0][11:0]  read_tag,
  input  logic [1:0][7:0]   read_status,
  input  logic [1:0]        read_scrub,
  input  logic [1:0][1:0]   read_id,

  // host
  output logic             host_valid,
  input  logic             host_ready,
  output logic [511:0]     host_data,
  output logic [7:0]       host_status,
  output logic [11:0]      host_tag,

  // done reports
  output logic             sch_a_done,
  output logic [11:0]      sch_a_done_tag,
  output logic             sch_b_done,
  output logic [11:0]      sch_b_done_tag,

  // scrub lines
  input  logic             scrub_buf_free,
  output logic             scrub_line_valid,
  output logic [1:0]       scrub_line_id,
  output logic             scrub_line_write,
  output logic [511:0]     scrub_line_data,

  output logic             ev_poisoned
);

  localparam int LINE_W = 532;
  localparam int PLACES = 5;
  localparam int BEHIND = PLACES - 1;

  // handshake copies
  logic taken;
  logic taken_q;
  logic scrub_free_q;

  assign taken = host_valid && host_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q <= 1'b0;
      scrub_free_q <= 1'b0;
    end else begin
      taken_q <= taken;
      scrub_free_q <= scrub_buf_free;
    end
  end

  // issue
  logic [2:0] occupancy;
  logic       credit;
  logic       scrub_busy;
  logic       scrub_wait;
  logic       scrub_credit;
  logic [1:0] candidate;
  logic [1:0] scrub_candidate;
  logic       last_grant;
  logic       issue_demand;
  logic       issue_scrub;
  logic       scrub_send;

  // a take of the last cycle already counts
  assign credit = (occupancy != 3'(PLACES)) || taken_q;
  assign scrub_credit = scrub_free_q && !scrub_busy && !scrub_wait;

  // Every term is a register, so the grant of one subchannel does not wait
  // on the other's slot number.
  for (genvar sub = 0; sub < 2; sub++) begin : g_candidate
    assign candidate[sub] = ready_valid[sub] && !busy[sub] && credit;
    assign scrub_candidate[sub] = scrub_valid[sub] && !busy[sub] && scrub_credit;
  end

  always_comb begin
    read_issue = '0;
    if (candidate[0] && candidate[1]) begin
      read_issue[!last_grant] = 1'b1;
    end else begin
      read_issue = candidate;
    end
  end

  // scrub lines only in a cycle without a demand read
  always_comb begin
    scrub_issue = '0;
    if (candidate == 2'b00) begin
      if (scrub_candidate[0]) begin
        scrub_issue[0] = 1'b1;
      end else begin
        scrub_issue[1] = scrub_candidate[1];
      end
    end
  end

  assign issue_scrub = |scrub_issue;
  assign issue_demand = |read_issue;

  // forwarded reads, and macro reads that block the next cycle's forward
  logic macro_read_q;

  assign read_forward = ready_fresh & {2{!macro_read_q}};

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_read_q <= 1'b0;
    end else begin
      macro_read_q <= issue_scrub || |(read_issue & ~read_forward);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      last_grant <= 1'b1;
      scrub_busy <= 1'b0;
      scrub_wait <= 1'b0;
    end else begin
      occupancy <= occupancy + 3'(issue_demand) - 3'(taken_q);
      if (issue_demand) begin
        last_grant <= read_issue[1];
      end
      if (issue_scrub) begin
        scrub_busy <= 1'b1;
      end else if (scrub_send) begin
        scrub_busy <= 1'b0;
      end

      // After a send, wait until the error tracker has shown its buffer full.
      if (scrub_send) begin
        scrub_wait <= 1'b1;
      end else if (!scrub_free_q) begin
        scrub_wait <= 1'b0;
      end
    end
  end

  // returning line, A/B select
  logic               select;
  logic               incoming;
  logic               incoming_line;
  logic [LINE_W-1:0]  incoming_bits;

  assign select = read_valid[1];
  assign incoming = |read_valid;
  assign scrub_send = incoming && read_scrub[select];
  assign incoming_line = incoming && !read_scrub[select];
  assign incoming_bits = {read_tag[select], read_status[select], read_data[select]};

  assign scrub_line_valid = scrub_send;
  assign scrub_line_id = read_id[select];
  assign scrub_line_write = read_status[select][1];
  assign scrub_line_data = read_data[select];

  // output queue behind the head
  logic [2:0]        queue_write;
  logic [2:0]        queue_read;
  logic [2:0]        queue_count;
  logic              queue_any;
  logic [LINE_W-1:0] queue_entry [BEHIND];
  logic              head_load;
  logic              direct;

  assign queue_any = (queue_count != 3'd0);
  assign head_load = !host_valid || host_ready;
  assign direct = head_load && !queue_any && incoming_line;

  for (genvar index = 0; index < BEHIND; index++) begin : g_queue
    logic entry_clk;
    logic [LINE_W-1:0] stored;

    // Written on every returning line, kept only when it did not go
    // straight to the head.
    rrb_clock_gate u_gate (
      .clk        (clk),
      .enable     (incoming_line && (queue_write == 3'(index))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming_bits;
    end

    assign queue_entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (incoming_line && !direct) begin
        queue_write <= (queue_write == 3'(BEHIND - 1)) ? 3'd0 : queue_write + 3'd1;
      end
      if (head_load && queue_any) begin
        queue_read <= (queue_read == 3'(BEHIND - 1)) ? 3'd0 : queue_read + 3'd1;
      end
      queue_count <= queue_count + 3'(incoming_line && !direct) - 3'(head_load && queue_any);
    end
  end

  // head, the host output register
  logic [LINE_W-1:0] head_next;
  logic              head_fill;
  logic [LINE_W-1:0] head_bits;

  assign head_next = queue_any ? queue_entry[queue_read] : incoming_bits;
  assign head_fill = head_load && (queue_any || incoming_line);

  always_ff @(posedge clk) begin
    if (rst) begin
      host_valid <= 1'b0;
    end else if (head_load) begin
      host_valid <= queue_any || incoming_line;
    end
  end

  // host_ready reaches these groups only through their gate enables
  for (genvar group = 0; group < 9; group++) begin : g_head
    localparam int LOW = 64 * group;
    localparam int WIDTH = (group == 8) ? LINE_W - 512 : 64;
    logic group_clk;
    logic [WIDTH-1:0] stored;

    // Only the status and tag group is reset, so that they are never unknown.
    localparam bit CLEARED = (group == 8);

    rrb_clock_gate u_gate (
      .clk        (clk),
      .enable     (head_fill || (CLEARED && rst)),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (CLEARED && rst) begin
        stored <= '0;
      end else begin
        stored <= head_next[LOW +: WIDTH];
      end
    end

    assign head_bits[LOW +: WIDTH] = stored;
  end

  assign {host_tag, host_status, host_data} = head_bits;

  // Done follows the cycle in which the host takes the line. The tag
  // registers copy the head every cycle and matter only with the done.
  always_ff @(posedge clk) begin
    if (rst) begin
      sch_a_done <= 1'b0;
      sch_b_done <= 1'b0;
      ev_poisoned <= 1'b0;
    end else begin
      sch_a_done <= taken && !host_status[5];
      sch_b_done <= taken && host_status[5];
      ev_poisoned <= taken && host_status[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sch_a_done_tag <= '0;
      sch_b_done_tag <= '0;
    end else begin
      sch_a_done_tag <= host_tag;
      sch_b_done_tag <= host_tag;
    end
  end

endmodule
