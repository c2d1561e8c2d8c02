// Deliberately bad netlist for the share-separation check: share 0 of bit 5 in the NVM channel's
// merge base and share 1 of bit 5 of scheduler entry 1 meet in entry 1's share 0. The merge base
// is loaded from the entry that next_index names, so with next_index 1 the two are the shares
// of one bit, held in two register groups.
module share_domain_merge_bad (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire \u_sched.u_nvm.merge_base0_reg[5] ;
  wire joined;
  sky130_fd_sc_hd__dfxtp_1 \u_sched.u_nvm.merge_base0_reg[5]$_DFFE_PP_  (.CLK(clk), .D(a), .Q(\u_sched.u_nvm.merge_base0_reg[5] ));
  sky130_fd_sc_hd__dfxtp_1 \u_sched.u_nvm.entry_share1[1][5]$_DFFE_PP_  (.CLK(clk), .D(b), .Q(z));
  sky130_fd_sc_hd__xor2_1 u_join (.A(\u_sched.u_nvm.merge_base0_reg[5] ), .B(z), .X(joined));
  sky130_fd_sc_hd__dfxtp_1 \u_sched.u_nvm.entry_share0[1][5]$_DFFE_PP_  (.CLK(clk), .D(joined), .Q(y));
endmodule
