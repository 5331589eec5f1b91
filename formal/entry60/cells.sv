// Kit cells for the proof: the clock gate as a latch and AND, the macro with free outputs
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open_enable;
  always_latch if (!CLK) open_enable = ENA || SE;
  assign GCLK = CLK && open_enable;
endmodule

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
