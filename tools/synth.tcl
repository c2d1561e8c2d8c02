# Synthesis of linosa_mee at the slow corner
# Words: out_dir top sdc params rtl_files..

lassign $argv out_dir top sdc params
set rtl_files [lrange $argv 4 end]
set pdk $::env(PDK_ROOT)/sky130A/libs.ref

# Threads from the make call (TOOL_THREADS), eight by default. The netlist is the same at any
# count.
if {[info exists ::env(TOOL_THREADS)]} {
    set_thread_count $::env(TOOL_THREADS)
} else {
    set_thread_count 8
}

# Libraries
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $pdk/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]] {
    read_liberty $lib
}
read_lef -tech $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $pdk/sky130_sram_macros/lef/sky130_sram_*.lef]] {
    read_lef $lef
}

# Scan flops come in later by swap, so none may be chosen here. The enable flops are barred
# because their scan twin (sedfxtp) is much slower than a mux in front of sdfxtp.
set_dont_use [list \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* \
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__dlygate* \
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__clkdlybuf*]

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart, so that every cell is named after its unit and the layout can group them
set_keep_hierarchy {ahb_port sched sched_channel sched_writeback cipher maskgen nvm_port ram_ctrl keystore entropy ring_node}

# Design
foreach pair $params {
    read_rtl -parameter $pair
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/1_synth_stages
write_netlist -flat -paths $out_dir/$top.v

# Reports
report_cell_usage -flat
report_design_area
