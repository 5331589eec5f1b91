// One RS(10,8) codeword: syndromes, error location and single-symbol correction.
// The syndromes are registered first. The location stage then tests S1 against
// S0 times alpha^j for every lane j, which is the same as log(S1) - log(S0) = j
// but needs no log tables. Correction adds S0 to the located data symbol and is
// left combinational for the stage register in the line decoder.
module rrb_decoder_slice (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        syndrome_load,
  input  logic        location_load,
  input  logic [79:0] codeword,
  input  logic [63:0] data,
  output logic [63:0] corrected,
  output logic        clean,
  output logic [9:0]  hit
);

  import rrb_gf_pkg::*;

  // syndromes
  logic [7:0] syndrome0;
  logic [7:0] syndrome1;

  always_comb begin
    syndrome0 = 8'h00;
    syndrome1 = 8'h00;
    for (int lane = 0; lane < 10; lane++) begin
      syndrome0 = syndrome0 ^ codeword[8*lane +: 8];
      syndrome1 = syndrome1 ^ gf_multiply(codeword[8*lane +: 8], alpha_power(lane));
    end
  end

  logic syndrome_clk;
  logic [7:0] syndrome0_q;
  logic [7:0] syndrome1_q;

  rrb_clock_gate u_syndrome_gate (
    .clk        (clk),
    .enable     (syndrome_load),
    .test_enable(scan_en),
    .gated_clk  (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome0_q <= syndrome0;
    syndrome1_q <= syndrome1;
  end

  // location
  logic [9:0] location_hit;
  logic syndrome0_nonzero;
  logic syndrome1_nonzero;

  assign syndrome0_nonzero = |syndrome0_q;
  assign syndrome1_nonzero = |syndrome1_q;

  always_comb begin
    for (int lane = 0; lane < 10; lane++) begin
      location_hit[lane] = syndrome0_nonzero &&
                           (gf_multiply(syndrome0_q, alpha_power(lane)) == syndrome1_q);
    end
  end

  logic location_clk;
  logic [7:0] error_value;

  rrb_clock_gate u_location_gate (
    .clk        (clk),
    .enable     (location_load),
    .test_enable(scan_en),
    .gated_clk  (location_clk)
  );

  always_ff @(posedge location_clk) begin
    error_value <= syndrome0_q;
    hit <= location_hit;
    clean <= !syndrome0_nonzero && !syndrome1_nonzero;
  end

  // correction
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      corrected[8*lane +: 8] = data[8*lane +: 8] ^ (hit[lane] ? error_value : 8'h00);
    end
  end

endmodule
