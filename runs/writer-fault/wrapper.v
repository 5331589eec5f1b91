// One instance of the test abstract
module w (clk, a, b, c, q);
  input clk, a, b, c; output q;
  fa_t u (.clk(clk), .a(a), .b(b), .c(c), .q(q));
endmodule
