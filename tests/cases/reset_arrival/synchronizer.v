module reset_case (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire one;
  wire stage1;
  wire stage2;
  wire tree;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbp_1 sync1 (.CLK(clk), .D(one), .RESET_B(rst_n), .Q(stage1));
  sg13g2_dfrbp_1 sync2 (.CLK(clk), .D(stage1), .RESET_B(rst_n), .Q(stage2));
  sg13g2_buf_4 leaf (.A(stage2), .X(tree));
  sg13g2_dfrbp_1 user (.CLK(clk), .D(d), .RESET_B(tree), .Q(q));
endmodule
