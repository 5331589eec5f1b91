// Scheduler command port. The output register is loaded only while it is
// empty, from the highest waiting source: a reissue, then a scrub completion,
// then a scrub read. The sources are acknowledged at that load, so
// sch_cmd_ready reaches only the valid flop, at the cost of one idle cycle
// after each accepted command.
module rrb_sched_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         reissue_valid,
  input  logic         reissue_sub,
  input  logic [11:0]  reissue_tag,
  input  logic [33:0]  reissue_addr,
  output logic         reissue_take,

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
  logic load;
  logic pick_cmp;
  logic pick_read;

  assign load = !sch_cmd_valid && (reissue_valid || scrub_cmp_valid || scrub_rd_valid);
  assign reissue_take = load && reissue_valid;
  assign pick_cmp = !reissue_valid && scrub_cmp_valid;
  assign pick_read = !reissue_valid && !scrub_cmp_valid;
  assign scrub_cmp_ready = load && pick_cmp;
  assign scrub_rd_ready = load && pick_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      sch_cmd_valid <= 1'b0;
      ev_reissue <= 1'b0;
    end else begin
      if (load) begin
        sch_cmd_valid <= 1'b1;
      end else if (sch_cmd_ready) begin
        sch_cmd_valid <= 1'b0;
      end
      ev_reissue <= reissue_take;
    end
  end

  // command fields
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
    end else if (reissue_valid) begin
      sch_cmd_op <= OP_REISSUE;
      sch_cmd_sub <= reissue_sub;
      sch_cmd_tag <= reissue_tag;
      sch_cmd_addr <= reissue_addr;
    end else if (scrub_cmp_valid) begin
      sch_cmd_op <= scrub_cmp_write ? OP_SCRUB_WRITE : OP_SCRUB_DONE;
      sch_cmd_sub <= scrub_cmp_sub;
      sch_cmd_tag <= {10'd0, scrub_cmp_id};
      sch_cmd_addr <= scrub_cmp_addr;
    end else begin
      sch_cmd_op <= OP_SCRUB_READ;
      sch_cmd_sub <= scrub_rd_sub;
      sch_cmd_tag <= {10'd0, scrub_rd_id};
      sch_cmd_addr <= scrub_rd_addr;
    end
  end

  // codeword, zero except for a scrub write
  for (genvar lane = 0; lane < 10; lane++) begin : g_data
    logic lane_clk;
    logic [63:0] stored;

    rrb_clock_gate u_gate (
      .clk        (clk),
      .enable     (load || rst),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      stored <= (!rst && pick_cmp && scrub_cmp_write) ? scrub_cmp_data[64*lane +: 64] : 64'd0;
    end

    assign sch_cmd_data[64*lane +: 64] = stored;
  end

endmodule
