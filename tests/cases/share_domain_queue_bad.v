// Deliberately bad netlist for the share-separation check: share 0 of write data bit 0 in the NVM
// port's pending register and share 1 of the same bit in queue entry 0 (bit 3) meet in a
// scheduler entry. The two sit in different register groups, so only the rule of one share
// domain a cone sees the join. Bit 168 of each entry, the write flag, gives the queue its full
// width.
module share_domain_queue_bad (clk, a, b, c, y, w);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output [1:0] w;
  wire \u_nvm_port.pending_share0_reg[0] ;
  wire \u_nvm_port.queue[0][3] ;
  wire joined;
  sky130_fd_sc_hd__dfxtp_1 \u_nvm_port.pending_share0_reg[0]$_DFFE_PP_  (.CLK(clk), .D(a), .Q(\u_nvm_port.pending_share0_reg[0] ));
  sky130_fd_sc_hd__dfxtp_1 \u_nvm_port.queue[0][3]$_DFFE_PP_  (.CLK(clk), .D(b), .Q(\u_nvm_port.queue[0][3] ));
  sky130_fd_sc_hd__dfxtp_1 \u_nvm_port.queue[0][168]$_DFFE_PP_  (.CLK(clk), .D(c), .Q(w[0]));
  sky130_fd_sc_hd__dfxtp_1 \u_nvm_port.queue[1][168]$_DFFE_PP_  (.CLK(clk), .D(c), .Q(w[1]));
  sky130_fd_sc_hd__xor2_1 u_join (.A(\u_nvm_port.pending_share0_reg[0] ), .B(\u_nvm_port.queue[0][3] ), .X(joined));
  sky130_fd_sc_hd__dfxtp_1 \u_sched.u_nvm.entry_share0[0][0]$_DFFE_PP_  (.CLK(clk), .D(joined), .Q(y));
endmodule
