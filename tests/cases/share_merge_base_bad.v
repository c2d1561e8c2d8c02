// Deliberately bad netlist for the share-separation check: both shares of bit 5 of the RAM
// channel's merge base meet in a scheduler entry.
module share_merge_base_bad (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire \u_sched.u_ram.merge_base0[5] ;
  wire \u_sched.u_ram.merge_base1[5] ;
  wire joined;
  sky130_fd_sc_hd__dfxtp_1 \u_sched.u_ram.merge_base0[5]$_DFFE_PP_  (.CLK(clk), .D(a), .Q(\u_sched.u_ram.merge_base0[5] ));
  sky130_fd_sc_hd__dfxtp_1 \u_sched.u_ram.merge_base1[5]$_DFFE_PP_  (.CLK(clk), .D(b), .Q(\u_sched.u_ram.merge_base1[5] ));
  sky130_fd_sc_hd__xor2_1 u_join (.A(\u_sched.u_ram.merge_base0[5] ), .B(\u_sched.u_ram.merge_base1[5] ), .X(joined));
  sky130_fd_sc_hd__dfxtp_1 \u_sched.u_ram.entry_share0[2][5]$_DFFE_PP_  (.CLK(clk), .D(joined), .Q(y));
endmodule
