module area_small (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire _1_;
  wire _2_;
  sg13g2_inv_3 _10_ (
    .A(d),
    .Y(_1_)
  );
  sg13g2_dfrbpq_1 \u_unit/q_reg$_DFF_PN0_  (
    .CLK(clk),
    .D(_1_),
    .RESET_B(rst_n),
    .Q(_2_)
  );
  sg13g2_buf_2 rebuffer1 (
    .A(_2_),
    .X(q)
  );
  sg13g2_fill_2 FILLER_0_0 ();
endmodule
