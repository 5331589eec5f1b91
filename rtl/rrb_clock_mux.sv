// Clock root mux between the functional clock and scan_clk
module rrb_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic sel,
  output logic clk
);

  // A single AO21 cell gives clk = (clk_scan & sel) | clk_func, so constraints
  // find one cell (u_cell, pins A1, A2, B, Y). This relies on every functional
  // clock port being held low in scan shift, where sel is 1.
  AO21x2_ASAP7_75t_R u_cell (
    .A1 (clk_scan),
    .A2 (sel),
    .B  (clk_func),
    .Y  (clk)
  );

endmodule
