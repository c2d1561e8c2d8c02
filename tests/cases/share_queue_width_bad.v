// Deliberately bad netlist for the share-separation check: entry 0 of the RAM window's queue is
// 152 bits wide, as with the 4-bit slot field of U = 4, where the layout of U = 3 has 151. No
// cone joins two shares.
module share_queue_width_bad (clk, a, b, y, w);
  input clk;
  input a;
  input b;
  output y;
  output [1:0] w;
  sky130_fd_sc_hd__dfxtp_1 \u_ram_port.queue[0][67]$_DFFE_PP_  (.CLK(clk), .D(a), .Q(y));
  sky130_fd_sc_hd__dfxtp_1 \u_ram_port.queue[0][151]$_DFFE_PP_  (.CLK(clk), .D(b), .Q(w[0]));
  sky130_fd_sc_hd__dfxtp_1 \u_ram_port.queue[1][150]$_DFFE_PP_  (.CLK(clk), .D(b), .Q(w[1]));
endmodule
