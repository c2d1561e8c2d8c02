// Deliberately bad netlist for the share-separation check: share 0 (bit 67) and share 1 (bit 3)
// of write data bit 0 in the NVM window's queue entry 0 meet in a scheduler entry. Bit 168 of
// each entry, the write flag, gives the entries their full width.
module share_queue_bad (clk, a, b, c, y, w);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output [1:0] w;
  wire \u_nvm_port.queue[0][67] ;
  wire \u_nvm_port.queue[0][3] ;
  wire joined;
  sky130_fd_sc_hd__dfxtp_1 \u_nvm_port.queue[0][67]$_DFFE_PP_  (.CLK(clk), .D(a), .Q(\u_nvm_port.queue[0][67] ));
  sky130_fd_sc_hd__dfxtp_1 \u_nvm_port.queue[0][3]$_DFFE_PP_  (.CLK(clk), .D(b), .Q(\u_nvm_port.queue[0][3] ));
  sky130_fd_sc_hd__dfxtp_1 \u_nvm_port.queue[0][168]$_DFFE_PP_  (.CLK(clk), .D(c), .Q(w[0]));
  sky130_fd_sc_hd__dfxtp_1 \u_nvm_port.queue[1][168]$_DFFE_PP_  (.CLK(clk), .D(c), .Q(w[1]));
  sky130_fd_sc_hd__xor2_1 u_join (.A(\u_nvm_port.queue[0][67] ), .B(\u_nvm_port.queue[0][3] ), .X(joined));
  sky130_fd_sc_hd__dfxtp_1 \u_sched.u_nvm.entry_share0[0][0]$_DFFE_PP_  (.CLK(clk), .D(joined), .Q(y));
endmodule
