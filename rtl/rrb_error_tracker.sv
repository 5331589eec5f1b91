// Correctable-error counts and scrubbing. Every corrected return adds one to the
// saturating count of its rank, subchannel and device, read and written back over
// two cycles with a bypass, so back-to-back events on one count are not lost. A
// corrected demand return also takes a free scrub id, which is busy until its
// completion leaves. A scrub line read back from staging waits in a one-line
// buffer, and we recompute its check symbols on the way out.
module rrb_error_tracker (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         corr_a_valid,
  input  logic [3:0]   corr_a_lane,
  input  logic [33:0]  corr_a_addr,
  input  logic         corr_a_scrub,
  input  logic         corr_b_valid,
  input  logic [3:0]   corr_b_lane,
  input  logic [33:0]  corr_b_addr,
  input  logic         corr_b_scrub,

  input  logic         scrub_enable,
  input  logic [7:0]   threshold,
  input  logic         clear_counts,
  output logic         ev_threshold,
  output logic         ev_scrub_dropped,
  input  logic [7:0]   count_index,
  output logic [7:0]   count_value,

  output logic         scrub_rd_valid,
  input  logic         scrub_rd_ready,
  output logic [1:0]   scrub_rd_id,
  output logic         scrub_rd_sub,
  output logic [33:0]  scrub_rd_addr,

  output logic         scrub_buf_free,
  input  logic         scrub_line_valid,
  input  logic [1:0]   scrub_line_id,
  input  logic         scrub_line_write,
  input  logic [511:0] scrub_line_data,

  output logic         scrub_cmp_valid,
  input  logic         scrub_cmp_ready,
  output logic         scrub_cmp_write,
  output logic [1:0]   scrub_cmp_id,
  output logic         scrub_cmp_sub,
  output logic [33:0]  scrub_cmp_addr,
  output logic [639:0] scrub_cmp_data
);

  import rrb_gf_pkg::*;

  // counts, [subchannel][rank][device]
  logic [7:0] count [2][8][10];
  logic clear_all;
  logic [1:0] event_valid;
  logic [2:0] event_rank [2];
  logic [3:0] event_lane [2];
  logic [1:0] update_valid;
  logic [2:0] update_rank [2];
  logic [3:0] update_lane [2];
  logic [7:0] update_old [2];
  logic [7:0] update_new [2];
  logic [1:0] reached;

  assign clear_all = core_rst || clear_counts;

  // event registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_valid <= 2'b00;
    end else begin
      event_valid <= {corr_b_valid && (corr_b_lane < 4'd10), corr_a_valid && (corr_a_lane < 4'd10)};
    end
    event_rank[0] <= corr_a_addr[33:31];
    event_lane[0] <= corr_a_lane;
    event_rank[1] <= corr_b_addr[33:31];
    event_lane[1] <= corr_b_lane;
  end

  for (genvar sub = 0; sub < 2; sub++) begin : g_port
    logic [7:0] read_value;
    logic same_count;

    assign read_value = count[sub][event_rank[sub]][event_lane[sub]];
    assign same_count = update_valid[sub] && (update_rank[sub] == event_rank[sub]) &&
                        (update_lane[sub] == event_lane[sub]);
    assign update_new[sub] = (&update_old[sub]) ? update_old[sub] : update_old[sub] + 8'd1;
    assign reached[sub] = update_valid[sub] && (update_new[sub] >= threshold);

    // read with bypass
    always_ff @(posedge core_clk) begin
      if (clear_all) begin
        update_valid[sub] <= 1'b0;
      end else begin
        update_valid[sub] <= event_valid[sub];
      end
      update_rank[sub] <= event_rank[sub];
      update_lane[sub] <= event_lane[sub];
      if (clear_all) begin
        update_old[sub] <= 8'd0;
      end else if (same_count) begin
        update_old[sub] <= update_new[sub];
      end else begin
        update_old[sub] <= read_value;
      end
    end

    // write back
    for (genvar rank = 0; rank < 8; rank++) begin : g_rank
      for (genvar lane = 0; lane < 10; lane++) begin : g_lane
        logic count_clk;
        logic count_write;
        logic [7:0] count_q;

        assign count_write = update_valid[sub] && (update_rank[sub] == 3'(rank)) &&
                             (update_lane[sub] == 4'(lane));

        rrb_clock_gate u_count_gate (
          .clk        (core_clk),
          .enable     (clear_all || count_write),
          .test_enable(scan_en),
          .gated_clk  (count_clk)
        );

        always_ff @(posedge count_clk) begin
          count_q <= clear_all ? 8'd0 : update_new[sub];
        end

        assign count[sub][rank][lane] = count_q;
      end
    end
  end

  // count readout, n = 20 rank + 10 subchannel + device
  logic [7:0] count_flat [160];

  for (genvar rank = 0; rank < 8; rank++) begin : g_flat_rank
    for (genvar sub = 0; sub < 2; sub++) begin : g_flat_sub
      for (genvar lane = 0; lane < 10; lane++) begin : g_flat_lane
        assign count_flat[20*rank + 10*sub + lane] = count[sub][rank][lane];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    count_value <= (count_index < 8'd160) ? count_flat[count_index] : 8'd0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ev_threshold <= 1'b0;
    end else begin
      ev_threshold <= |reached;
    end
  end

  // scrub ids
  logic [3:0] id_busy;
  logic [3:0] id_queued;
  logic [3:0] id_sub;
  logic [33:0] id_addr [4];
  logic request_a;
  logic request_b;
  logic [3:0] grant_a;
  logic [3:0] grant_b;
  logic drop_a;
  logic drop_b;
  logic drop_pending;
  logic [3:0] issue_grant;
  logic [3:0] complete_grant;
  logic issue_load;
  logic complete;

  function automatic logic [3:0] lowest(input logic [3:0] bits);
    return bits & (~bits + 4'd1);
  endfunction

  assign request_a = corr_a_valid && corr_a_scrub && scrub_enable;
  assign request_b = corr_b_valid && corr_b_scrub && scrub_enable;
  assign grant_a = request_a ? lowest(~id_busy) : 4'b0000;
  assign grant_b = request_b ? lowest(~id_busy & ~grant_a) : 4'b0000;
  assign drop_a = request_a && (grant_a == 4'b0000);
  assign drop_b = request_b && (grant_b == 4'b0000);

  for (genvar id = 0; id < 4; id++) begin : g_id
    logic id_clk;
    logic sub_q;
    logic [33:0] addr_q;

    rrb_clock_gate u_id_gate (
      .clk        (core_clk),
      .enable     (grant_a[id] || grant_b[id]),
      .test_enable(scan_en),
      .gated_clk  (id_clk)
    );

    always_ff @(posedge id_clk) begin
      sub_q <= grant_b[id];
      addr_q <= grant_b[id] ? corr_b_addr : corr_a_addr;
    end

    assign id_sub[id] = sub_q;
    assign id_addr[id] = addr_q;
  end

  // a second drop in one cycle is reported in the next
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      id_busy <= 4'b0000;
      id_queued <= 4'b0000;
      ev_scrub_dropped <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      id_busy <= (id_busy | grant_a | grant_b) & ~complete_grant;
      id_queued <= (id_queued | grant_a | grant_b) & ~issue_grant;
      ev_scrub_dropped <= drop_a || drop_b || drop_pending;
      drop_pending <= drop_a && drop_b;
    end
  end

  // scrub read register, lowest queued id first
  logic issue_clk;
  logic [1:0] issue_id;

  assign issue_grant = issue_load ? lowest(id_queued) : 4'b0000;
  assign issue_load = (!scrub_rd_valid || scrub_rd_ready) && (|id_queued);
  assign issue_id = {issue_grant[3] || issue_grant[2], issue_grant[3] || issue_grant[1]};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      scrub_rd_valid <= 1'b0;
    end else if (!scrub_rd_valid || scrub_rd_ready) begin
      scrub_rd_valid <= |id_queued;
    end
  end

  rrb_clock_gate u_issue_gate (
    .clk        (core_clk),
    .enable     (issue_load),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    scrub_rd_id <= issue_id;
    scrub_rd_sub <= id_sub[issue_id];
    scrub_rd_addr <= id_addr[issue_id];
  end

  // completion buffer, then the check symbols one cycle later
  logic [511:0] buffer_data;
  logic buffer_loaded;
  logic partial_loaded;
  logic [127:0] check_data;

  assign complete = scrub_cmp_valid && scrub_cmp_ready;
  assign complete_grant = complete ? (4'b0001 << scrub_cmp_id) : 4'b0000;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      buffer_loaded <= 1'b0;
      partial_loaded <= 1'b0;
      scrub_cmp_valid <= 1'b0;
      scrub_buf_free <= 1'b0;
    end else begin
      buffer_loaded <= scrub_line_valid;
      partial_loaded <= buffer_loaded;
      scrub_cmp_valid <= partial_loaded || (scrub_cmp_valid && !scrub_cmp_ready);
      scrub_buf_free <= !(scrub_line_valid || buffer_loaded || partial_loaded || (scrub_cmp_valid && !scrub_cmp_ready));
    end
    if (scrub_line_valid) begin
      scrub_cmp_id <= scrub_line_id;
      scrub_cmp_write <= scrub_line_write;
    end
  end

  // a scrub done carries zeros, which also encode to zero checks
  for (genvar lane = 0; lane < 8; lane++) begin : g_buffer
    logic lane_clk;
    logic [63:0] lane_q;

    rrb_clock_gate u_buffer_gate (
      .clk        (core_clk),
      .enable     (scrub_line_valid),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= scrub_line_write ? scrub_line_data[64*lane +: 64] : 64'd0;
    end

    assign buffer_data[64*lane +: 64] = lane_q;
  end

  // re-encode, c9 = (B + alpha^8 A) / (alpha^8 + alpha^9) and c8 = A + c9,
  // folded into one constant per lane. Each half of the lanes is summed in
  // its own cycle-long XOR tree and registered, because one tree over all
  // eight lanes does not fit the core cycle.
  // (alpha^lane + alpha^8) / (alpha^8 + alpha^9) for lanes 0 to 7, typed in
  // because evaluating the inverse in every loop pass exhausts elaboration
  localparam logic [7:0] CHECK9_WEIGHT [8] = '{8'h7e, 8'hfd, 8'he6, 8'hd0, 8'hbc, 8'h64, 8'hc9, 8'h8e};

  logic [1:0][127:0] partial_next;
  logic [1:0][127:0] partial;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int index = 0; index < 8; index++) begin
        logic [7:0] check8;
        logic [7:0] check9;
        check8 = 8'h00;
        check9 = 8'h00;
        for (int lane = 4 * half; lane < 4 * half + 4; lane++) begin
          check8 = check8 ^ gf_multiply(buffer_data[64*lane + 8*index +: 8], CHECK9_WEIGHT[lane] ^ 8'h01);
          check9 = check9 ^ gf_multiply(buffer_data[64*lane + 8*index +: 8], CHECK9_WEIGHT[lane]);
        end
        partial_next[half][8*index +: 8] = check8;
        partial_next[half][64 + 8*index +: 8] = check9;
      end
    end
  end

  logic partial_clk;

  rrb_clock_gate u_partial_gate (
    .clk        (core_clk),
    .enable     (buffer_loaded),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    logic check_clk;
    logic [63:0] lane_q;

    rrb_clock_gate u_check_gate (
      .clk        (core_clk),
      .enable     (partial_loaded),
      .test_enable(scan_en),
      .gated_clk  (check_clk)
    );

    always_ff @(posedge check_clk) begin
      lane_q <= partial[0][64*lane +: 64] ^ partial[1][64*lane +: 64];
    end

    assign check_data[64*lane +: 64] = lane_q;
  end

  assign scrub_cmp_data = {check_data, buffer_data};
  assign scrub_cmp_sub = id_sub[scrub_cmp_id];
  assign scrub_cmp_addr = id_addr[scrub_cmp_id];

endmodule
