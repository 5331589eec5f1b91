// Scheduler command port. It picks a reissue, then a scrub completion, then a
// scrub read, into an output register that advances on sch_cmd_valid and
// sch_cmd_ready, with a spare register behind it. Sources are acknowledged
// only while the spare is empty, so sch_cmd_ready reaches only the enables
// and a command can still leave every cycle.
module rrb_sched_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         reissue_valid,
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
  logic        spare_valid;
  logic [1:0]  spare_op;
  logic        spare_sub;
  logic [11:0] spare_tag;
  logic [33:0] spare_addr;
  logic        pick_cmp;
  logic        pick_read;
  logic        pick_write;
  logic        accept;
  logic [1:0]  pick_op;
  logic        pick_sub;
  logic [11:0] pick_tag;
  logic [33:0] pick_addr;
  logic        advance;
  logic        output_valid;

  assign pick_cmp = !reissue_valid && scrub_cmp_valid;
  assign pick_read = !reissue_valid && !scrub_cmp_valid && scrub_rd_valid;
  assign pick_write = pick_cmp && scrub_cmp_write;

  // The spare has no codeword, so a scrub write is taken only into an empty
  // output register.
  assign accept = !spare_valid && (reissue_valid || pick_read || (pick_cmp && (!pick_write || !output_valid)));
  assign reissue_take = accept && reissue_valid;
  assign scrub_cmp_ready = accept && pick_cmp;
  assign scrub_rd_ready = accept && pick_read;

  always_comb begin
    if (reissue_valid) begin
      pick_op = OP_REISSUE;
      pick_sub = reissue_sub;
      pick_tag = reissue_tag;
      pick_addr = reissue_addr;
    end else if (scrub_cmp_valid) begin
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

  // Output and spare registers. The port's valid flop has an internal twin,
  // so the port drives nothing inside the block.
  assign advance = !output_valid || sch_cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      sch_cmd_valid <= 1'b0;
      output_valid <= 1'b0;
      spare_valid <= 1'b0;
      ev_reissue <= 1'b0;
    end else begin
      if (advance) begin
        sch_cmd_valid <= spare_valid || accept;
        output_valid <= spare_valid || accept;
        spare_valid <= 1'b0;
      end else if (accept) begin
        spare_valid <= 1'b1;
      end
      ev_reissue <= reissue_take;
    end
  end

  logic spare_clk;

  rrb_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (accept || rst),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (rst) begin
      spare_op <= OP_REISSUE;
      spare_sub <= 1'b0;
      spare_tag <= '0;
      spare_addr <= '0;
    end else begin
      spare_op <= pick_op;
      spare_sub <= pick_sub;
      spare_tag <= pick_tag;
      spare_addr <= pick_addr;
    end
  end

  // Loaded only with a command, so the fields never take an idle source's
  // unknown value.
  logic fields_clk;

  rrb_clock_gate u_fields_gate (
    .clk        (clk),
    .enable     ((advance && (spare_valid || accept)) || rst),
    .test_enable(scan_en),
    .gated_clk  (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (rst) begin
      sch_cmd_op <= OP_REISSUE;
      sch_cmd_sub <= 1'b0;
      sch_cmd_tag <= '0;
      sch_cmd_addr <= '0;
    end else if (spare_valid) begin
      sch_cmd_op <= spare_op;
      sch_cmd_sub <= spare_sub;
      sch_cmd_tag <= spare_tag;
      sch_cmd_addr <= spare_addr;
    end else begin
      sch_cmd_op <= pick_op;
      sch_cmd_sub <= pick_sub;
      sch_cmd_tag <= pick_tag;
      sch_cmd_addr <= pick_addr;
    end
  end

  // reissues not yet taken by the scheduler, per subchannel
  for (genvar sub = 0; sub < 2; sub++) begin : g_held
    assign reissue_held[sub] = (output_valid && (sch_cmd_op == OP_REISSUE) && (sch_cmd_sub == 1'(sub)))
                            || (spare_valid && (spare_op == OP_REISSUE) && (spare_sub == 1'(sub)));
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
      stored <= (!rst && !spare_valid && accept && pick_write) ? scrub_cmp_data[64*lane +: 64] : 64'd0;
    end

    assign sch_cmd_data[64*lane +: 64] = stored;
  end

endmodule
