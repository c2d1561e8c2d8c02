// Deliberately bad netlist for the share-separation check: read data bit 0, which the bus master
// takes as share 0, carries share 1 of y. No cone holds both shares of one variable.
module share_hrdata_cross_bad (clk, rst_n, a, b, ahb_ram_hrdata);
  input clk;
  input rst_n;
  input a;
  input b;
  output [63:0] ahb_ram_hrdata;
  wire x_s0;
  wire y_s1;
  sky130_fd_sc_hd__dfrtp_1 \x_s0_reg[0]  (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(x_s0));
  sky130_fd_sc_hd__dfrtp_1 \y_s1_reg[0]  (.CLK(clk), .D(b), .RESET_B(rst_n), .Q(y_s1));
  sky130_fd_sc_hd__xor2_1 u_mix (.A(x_s0), .B(y_s1), .X(ahb_ram_hrdata[0]));
endmodule
