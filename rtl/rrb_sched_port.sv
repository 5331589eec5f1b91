// Scheduler command port. At each edge at which the sch_cmd register is free
// or advancing, it loads the waiting command of highest priority: a reissue,
// then a scrub completion, then a scrub read. A head still waiting in the
// tracker for its reissue register holds the scrubs back. The source learns
// of the load a cycle later, through a registered take, so sch_cmd_ready
// reaches only the enables, and its offer is masked in that cycle.
module rrb_sched_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         reissue_valid,
  input  logic         reissue_waiting,
  input  logic         reissue_sub,
  input  logic [11:0]  reissue_tag,
  input  logic [33:0]  reissue_addr,
  output logic         reissue_take,
  output logic [1:0]   reissue_held,

  input  logic         scrub_cmp_valid,
  output logic         scrub_cmp_ready,
  input  logic         scrub_cmp_write,
  input  logic [1:0]   scrub_cmp_id,
  input  logic         scrub_cmp_sub,
  input  logic [33:0]  scrub_cmp_addr,
  input  logic [639:0] scrub_cmp_data,

  input  logic         scrub_rd_valid,
  output logic         scrub_rd_ready,
  input  logic [1:0]   scrub_rd_id,
  input  logic         scrub_rd_sub,
  input  logic [33:0]  scrub_rd_addr,

  output logic         sch_cmd_valid,
  input  logic         sch_cmd_ready,
  output logic [1:0]   sch_cmd_op,
  output logic         sch_cmd_sub,
  output logic [11:0]  sch_cmd_tag,
  output logic [33:0]  sch_cmd_addr,
  output logic [639:0] sch_cmd_data,

  output logic         ev_reissue
);

  localparam logic [1:0] OP_REISSUE = 2'd0;
  localparam logic [1:0] OP_SCRUB_READ = 2'd1;
  localparam logic [1:0] OP_SCRUB_WRITE = 2'd2;
  localparam logic [1:0] OP_SCRUB_DONE = 2'd3;

  // pick
  logic        reissue_taken_q;
  logic        cmp_taken_q;
  logic        read_taken_q;
  logic        offer_reissue;
  logic        offer_cmp;
  logic        offer_read;
  logic        pick_reissue;
  logic        pick_cmp;
  logic        pick_read;
  logic        pick_any;
  logic        pick_write;
  logic [1:0]  pick_op;
  logic        pick_sub;
  logic [11:0] pick_tag;
  logic [33:0] pick_addr;
  logic        advance;
  logic        load;
  logic        output_valid;

  assign offer_reissue = reissue_valid && !reissue_taken_q;
  assign offer_cmp = scrub_cmp_valid && !cmp_taken_q;
  assign offer_read = scrub_rd_valid && !read_taken_q;

  assign pick_reissue = offer_reissue;
  assign pick_cmp = !reissue_waiting && offer_cmp;
  assign pick_read = !reissue_waiting && !offer_cmp && offer_read;
  assign pick_any = pick_reissue || pick_cmp || pick_read;
  assign pick_write = pick_cmp && scrub_cmp_write;

  always_comb begin
    if (pick_reissue) begin
      pick_op = OP_REISSUE;
      pick_sub = reissue_sub;
      pick_tag = reissue_tag;
      pick_addr = reissue_addr;
    end else if (pick_cmp) begin
      pick_op = scrub_cmp_write ? OP_SCRUB_WRITE : OP_SCRUB_DONE;
      pick_sub = scrub_cmp_sub;
      pick_tag = {10'd0, scrub_cmp_id};
      pick_addr = scrub_cmp_addr;
    end else begin
      pick_op = OP_SCRUB_READ;
      pick_sub = scrub_rd_sub;
      pick_tag = {10'd0, scrub_rd_id};
      pick_addr = scrub_rd_addr;
    end
  end

  // Output register. The port's valid flop has an internal twin, so the port
  // drives nothing inside the block.
  assign advance = !output_valid || sch_cmd_ready;
  assign load = advance && pick_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      sch_cmd_valid <= 1'b0;
      output_valid <= 1'b0;
      reissue_taken_q <= 1'b0;
      cmp_taken_q <= 1'b0;
      read_taken_q <= 1'b0;
      ev_reissue <= 1'b0;
    end else begin
      if (advance) begin
        sch_cmd_valid <= pick_any;
        output_valid <= pick_any;
      end
      reissue_taken_q <= load && pick_reissue;
      cmp_taken_q <= load && pick_cmp;
      read_taken_q <= load && pick_read;
      ev_reissue <= load && pick_reissue;
    end
  end

  assign reissue_take = reissue_taken_q;
  assign scrub_cmp_ready = cmp_taken_q;
  assign scrub_rd_ready = read_taken_q;

  // Loaded only with a command, so the fields never take an idle source's
  // unknown value.
  logic fields_clk;

  rrb_clock_gate u_fields_gate (
    .clk        (clk),
    .enable     (load || rst),
    .test_enable(scan_en),
    .gated_clk  (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (rst) begin
      sch_cmd_op <= OP_REISSUE;
      sch_cmd_sub <= 1'b0;
      sch_cmd_tag <= '0;
      sch_cmd_addr <= '0;
    end else begin
      sch_cmd_op <= pick_op;
      sch_cmd_sub <= pick_sub;
      sch_cmd_tag <= pick_tag;
      sch_cmd_addr <= pick_addr;
    end
  end

  // reissues in the sch_cmd register, per subchannel
  for (genvar sub = 0; sub < 2; sub++) begin : g_held
    assign reissue_held[sub] = output_valid && (sch_cmd_op == OP_REISSUE) && (sch_cmd_sub == 1'(sub));
  end

  // codeword, zero except for a scrub write
  for (genvar lane = 0; lane < 10; lane++) begin : g_data
    logic lane_clk;
    logic [63:0] stored;

    rrb_clock_gate u_gate (
      .clk        (clk),
      .enable     (advance || rst),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      stored <= (!rst && pick_write) ? scrub_cmp_data[64*lane +: 64] : 64'd0;
    end

    assign sch_cmd_data[64*lane +: 64] = stored;
  end

endmodule
