// Reset synchroniser, bypassed in scan mode
module rrb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= ~rst_n;
    second_stage <= first_stage;
  end

  assign rst = scan_mode ? 1'b0 : second_stage;

endmodule
