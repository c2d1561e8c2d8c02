# Netlist of a stage database (NETLIST_STAGE), for the equivalence check
source [file join [file dirname [info script]] load.tcl]

set stage $::env(NETLIST_STAGE)
load_stage $stage
write_verilog $stage_dir/$stage.v
