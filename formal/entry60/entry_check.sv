// Mutant of ready-queue entry 60 run beside the real entry: its gate enable
// drops push_early. The two must agree whenever entry 60 lies between the
// read and write pointers, the only time the head can be loaded from it.
module entry_check #(parameter int INDEX = 60) (
  input logic       clk,
  input logic       scan_en,
  input logic       push_early,
  input logic       push_valid,
  input logic [7:0] push_slot,
  input logic [7:0] queue_write,
  input logic [7:0] queue_read,
  input logic       queue_stored,
  input logic       head_take,
  input logic [7:0] entry
);

  logic       mutant_clk;
  logic [7:0] mutant_entry;
  logic       live;

  rrb_clock_gate u_gate (
    .clk        (clk),
`ifdef WRONG_ENTRY
    .enable     (queue_write == 8'(INDEX + 1)),
`else
    .enable     (queue_write == 8'(INDEX)),
`endif
    .test_enable(scan_en),
    .gated_clk  (mutant_clk)
  );

  always_ff @(posedge mutant_clk) begin
    mutant_entry <= push_slot;
  end

  assign live = 8'(INDEX - queue_read) < 8'(queue_write - queue_read);

  // the retry tracker's own guarantee, proved on its own RTL in task prove_tracker
  always_comb assume (!push_valid || push_early);

  always_comb begin
    if (live) assert (mutant_entry == entry);
    if (head_take && queue_stored && queue_read == 8'(INDEX)) assert (mutant_entry == entry);
  end

  // the entry is read at all
  always_comb cover (head_take && queue_stored && queue_read == 8'(INDEX));

endmodule

`ifndef ENTRY
`define ENTRY 60
`endif

bind rrb_staging entry_check #(.INDEX(`ENTRY)) u_entry_check (
  .clk         (clk),
  .scan_en     (scan_en),
  .push_early  (push_early),
  .push_valid  (push_valid),
  .push_slot   (push_slot),
  .queue_write (queue_write),
  .queue_read  (queue_read),
  .queue_stored(queue_stored),
  .head_take   (head_take),
  .entry       (g_queue[`ENTRY].stored)
);
