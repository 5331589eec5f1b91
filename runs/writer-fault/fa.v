// Three-cell test of the abstract writer (runs/views-seventh.rst)
module fa_t (clk, a, b, c, q);
  input clk, a, b, c;
  output q;
  wire con, sn, d;
  FAx1_ASAP7_75t_R u_fa (.A(a), .B(b), .CI(c), .CON(con), .SN(sn));
  INVx1_ASAP7_75t_R u_inv (.A(sn), .Y(d));
  DFFHQNx1_ASAP7_75t_R u_ff (.CLK(clk), .D(d), .QN(q));
endmodule
