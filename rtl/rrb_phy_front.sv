// PHY front of one subchannel: ten lanes, the framer, the reset crossing and the
// line decoder. Either side's reset holds both sides of the lane FIFOs in reset.
// The RDCLK side registers its reset state, sends it to the core and clears its
// write pointers three cycles later, so the core is already in reset when it
// sees the pointers move. The core pops a line when all ten FIFOs hold one.
module rrb_phy_front #(
  parameter int SLICES = 8,
  parameter int SIDE_W = 1
) (
  input  logic              rdclk,
  input  logic              rdclk_rst,
  input  logic [319:0]      phy_data,
  input  logic [9:0]        phy_valid,

  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              scan_en,
  output logic              front_rst,

  output logic              c0_valid,
  output logic              c0_framing,
  input  logic [SIDE_W-1:0] side_in,
  output logic              dec_valid,
  output logic [511:0]      dec_data,
  output logic              dec_clean,
  output logic              dec_corrected,
  output logic              dec_uncorr,
  output logic [3:0]        dec_lane,
  output logic              dec_framing,
  output logic              dec_overflow,
  output logic [SIDE_W-1:0] side_out
);

  // RDCLK side reset state
  logic core_rst_rdclk;
  logic [3:0] write_hold;
  logic write_busy;
  logic framer_rst;

  rrb_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk(rdclk),
    .d  (core_rst),
    .q  (core_rst_rdclk)
  );

  always_ff @(posedge rdclk) begin
    write_hold <= {write_hold[2:0], rdclk_rst || core_rst_rdclk};
    write_busy <= |write_hold;
  end

  assign framer_rst = |write_hold;

  // core side reset state
  logic write_busy_core;
  logic front_rst_q;

  rrb_sync #(.WIDTH(1)) u_write_busy_sync (
    .clk(core_clk),
    .d  (write_busy),
    .q  (write_busy_core)
  );

  always_ff @(posedge core_clk) begin
    front_rst_q <= core_rst || write_busy_core;
  end

  assign front_rst = front_rst_q;

  // lanes
  logic [9:0] beat_valid;
  logic [9:0] lane_full;
  logic [9:0] lane_available;
  logic [639:0] line_data;
  logic [1:0] line_flags;
  logic data_write;
  logic commit;
  logic [1:0] commit_flags;
  logic line_ready;
  logic pop;

  assign pop = (&lane_available) && !front_rst_q && line_ready;

  logic [1:0] lane_flags [10];

  always_comb begin
    line_flags = 2'b00;
    for (int lane = 0; lane < 10; lane++) begin
      line_flags = line_flags | lane_flags[lane];
    end
  end

  for (genvar lane = 0; lane < 10; lane++) begin : g_lane

    rrb_lane #(.FLAGS(lane == 0)) u_lane (
      .rdclk       (rdclk),
      .write_rst   (write_hold[3]),
      .phy_data    (phy_data[32*lane +: 32]),
      .phy_valid   (phy_valid[lane]),
      .beat_valid  (beat_valid[lane]),
      .data_write  (data_write),
      .commit      (commit),
      .commit_flags(commit_flags),
      .full        (lane_full[lane]),
      .core_clk    (core_clk),
      .read_rst    (front_rst_q),
      .scan_en     (scan_en),
      .pop         (pop),
      .available   (lane_available[lane]),
      .read_data   (line_data[64*lane +: 64]),
      .read_flags  (lane_flags[lane])
    );
  end

  rrb_framer u_framer (
    .rdclk       (rdclk),
    .rst         (framer_rst),
    .lane_valid  (beat_valid),
    .full        (|lane_full),
    .data_write  (data_write),
    .commit      (commit),
    .commit_flags(commit_flags)
  );

  // decoder
  rrb_line_decoder #(
    .SLICES(SLICES),
    .SIDE_W(SIDE_W)
  ) u_decoder (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .line_load    (pop),
    .line_data    (line_data),
    .line_framing (line_flags[0]),
    .line_overflow(line_flags[1]),
    .line_ready   (line_ready),
    .c0_valid     (c0_valid),
    .c0_framing   (c0_framing),
    .side_in      (side_in),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_clean    (dec_clean),
    .dec_corrected(dec_corrected),
    .dec_uncorr   (dec_uncorr),
    .dec_lane     (dec_lane),
    .dec_framing  (dec_framing),
    .dec_overflow (dec_overflow),
    .side_out     (side_out)
  );

endmodule
