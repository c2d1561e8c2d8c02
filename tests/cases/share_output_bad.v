// Deliberately bad netlist for the share-separation check: both shares of x meet in the cone of
// an output port, with no register behind the join.
module share_output_bad (clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire x_s0;
  wire x_s1;
  sky130_fd_sc_hd__dfrtp_1 \x_s0_reg[0]  (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(x_s0));
  sky130_fd_sc_hd__dfrtp_1 \x_s1_reg[0]  (.CLK(clk), .D(b), .RESET_B(rst_n), .Q(x_s1));
  sky130_fd_sc_hd__xor2_1 u_join (.A(x_s0), .B(x_s1), .X(y));
endmodule
