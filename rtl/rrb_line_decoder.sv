// Line register and RS(10,8) decoder of one subchannel. A line is popped into
// the line register, its eight codewords go through the slices, and the
// corrected data lanes and the line status come out as registers three cycles
// later. With fewer than eight slices each slice takes two codewords on
// successive cycles, which adds one cycle. We accept a new line only when no
// line was loaded in the two cycles before, which still beats the arrival rate
// and lets the line register hold its line until the last correction that needs it.
module rrb_line_decoder #(
  parameter int SLICES = 8,
  parameter int SIDE_W = 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              line_load,
  input  logic [639:0]      line_data,
  input  logic              line_framing,
  input  logic              line_overflow,
  output logic              line_ready,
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

  localparam bit FULL = (SLICES >= 8);
  localparam int DEPTH = FULL ? 4 : 5;

  // stage valids
  logic [DEPTH-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], line_load};
    end
  end

  assign c0_valid = stage_valid[0];
  assign dec_valid = stage_valid[DEPTH-1];
  assign line_ready = !(stage_valid[0] || stage_valid[1]);

  // line register
  logic [639:0] line_q;
  logic [1:0] line_flags_q;

  for (genvar lane = 0; lane < 10; lane++) begin : g_line
    logic line_clk;

    rrb_clock_gate u_line_gate (
      .clk        (clk),
      .enable     (line_load),
      .test_enable(scan_en),
      .gated_clk  (line_clk)
    );

    logic [63:0] lane_q;

    always_ff @(posedge line_clk) begin
      lane_q <= line_data[64*lane +: 64];
    end

    assign line_q[64*lane +: 64] = lane_q;
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_flags_q <= {line_overflow, line_framing};
    end
  end

  assign c0_framing = line_flags_q[0];

  // side band, sampled with the syndromes
  logic side_clk;
  logic [SIDE_W+1:0] side_q;

  rrb_clock_gate u_side_gate (
    .clk        (clk),
    .enable     (stage_valid[0]),
    .test_enable(scan_en),
    .gated_clk  (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_q <= {line_flags_q, side_in};
  end

  // codeword k is symbol k of every lane
  function automatic logic [79:0] codeword_of(input logic [639:0] line, input int index);
    logic [79:0] word;
    for (int position = 0; position < 10; position++) begin
      word[8*position +: 8] = line[64*position + 8*index +: 8];
    end
    return word;
  endfunction

  function automatic logic [63:0] data_of(input logic [639:0] line, input int index);
    logic [63:0] word;
    for (int position = 0; position < 8; position++) begin
      word[8*position +: 8] = line[64*position + 8*index +: 8];
    end
    return word;
  endfunction

  // line status from the codeword results
  logic [7:0] word_clean;
  logic [9:0] word_hit [8];
  logic status_clean;
  logic status_corrected;
  logic status_uncorr;
  logic [3:0] status_lane;

  always_comb begin
    logic [9:0] lane_union;
    logic all_located;
    logic several_lanes;
    logic seen_lane;
    lane_union = '0;
    all_located = 1'b1;
    for (int index = 0; index < 8; index++) begin
      lane_union = lane_union | word_hit[index];
      all_located = all_located && (word_clean[index] || (|word_hit[index]));
    end
    several_lanes = 1'b0;
    seen_lane = 1'b0;
    for (int lane = 0; lane < 10; lane++) begin
      several_lanes = several_lanes || (seen_lane && lane_union[lane]);
      seen_lane = seen_lane || lane_union[lane];
    end
    status_clean = &word_clean;
    status_corrected = !status_clean && all_located && !several_lanes;
    status_uncorr = !status_clean && !status_corrected;
    status_lane = 4'd0;
    for (int lane = 0; lane < 10; lane++) begin
      if (lane_union[lane]) begin
        status_lane = status_lane | 4'(lane);
      end
    end
  end

  if (FULL) begin : g_full

    // one slice per codeword
    logic [63:0] slice_corrected [8];

    for (genvar index = 0; index < 8; index++) begin : g_slice
      rrb_decoder_slice u_slice (
        .clk          (clk),
        .scan_en      (scan_en),
        .syndrome_load(stage_valid[0]),
        .location_load(stage_valid[1]),
        .codeword     (codeword_of(line_q, index)),
        .data         (data_of(line_q, index)),
        .corrected    (slice_corrected[index]),
        .clean        (word_clean[index]),
        .hit          (word_hit[index])
      );
    end

    // output registers
    for (genvar lane = 0; lane < 8; lane++) begin : g_out
      logic out_clk;

      rrb_clock_gate u_out_gate (
        .clk        (clk),
        .enable     (stage_valid[2]),
        .test_enable(scan_en),
        .gated_clk  (out_clk)
      );

      logic [63:0] lane_q;

      always_ff @(posedge out_clk) begin
        for (int index = 0; index < 8; index++) begin
          lane_q[8*index +: 8] <= slice_corrected[index][8*lane +: 8];
        end
      end

      assign dec_data[64*lane +: 64] = lane_q;
    end

    assign dec_framing = side_q[SIDE_W];
    assign dec_overflow = side_q[SIDE_W+1];
    assign side_out = side_q[SIDE_W-1:0];

  end else begin : g_half

    // codewords 0 to 3 in the first cycle, 4 to 7 in the second
    logic [255:0] upper_data_q;

    logic [63:0] slice_corrected [4];
    logic [3:0] slice_clean;
    logic [9:0] slice_hit [4];

    for (genvar index = 0; index < 4; index++) begin : g_slice
      logic [79:0] slice_codeword;
      logic [63:0] slice_data;
      logic [63:0] upper_word;

      for (genvar lane = 0; lane < 8; lane++) begin : g_upper
        assign upper_word[8*lane +: 8] = upper_data_q[32*lane + 8*index +: 8];
      end

      assign slice_codeword = stage_valid[0] ? codeword_of(line_q, index)
                                             : codeword_of(line_q, index + 4);
      assign slice_data = stage_valid[3] ? upper_word : data_of(line_q, index);

      rrb_decoder_slice u_slice (
        .clk          (clk),
        .scan_en      (scan_en),
        .syndrome_load(stage_valid[0] || stage_valid[1]),
        .location_load(stage_valid[1] || stage_valid[2]),
        .codeword     (slice_codeword),
        .data         (slice_data),
        .corrected    (slice_corrected[index]),
        .clean        (slice_clean[index]),
        .hit          (slice_hit[index])
      );
    end

    // first half results, held for the status
    logic lower_clk;
    logic [3:0] lower_clean_q;
    logic [9:0] lower_hit_q [4];

    rrb_clock_gate u_lower_gate (
      .clk        (clk),
      .enable     (stage_valid[2]),
      .test_enable(scan_en),
      .gated_clk  (lower_clk)
    );

    always_ff @(posedge lower_clk) begin
      lower_clean_q <= slice_clean;
      for (int index = 0; index < 4; index++) begin
        lower_hit_q[index] <= slice_hit[index];
      end
    end

    always_comb begin
      for (int index = 0; index < 4; index++) begin
        word_clean[index] = lower_clean_q[index];
        word_hit[index] = lower_hit_q[index];
        word_clean[index + 4] = slice_clean[index];
        word_hit[index + 4] = slice_hit[index];
      end
    end

    // output registers. The upper symbols are first loaded raw from the line
    // register, which is overwritten after cycle 2, and corrected in place.
    for (genvar lane = 0; lane < 8; lane++) begin : g_out
      logic lower_out_clk;
      logic upper_out_clk;
      logic [31:0] lower_q;
      logic [31:0] upper_q;

      rrb_clock_gate u_lower_out_gate (
        .clk        (clk),
        .enable     (stage_valid[2]),
        .test_enable(scan_en),
        .gated_clk  (lower_out_clk)
      );

      rrb_clock_gate u_upper_out_gate (
        .clk        (clk),
        .enable     (stage_valid[2] || stage_valid[3]),
        .test_enable(scan_en),
        .gated_clk  (upper_out_clk)
      );

      always_ff @(posedge lower_out_clk) begin
        for (int index = 0; index < 4; index++) begin
          lower_q[8*index +: 8] <= slice_corrected[index][8*lane +: 8];
        end
      end

      always_ff @(posedge upper_out_clk) begin
        for (int index = 0; index < 4; index++) begin
          upper_q[8*index +: 8] <= stage_valid[2] ? line_q[64*lane + 32 + 8*index +: 8]
                                                  : slice_corrected[index][8*lane +: 8];
        end
      end

      assign upper_data_q[32*lane +: 32] = upper_q;
      assign dec_data[64*lane +: 64] = {upper_q, lower_q};
    end

    logic side_out_clk;
    logic [SIDE_W+1:0] side_out_q;

    rrb_clock_gate u_side_out_gate (
      .clk        (clk),
      .enable     (stage_valid[3]),
      .test_enable(scan_en),
      .gated_clk  (side_out_clk)
    );

    always_ff @(posedge side_out_clk) begin
      side_out_q <= side_q;
    end

    assign dec_framing = side_out_q[SIDE_W];
    assign dec_overflow = side_out_q[SIDE_W+1];
    assign side_out = side_out_q[SIDE_W-1:0];

  end

  // line status register
  always_ff @(posedge clk) begin
    dec_clean <= status_clean;
    dec_corrected <= status_corrected;
    dec_uncorr <= status_uncorr;
    dec_lane <= status_lane;
  end

endmodule
