// GF(2^8) arithmetic for the RS(10,8) code, field x^8 + x^4 + x^3 + x^2 + 1
package rrb_gf_pkg;

  localparam logic [7:0] FIELD_REDUCTION = 8'h1d;

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? FIELD_REDUCTION : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      value = gf_multiply(value, 8'h02);
    end
    return value;
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    logic [7:0] inverse;
    inverse = 8'h00;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_multiply(a, 8'(candidate)) == 8'h01) begin
        inverse = 8'(candidate);
      end
    end
    return inverse;
  endfunction

endpackage
